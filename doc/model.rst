.. ---------------------------------------------------------------
.. model.rst    Bit-exact Python model of the channelizer
.. ---------------------------------------------------------------

==========================================
butwal-chan Bit-Exact Model
==========================================

1. Coverage
===========

The package ``model/bwmodel`` computes every link word of the channelizer
from the ADC samples of both ports, following the datapath arithmetic
and the interface specification exactly. It covers the tuner NCO, front
section, CIC, half-band and droop compensator, the channel mixer, filter,
gain stage, validity and AGC, the link frame with scrambler, CRC and
training, the capture words, and the power and ingress report from the
block records of the engines to the report registers. It reads its
coefficients from ``coef/``, which ``model/design_filters.py`` generates.

The ADC lanes, clock crossings, engine scheduling and host port are not
modelled. Their effect on the link is fixed by design, so the model
starts from the sample pair on the time base and ends at the link word
of a frame.

All arithmetic is done in numpy ``int64`` or Python integers, so no
intermediate value overflows. A scenario of 200 frames with 24 channels
runs in about one second.

2. Interface
============

The modules and their entry points are listed in the table below.

================  ==============================================  ==================================
Module            Entry point                                     Result
================  ==============================================  ==================================
``coef``          ``nco_quarter()``, ``tuner_halfband()``,        coefficient arrays
                  ``tuner_droop()``, ``channel_filter(name)``
``nco``           ``sine(j)``, ``cosine(j)``,                     18-bit values, 12-bit index
                  ``phase_index(step, ftw)``
``tuner``         ``tuner(pairs, ftw, t0=0, up=None)``            ``(tI, tQ, up)`` per index ``k``
``engine``        ``channel(tuners, applies, resets=())``         one row per output
``frame``         ``build_frames(...)``, ``check_frames(...)``    link words, plain words, errors
``capture``       ``capture_words(first, second, Fs)``            16-bit SDRAM words
``report``        ``channel_records(...)``, ``ReportRun(...)``,   block records, snapshots and
                  ``expect(scenario, result)``                    report register words
``system``        ``simulate(scenario)``                          link words per frame
================  ==============================================  ==================================

``tuner`` takes the pairs of one port as an array of shape (N, 2) and
returns N div 8 outputs. ``ftw`` is a word applied at ``t0`` or a list of
``(T0, ftw)`` applies, and ``up`` is the port-up flag per ``T`` (all up
when omitted).

``engine.channel`` returns a dictionary of lists with the keys ``k``,
``i``, ``q``, ``gain``, ``valid``, ``up``, ``count``, ``class``,
``power``, ``acc_i``, ``acc_q``, ``missed`` and ``left``, where ``acc_i``
and ``acc_q`` are the 43-bit filter outputs before the gain stage. An
apply is ``(G0, entry)``. The indices ``k`` of outputs lost to an engine
reset are listed under ``missed``, and those left out by a class change
under ``left``. Neither has a row of its own.

``frame.check_frames(frames, carry, first_frame, skip_first)`` takes the
received words of consecutive frames and returns the descrambled words
with a list of sync, frame number and CRC errors. ``carry`` holds the
plain words 8 to 31 of the quarter before the first frame, or ``None``
after a link reset. With ``skip_first`` the first CRC is not checked.

3. Scenario
===========

``system.simulate`` takes a dictionary with the keys below and returns
``{"words": {F: [128 words]}, "tuners": ..., "channels": ...}``, with
``"report"`` added when the scenario has a ``report`` key. Every key
except ``frames`` can be left out.

==================  =====================================================================
Key                 Content
==================  =====================================================================
``frames``          ``(first, last)``, both included
``ports``           ``{"a": port, "b": port}``
``tuners``          list of ``(tuner, F0, ftw)``, the apply at ``T0 = 128 F0``
``channels``        list of ``(channel, G0, entry)``
``engine_resets``   list of ``G`` (reload group) or ``(G_lost, G)``
``link_resets``     list of ``F``, each followed by 16 training frames, ``[0]`` by default
``train_requests``  list of ``F``, training in frames ``F`` to ``F + 15``
``capture``         list of ``(F_first, F_last)`` with capture running
``report``          ``{"k": ..., "hold": ..., "engine_reset_clocks": ...}`` (section 5.3)
==================  =====================================================================

A port is a dictionary with the keys below.

==========  ===============================================================
Key         Content
==========  ===============================================================
``pairs``   int array (N, 2) of ``x[2T]``, ``x[2T + 1]``, zero past its end
``up``      bool per ``T``, which overrides the two keys below
``start``   ``T`` of the first port-up, 0 by default, ``None`` for never
``events``  list of ``(T_down, T_up)``, down for ``T_down <= T < T_up``
==========  ===============================================================

An entry is either ``{"ftw", "tuner", "class", "enable", "hold",
"gain"}`` with the class as ``"a"``, ``"b"`` or ``"c"``, or ``{"ftw",
"config"}`` with the ``CHAN_CONFIG`` register value.

4. Interpretation
=================

The model settles the following points that the datapath arithmetic and
the interface specification leave open. The testbench and the RTL must
follow them.

=====================  ==================================================================
Point                  Rule in the model
=====================  ==================================================================
First port-up          A port that is up at ``T = 0`` is treated as a return at
                       ``Fr = 0``, so outputs ``k < 32`` are zero and flagged port-down.
Tuner output flag      Output ``k`` is port-up when pair ``T = 8k + 7`` is flagged up and
                       ``k >= 16 Fr + 32``.
Late port-up           A port flagged up between frame boundaries starts its tuners at
                       the next boundary, which is then ``Tr``.
Tuner word at reset    Every tuner uses ``W = 0`` from ``T = 0`` until its first apply.
Half-band centre       The value 2^17 is outside the 18-bit range. The file holds
                       ``20000`` (its low 18 bits) and the tap must be used as +2^17.
Engine reset           The reload after a ``RESET`` request is an apply of the entry in
                       force for every channel, including one never configured, so every
                       count increments. The engine reset of a core reset reloads no
                       channel, and every count reads 0 until the channel's first apply.
Lost outputs           Outputs of groups ``G_lost`` to ``G - 1`` are sent as zero words
                       and counted as deadline misses.
Class change           The outputs that a change to a shorter class leaves out are sent
                       as zero words and not counted. The old class of an apply at a
                       reload group is A, because the engine reset leaves every slot in
                       class A.
Miss count             Word 2 of frame ``F`` counts the misses in frames before ``F``
                       since the last link reset, outside training frames.
Link reset             Released just before word 0 of frame ``F``.
CRC after training     The CRC covers the words as sent, so the first CRC after
                       training covers the training words of the quarter before.
=====================  ==================================================================

5. Power and ingress report
===========================

5.1 Blocks
----------

``report.channel_records(channel, rows, applies, resets=(), groups=None)``
forms the block records of one channel from the rows of
``engine.channel`` and the same applies and engine resets. Each row
gives the power sample of section 18.1 of the Specification from
``acc_i`` and ``acc_q`` and is counted when its valid flag is set. Blocks
are aligned to the carrying frame ``G + 3``, and an apply at ``G0`` ends
the old entry's outputs at group ``G0 - 1`` as section 18.3 gives. Only
groups below ``groups`` are used, so a record is formed only when every
output of its block has been computed.

A record is ``Record(channel, group, frame, retuned, port_down, count,
total)`` with the full group and carrying frame, and
``report.record_word(record)`` packs it into the 64-bit layout of
section 18.2. ``report.scenario_records(scenario, result)`` gives the
records of all 24 channels of a simulated scenario. ``fixed_scale(acc,
d)`` and ``power_sample(acc_i, acc_q, d)`` give ``r`` and ``pw`` for the
class number ``d``.

5.2 Report unit
---------------

``report.ReportRun(records, last_frame, k_writes=(), holds=(),
reset_clocks=(POWER_UP_RESET,))`` runs the report unit from the core
reset to frame ``last_frame``. Its inputs are listed below.

================  ======================================================================
Argument          Content
================  ======================================================================
``records``       block records of any channels, in any order
``last_frame``    last frame of the run; an interval is published only if its close,
                  at the start of frame ``last + 2``, falls within the run
``k_writes``      list of ``(F, k)``, a write of ``k`` in the clock with ``FRAME = F``
``holds``         list of ``(T, hold)``, a write of the hold bit at core clock ``T``
``reset_clocks``  list of ``(T1, T2)``, ``STATUS[9]`` set from core clock ``T1`` and
                  clear from ``T2``, including the reset at power-up
================  ======================================================================

The run gives the results below. A core clock ``T`` counts from the
release of the core reset, as the time base does.

==========================  ==============================================================
Member                      Result
==========================  ==============================================================
``intervals``               ``Interval(index, first, last, k, opened, closed)`` of every
                            interval closed within the run, ``opened`` and ``closed``
                            being the core clocks of its bank
``snapshots``               ``Snapshot(sequence, clock, interval, first, k,
                            engine_reset, channels)`` in publish order, ``clock`` being
                            the publish, and ``channels`` mapping each channel to
                            ``ChannelReport(count, total, floor, peak, retuned,
                            port_down, engine_reset, complete)``
``snapshot(sequence)``      the snapshot of a sequence number
``snapshot_at(T)``          the snapshot that a latch in clock ``T`` copies
``read(channel, T)``        the eight report words of the channel latched in clock ``T``
``status(T)``               ``REPORT_STATUS`` in clock ``T``
``first_frame(T)``          ``REPORT_FRAME`` in clock ``T``
``dropped(T)``              ``REPORT_DROPPED`` in clock ``T``
``dropped_at``              close clocks of the intervals dropped by a hold
``publishes()``             publish clocks of the snapshots, each setting
                            ``IRQ_STATUS[4]``; a read in that clock still sees
                            the previous snapshot
==========================  ==============================================================

``REPORT_ERRORS`` is zero in a correct design and has no member.

5.3 Scenario
------------

``report.expect(scenario, result)`` takes a scenario and the result of
``system.simulate`` and returns its ``ReportRun``, which ``simulate`` adds
as ``result["report"]`` when the scenario has a ``report`` key. That key
holds ``k``, ``hold`` and ``engine_reset_clocks`` as the three lists of
section 5.2. Without ``engine_reset_clocks`` the reset at power-up,
``report.POWER_UP_RESET``, is assumed. The engine resets themselves must
be given in ``engine_resets`` as ``(G_lost, G)``, because the records
depend on the first lost group, and a reload must not be listed as a
plain apply alone. The scenario gives every channel the same reset
groups, so a checker whose channels are reloaded in different groups
calls ``channel_records`` for each channel with its own resets.

A top-level checker gives the model the run's commits and reloads with
their effective groups, the ``REPORT_CTRL`` writes (the frame number of
each ``k`` and the clock of each hold), the clocks in which ``STATUS[9]``
was set and cleared, and the engine resets. It then compares every
latched report read with ``read(channel, T)`` and every ``REPORT_STATUS``
read with ``status(T)``. Reads within a few clocks of a close depend on
the core clock in which the close lands and can give either snapshot.

5.4 Interpretation
------------------

The model settles the following points of sections 18.1 to 18.7 of the
Specification.

=====================  ==================================================================
Point                  Rule in the model
=====================  ==================================================================
Counted output         The engine's valid flag of the output. The outputs of a disabled
                       entry are not counted, so its blocks have zero count and no
                       port-down flag.
Block calendar         The class field of the entry in force, enabled or not. A slot not
                       loaded since the last reset runs class A, and its records are
                       empty, change nothing in the report and are not formed.
First block            Runs from ``G0`` to the first block end at or after ``G0`` and is
                       flagged retuned, also when ``G0 + 3`` is aligned. After a change
                       to a longer class the windows of old groups end no block.
Engine reset           Block ends in groups ``G_lost`` to ``G - 1`` push nothing and the
                       block in progress is lost. A bare reload group ``G`` is taken
                       as ``(G, G)``. Records pushed before the reset are delivered.
                       For a reset whose first lost frame is ``F0`` the design may push
                       the block ends of groups ``F0 - 3`` to ``F0 - 1``, so a checker
                       gives as ``G_lost`` the first group that pushed nothing.
Change of ``k``        Takes effect at the first multiple of ``2^max(old, new)`` after the
                       frame of the write. A write in an aligned frame waits for the
                       next multiple.
Close                  In core clock ``128 (last + 2)``. A latch in that clock copies
                       the old snapshot, and a hold written in it applies to the next
                       close.
Open bank              Intervals 0 and 1 own their banks from clock 0 and interval
                       ``n`` from the close of interval ``n - 2``, so the reset at
                       power-up flags the first two intervals.
Engine reset flag      Set on an interval whose bank is open in any clock from ``T1`` to
                       ``T2 + 1023``.
Channel without        Zero values with the no-complete-block flag set, and the engine
records                reset flag of its interval.
Sequence number        Steps by one at every publish and wraps from 65,535 to 1.
=====================  ==================================================================

5.5 Full-scale figures
----------------------

The arithmetic alone does not keep ``r`` off its saturation. The tuner
output is saturated to 16 bits, so after the channel mixer a part is at
most 46,341 (both tuner parts at full scale and the phase near 45
degrees). The channel filters have sums of ``|b|`` of 457,196, 909,756
and 1,819,936, which are 1.744, 1.735 and 1.736 times their DC gain, so
``|r|`` is bounded only by about 161,600, above 2^17. The bound of
``pw = 2^31`` in section 18.1 therefore stays the one that sets the field
widths.

The largest values reached through the model from a full-scale ADC input
are listed below for class A. A constant ADC input gives the tuner a
complex tone of magnitude 32,768, which the channel mixer can bring back
to DC, and that is the largest sustained output found. A sign pattern
that follows the taps of one window reaches further, but only for that
output.

========================================================  =============  ===========  =====================
Stimulus                                                  ``r_i``        ``r_q``      Largest ``pw``
========================================================  =============  ===========  =====================
ADC -2048, tuner word 0, channel word 0                   -65,536        100          268,436,081
ADC -2048, tuner word 0x01D00000, channel word            -61,280        -24,178      271,238,380 (2^28.02)
-16 x 0x01D00000
ADC +-2047 held for 16 samples, following the sign of     105,500        -167         695,642,368 (2^29.37)
the class A taps around one output, words 0
========================================================  =============  ===========  =====================

Each row gives the output with the largest ``pw``. The second row is the
largest of a sweep of tuner words from 0 to 0x01F00000 with the channel
word that returns the tone to DC.

With the sustained figure a class A channel adds at most
``4 x 271,238,380 = 1,084,953,520`` (2^30.02) per frame, and a block of 16
outputs reaches 4,339,814,080, which is above 2^32. The widest sums of a
run of ``N`` frames are listed below against the arithmetic bound of
``4 N x 2^31``.

==========  ==========================  =========================  ======================
``N``       Sustained full scale        Bits (``SUM_HIGH``)        Arithmetic bound
==========  ==========================  =========================  ======================
16          17,359,256,320              34.02 (4)                  2^37
64          69,437,025,280              36.02 (16)                 2^39
1,024       1,110,992,404,480           40.02 (258)                2^43
65,536      71,103,513,886,720          46.02 (16,555)             2^49
==========  ==========================  =========================  ======================

A full-scale case at ``k = 4`` therefore carries block sums above 32 bits
and a nonzero ``SUM_HIGH`` in every interval, while the count and the sum
of the longest interval stay far below 19 and 50 bits. The search that
found the matched pattern tried a few lags around one output, so a
larger single output cannot be ruled out.
