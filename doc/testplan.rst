.. ---------------------------------------------------------------
.. testplan.rst    Top-level testbench, cases and checker
.. ---------------------------------------------------------------

==========================================
butwal-chan Top-Level Test Plan
==========================================

1. Testbench
============

The testbench drives the pins of ``butwal_chan_top`` as the board does
and records what comes back. A separate checker then compares every
link word with the bit-exact model. The testbench itself decides only
what it can see at the pins (host read data, status bytes, SDRAM
timing, unknown outputs), and everything that needs the model is left
to the checker.

The testbench consists of the following parts, all under ``tests/tb``.

=====================  ==========================================================================
File                   Contents
=====================  ==========================================================================
``tb_top.sv``          board clocks, instances, stimulus interpreter, output check, core reset,
                       reset monitor and transfer assertions
``adc_driver.sv``      ADC lanes and DCO with phase, stop, missed pulse, runt, rate and drift,
                       log of marked samples
``qspi_host.sv``       QSPI host, mode 0, quad, commands 0x02, 0x0B and 0x05, transactions held
                       for a reset release
``link_rx.sv``         link receiver: phase search, word alignment, frame timing, word log
``sdram_model.sv``     256-Mbit x16 SDR SDRAM, 4 banks x 8192 rows x 512 columns, timing checks
``loopback_top.sv``    stand-in top that tests the parts above against each other
``tb_pkg.sv``          event log and error count
``x_monitor.sv``       second root of the four-state run, error on an unknown control output or
                       lane after its reset release
=====================  ==========================================================================

The simulator is Verilator 5 with ``--timing``. The same sources build
under Icarus for the four-state run. The time unit is 1 ps.

2. Board models
===============

2.1 Clocks
----------

``ref_clk`` runs at 25 MHz from time zero. Both DCOs and the link
receiver's bit grid are integer multiples of it, which is how the board
synthesizer makes them frequency-locked. Each DCO has a settable phase.
Sample ``n`` of a port has its rising DCO edge at ``4 n ns`` plus the
phase, so the sample index is tied to time and not to edge counts. A
stopped or missing clock therefore skips samples instead of delaying
them.

The faults of a DCO are listed below. Each is logged with its time.

============  ======================================================================
Fault         Behaviour
============  ======================================================================
stop          DCO held low, lanes hold, until ``start``
drop n        the next ``n`` rising edges are suppressed, data continues
runt          one 300 ps pulse 700 ps after a falling edge
period p      edges every ``p`` ps (4167 for 240 MHz) until the period is set back
drift r       phase moves by ``r`` ps per microsecond until the phase is set
============  ======================================================================

2.2 ADC lanes
-------------

Lane ``l`` carries sample bit ``2l + 1`` in the bit centred on the
rising DCO edge and bit ``2l`` in the bit centred on the falling edge.
The overrange lane carries the flag in both. Data changes 1 ns before
every DCO edge, a quarter period at any rate. Samples are 12-bit two's
complement from the case's sample file, which is repeated cyclically
(8192 samples, 32.768 us), so tones sit on bins of 30.52 kHz. With
marks on, every nonzero sample is logged with its index and the time of
its rising DCO edge, which gives the pin time of the marked samples of a
quiet input.

For ``PORT_CTRL`` the driver can send the two bits of every lane the
other way round (bit ``2l`` on the rising edge) and run any data lane
up to three bit times ahead of the others, so that the lane carries at
bit time ``t`` what it would carry at ``t + s``. Bit time ``2n`` is the
rising edge of sample ``n``. Each change is logged with its time.

2.3 Host
--------

The host runs SCK at 15.625 MHz unless a case sets another period. Its
rising edges fall on a grid of 8 ns plus a settable phase, which sweeps
SCK against the core clock. It drives data after the falling edge and
samples on the rising edge. CS_N falls 24 ns before the first rising SCK
edge, rises 24 ns after the last falling edge and stays high for 64 ns
between transactions, the least that section 4.2 of the Interface
allows, so that a case can place two transactions as close as any host
can. The slave's nibbles are taken as seen ``pin_delay`` (8 ns) late at
the host, and each must be stable from 5 ns before the rising edge. A
transaction can be placed so that a chosen edge (the last data nibble of
a write, the last address nibble of a read) lands at a given time, which
is how commits and resets are timed against frames. The host reads the
status byte after every write to ``TUNER_COMMIT``, ``CHAN_COMMIT`` and
``CAP_COMMAND``, so that the checker knows which commits were refused.

Two holds place a transaction against a reset release that the host only
sees when it happens. A transaction with a held key edge starts at once
and keeps SCK high before its key cycle until the testbench gives the
time of that edge. The edge is placed against the core edge that will
first see the domain released, 64 clocks after the one that first sees
it in reset. The engines are released through the engine clock 3 or 4
clocks later, depending on the phase of the two clocks, which repeats
every 4 core clocks. A copy of that path in the testbench is let go 32
clocks ahead of the hold, at the same phase, and gives the number. A
release at any other edge is a testbench error. A transaction with a
held first edge lowers CS_N at once and gives its first SCK edge at a
time set by the testbench, which is how the first transaction after a
core reset is placed.

2.4 Link receiver
-----------------

The receiver samples each lane on its own phase of a 500 Mb/s grid. The
phase is chosen from the first 64 transitions of the lane, half a bit
away from the most common transition bin (250 ps bins), and any later
transition within one bin of the sampling point is an error. The
sampling phase is logged with the offset of the lane's last transition,
from which the checker finds the start of each bit. A lane
locks when ``1110`` ends at the same bit of eight quarters in a row,
and drops lock after four quarters without it. Words are counted from
the first sync that follows a point half a quarter past lane 0's sync,
so each lane can be skewed by up to 64 bits. The receiver decodes the
FRAME word to learn the time of every frame start, and writes every
word with its count, its time and the number of the lock to
``link.txt``.

Once words are counted, a word 0 that is not the sync word ends the
lock. That word is logged with its time instead of being recorded, and
the lanes lock again from scratch. A link reset therefore shows as the
end of one lock and a new lock during the training. Because the lanes
keep their word grid through a link reset, a missing sync word that is
zero does not end the lock at once. The receiver reads on, without
recording, to the first word that is not zero, and logs the time of the
first zero word and the number of zero words before it gives up the
lock. Scrambled, sync and training words are never zero, so the count
is that of the reset alone.

2.5 SDRAM
---------

The model decodes commands on the rising edge of ``sdram_clk`` and
reports each violation as an error. Read data is driven ``tAC`` after
the edge before the one that samples it and is unknown from ``tOH``
until then. The timing figures are those of a typical -6/-7 part at
125 MHz and are assumed until the fitted part's datasheet replaces
them.

==========  =========  ==========================================
Figure      Value      Check
==========  =========  ==========================================
tRCD        20 ns      ACTIVE to READ or WRITE, same bank
tRP         20 ns      PRECHARGE to ACTIVE or REFRESH
tRAS        42 ns      ACTIVE to PRECHARGE, at most 100 us
tRC         63 ns      ACTIVE to ACTIVE, same bank
tRRD        14 ns      ACTIVE to ACTIVE, other bank
tWR         15 ns      last write data to PRECHARGE
tRFC        66 ns      REFRESH to any command
tREFI       7.8125 us  longest gap between REFRESH commands
tMRD        2 clocks   mode register set to any command
init        100 us     clock before the first command, then PRECHARGE ALL, two REFRESH, MRS
tAC, tOH    5.4, 2.7   read data valid window
==========  =========  ==========================================

A capture reset stops the refresh. A refresh that falls due within
140 core clocks of a host write of ``RESET`` bit 5 is therefore not a
violation. The model then clears its contents and requires the full
initialization again before any ACTIVE.

The mode register accepts CAS latency 2 or 3, sequential bursts of 1,
2, 4, 8 or a full page and single-location writes. Power-down and
interleaved bursts are reported as errors.

The model cannot see a second driver on DQ, so the testbench compares
the controller's DQ enable with the model's own drive at every change of
either, and each time both drive at once is an error. The data lines
carry no board delay in the testbench. The last line of the event log
gives the closest ``WRITE`` after a ``READ`` in clocks (``turnaround``).

2.6 Core reset and reset monitor
--------------------------------

The GPLL model loses lock only through its RST input, which the design
ties low. A core reset is therefore made by forcing RST high through the
hierarchy for the given time and then low. The model locks again 200
reference clocks later from a reference edge, and the power-up sequencer
of the design runs as after power-up. A refresh that falls due between
the loss of lock and 140 core clocks after the release of the core reset
is excused, as for a capture reset.

A monitor on the core clock logs every edge of the reported domain
resets (``STATUS[13:9]``), of the engine clock's own reset, of the host
logic reset and of the core reset, each at the first core edge that
samples the new level. It logs every host bus access with the clock of
its decode, its address and its error bit. A lookup logged at the edge
of a release is therefore in the first clock after it, and one a clock
earlier in the last clock of the reset. The assertions below are
checked on every core clock, the one on ``qspi_io`` in a core reset also
while the core clock is stopped, and every violation is an error of the
run.

==============================================================  ==========================================
Assertion                                                       Domain
==============================================================  ==========================================
no commit offered while the engines are reported in reset       engine
no commit taken while the engine reset is asserted              engine
no access to the capture unit in a capture reset                capture
no training request in a link reset                             link
``PORT_CTRL`` unchanged in a reset of its port                  port A, port B
no host bus access and no drive of ``qspi_io``                  host logic
``qspi_io`` not driven while the core reset is asserted         core
an access to a domain in reset completes with error             each, at the addresses of section 5.7 of
                                                                the Interface document
==============================================================  ==========================================

Two more checks reach into the design. The capture stall holds the
capture controller's ``write_ready`` low for a given time, as a bus
that never frees would, so that the capture FIFO overflows. The
interrupt check compares ``host_irq_n`` with the expected level 100 ns
after the last transaction, because the pin follows ``IRQ_STATUS`` and
``IRQ_ENABLE`` a clock after a write changes them. The pin is open
drain, so the testbench pulls it up.

The core reset, the holds, the capture stall and the monitor reach into
the design, so the stand-in top and the netlist build (``NETLIST``)
leave them out, and a case that uses them fails there.

3. Cases
========

3.1 Case files
--------------

``tests/gen_cases.py`` writes every case into ``tests/cases`` (about
190 kB in all). A case is a directory with ``stimulus.txt``, read line
by line by the testbench, and ``check.json``, which tells the checker
what to check. The sample sets are in ``tests/cases/samples``. With
``--full --out DIR`` the same script writes the full-length variant
(longer runs, denser sweeps) for release runs.

The stimulus commands are listed below.

===================================  ==============================================================
Command                              Action
===================================  ==============================================================
``samples P FILE N``                 load N samples for port P
``adc P start|stop|runt``            DCO control
``adc P phase|period|drift|drop V``  DCO control with a value
``adc P marks 0|1``                  log of the nonzero samples off or on
``adc P swap 0|1``                   lane bits sent the other way round
``adc P lead L S``                   data lane L sent S bit times ahead
``sck PERIOD PHASE``                 SCK period and grid phase in ps
``qspi_timing DELAY SETUP HOLD``     host sampling window in ps
``stall CYCLE PS``                   hold SCK low before the given cycle of the next transaction
``wait NS``                          wait
``wait_link``                        wait until the receiver knows the frame timing
``at_frame F|+N PS``                 wait until a frame start at the receiver plus an offset
``write A D...``                     write, burst if several words
``write_at F|+N PS A D``             write whose last nibble lands at a frame start plus an offset
``write_after PS A D``               write whose last nibble lands after the previous key edge
``write_cut A D N``                  write that raises CS_N after N data nibbles
``read A E...``                      read, compared with each expected word unless it is ``-``
``read_after PS A E``                read whose last address nibble lands after the previous key edge
``read_burst A N``                   burst read of N words, logged and not compared
``read_masked A M V``                read compared under a mask
``read_nonzero A``                   read that must not be zero
``irq L``                            ``host_irq_n`` must be at level L
``wait_irq L US``                    wait, looking every core clock, until ``host_irq_n`` is at
                                     level L, an error after US us
``stall_capture NS``                 capture controller kept from writing for NS ns
``poll A M V US``                    read every 20 us until the masked value matches
``status [E M]``                     status byte, compared under a mask when given
``check_known``                      error if a control output is unknown
``mark TEXT``                        note in the event log
``core_reset NS``                    core reset by a loss of lock lasting NS ns
``core_reset_after NS HOLD``         the same, HOLD ns long and NS ns later, while the stimulus goes on
``arm_release PS``                   next transaction with its first SCK edge PS after the sequencer
                                     is due to free the core
``read_reset D PS A E``              read whose key edge waits until domain D is seen in reset and
                                     lands PS after the core edge that first sees D released, or as
                                     soon as it can
``write_reset D PS A V``             write placed in the same way
``read_cut A N``                     read that raises CS_N after N cycles, no data compared
===================================  ==============================================================

3.2 Channel plan and sample sets
--------------------------------

Tuners 0 to 5 are set to 20, 47.5, 81.25, 31.25, 62.5 and 103.125 MHz.
Channel ``c`` uses tuner ``c mod 6`` at an offset of -5.6, -1.9, 2.2 or
5.7 MHz (for ``c div 6`` of 0 to 3), which puts every tuner's outer
channels near its band edges. The mixed plan cycles the classes so
that each tuner and each engine carries all three. The sample sets
hold a tone near every channel centre, a tone at every channel band
edge (0.41 of the output rate), tones at both edges of every tuner
band, bursts of three powers, noise and a run of twelve clipped samples
with the overrange flag.

The quiet sample sets are zero but for one full-scale sample in 6144
(24.576 us), at index 1000 on port A (+2047) and 4072 on port B
(-2048). The period is longer than the longest impulse response (a class
C window of 4096 samples and the tuner), so every channel output that is
not zero belongs to one marked sample. The latency cases hold each
channel's gain code, so the quiet channels stay at zero.

3.3 Tests
---------

Every case starts by waiting for link lock, checking that no control
output is unknown, reading ``ID`` and polling ``STATUS`` until the PLL,
both ports and the engines are up. The cases are listed below with the
finding of the design review that each covers.

=======================  ===================================================================  =======================================================  ==========
Case                     Drives                                                               Checks                                                   Covers
=======================  ===================================================================  =======================================================  ==========
``full_mixed``           24 channels in mixed classes over six tuners, both ports, 40 frames  every link word against the model, the payload from the  R5, R6
                         (2,040 in the full run)                                              first frame at full load (at least 10 such frames,
                                                                                              2,000 in the full run)
``full_class_a``         24 channels in class A, every MAC clock booked, 30 frames (2,040 in  every link word, no deadline miss, the payload as in     R6
                         the full run)                                                        ``full_mixed``
``retune_offsets``       one retune per commit, the commit's last nibble swept over the       every word of every channel, retuned and not             R4
                         frame in 32 ns steps (8 ns in the full run)
``reset_domains``        engine, link, port A, port B and capture reset alone in traffic, a   status byte, unaffected channels, commit after reset     R3
                         read 0, 2 and 4 core clocks after the 64-clock reset (-2 to 7 in     applied once or refused, ``CAP_CTRL`` at its reset
                         the full run), at each offset from 0 a second engine reset and a     value after each capture reset
                         commit after it, ``CAP_CTRL`` written with tuners 3 and 5 before
                         each capture reset
``port_restart``         port A reset at DCO phases 0 to 7 ns in 1 ns steps, two restarts at  pin-to-time-base constant per start, identical at equal  R1, S1
                         0 and 4 ns, then 0.2 ns steps from 3.0 to 4.0 ns (0.5 ns steps       phase, unchanged over 0.2 ns steps, port B words
                         restarted twice and 0.2 ns steps from 3.0 to 6.4 ns in the full
                         run), ``PORT_STATUS`` and ``PORT_PHASE`` read after each start
``lost_clock``           on port A: 40 ns dropout, runt, one missed pulse, 240 MHz for 8 us,  restart with the original constant, ``LOST_COUNT``       R2, R7, S2
                         drift of 200 ps/us for 20 us, each followed by the return            steps by one, port B undisturbed, gain codes of the
                                                                                              words while down
``qspi_phase``           reads and writes at 15.625 MHz with the SCK phase swept over 8 ns    read data, setup window, status byte bits 0 and 1,       R8
                         in 0.5 ns steps, an unmapped read, a cut write, a 3 us stall and a   stalled and slow transactions
                         100 ns SCK
``capture``              capture of tuners 1 and 4, a read-back attempted while running,      ``CAP_CTRL`` at its reset value before the first write,
                         stop after 10 frames (40 in the full run), read-back after           every word written read back and equal to the model's
                         ``CAP_STATUS[5]`` of 128 words through ``CAP_READ_DATA`` and 1,024   capture words, write rate, SDRAM timing, error status
                         through the aliases (512 and 2,560)                                  while running
``capture_stop``         a trigger and a stop in one frame, two captures of tuners 1 and 4    the cancelled trigger leaves the capture armed,
                         and of 2 and 5 stopped one tuner output apart after 3 frames (12 in  ``CAP_STATUS`` after each stop, every word read back
                         the full run), a capture whose controller is kept from writing for   equal to the model, after the overflow with the outputs
                         36 us                                                                that found the FIFO full left out, write rate
``capture_drain``        three captures held off the SDRAM for 10, 10 and 36 us just before   the newest words read back equal to the model in the
                         their stop, then a burst read of the newest words as the first       first access after done, every word read back, no DQ
                         access after the interrupt, after ``CAP_STATUS`` shows the capture   overlap
                         stopped and after the stop that follows an overflow
``capture_turnaround``   a capture held off for 10 us before its stop, then 16 reads of       read data equal to the model, no DQ overlap, the
                         words in the open row while the FIFO drains                          closest ``WRITE`` 12 clocks after a ``READ``
``capture_start_clock``  a ``CAP_CTRL`` write from tuners 0 and 1 to 3 and 4, and separately  the placement, then ``CAP_START_FRAME``, ``CAP_STATUS``
                         a stop, placed from 2 clocks before to 2 clocks after the start      and ``CAP_CTRL``, the words of the writes 1 clock
                         clock of a triggered capture, and a trigger after the write and      before and in the start clock and of the captures that
                         after the stop in the start clock                                    follow, equal to the model with the tuners in force at
                                                                                              the start, no words after a later stop
``capture_long``         full length only: a 4 ms capture stopped by the host, checked with   ``CAP_STATUS``, ``CAP_WORDS``, ``IRQ_STATUS[2]``, every
                         the link streamed (section 4.12), the first 514 and the last 512     link word, the words read back equal to the model
                         words read back
``capture_full``         full length only: a capture until the memory of 2^24 words is full   ``CAP_STATUS`` full, ``CAP_WORDS``, ``IRQ_STATUS[2]``,
                         (268 ms), the first 514 and the last 512 words read back, checked    every link word, the words read back equal to the model
                         with the link streamed
``irq``                  a 40 ns dropout on port A and on port B and an engine reset, with    ``IRQ_STATUS`` after each event, clearing by a write of
                         ``IRQ_ENABLE`` set, cleared and set again                            1 and none by a write of 0, ``host_irq_n`` level
``irq_capture``          a capture stopped after two frames                                   ``IRQ_STATUS[2]`` set, masked and cleared by a write of
                                                                                              1, ``host_irq_n`` level
``port_ctrl``            a ramp on port A, then the driver sending swapped bits with lanes 1  ``PATTERN_ERRORS`` zero when the settings match and not
                         and 4 ahead by 1 and 3 bit times, ``PORT_CTRL`` set to match,        zero when they do not, every word against the model of
                         without the lane 4 slip and without the bit swap, each taken by a    the samples as the port takes them
                         port reset
``link_train``           a training request just after an engine reset and just after a port  the training frames, every word after them, the reloads
                         reset                                                                and the port start placed in the training by the words
``fourstate``            30 us from power-up under Icarus, ``PORT_STATUS`` and                no unknown control output, read data included, and no
                         ``PORT_PHASE`` read before the first port start                      error status on the port reads
``loopback``             stand-in top                                                         the testbench parts against each other
=======================  ===================================================================  =======================================================  ==========

The cases on the absolute latency and on the clocks around each reset
release are listed below.

=========================  ==============================================================  =============================================================  ======
Case                       Drives                                                          Checks                                                         Covers
=========================  ==============================================================  =============================================================  ======
``latency``                quiet inputs with marked samples, DCO phases 1.3 and 2.7 ns,    the latency of every channel's first responding output,        R1, R2
                           24 channels in mixed classes with held gain, then a retune of   after the start and after each event, against the totals of
                           every channel to the next class, an engine, a link, a port A    section 7.1 of the specification; every link word
                           and a port B reset, a 40 ns dropout on port A and a core
                           reset, each followed by 46 frames
``latency_phases``         as ``latency`` at DCO phases 0.3 and 7.7 ns, start only         the same after the first port start
``reset_release``          engine, link, port A, port B and capture reset alone in         the clock of every lookup against the release, the status      R3
                           traffic, a read of the domain's own register looked up in the   of the reads (error exactly in reset), no transfer into
                           last clock of the reset and the first after it (2 before to 1   logic in reset (section 2.6), every link word, the miss
                           after for the engines, 4 before to 3 after for every domain in  count
                           the full run), a commit, a capture trigger and a training
                           request after their own resets as early as the host can, and
                           two core resets with the first SCK edge in the first clock
                           of the host port and one clock earlier
``engine_release_commit``  a commit looked up in the last clock of an engine reset, in     the status of each commit (refused in reset, accepted in the   R3, E7
                           the first after it and in the second, at three resets that      first clock, refused in the second while the channel's reload
                           each wait for the reloads of an earlier one                     is pending), the accepted commit applied after the reload,
                                                                                           each with one count step, every link word, the miss count
``core_reset_host``        a loss of PLL lock during the dummy cycles of a host read       ``qspi_io`` not driven in the core reset                       E8
``engine_reset_edges``     a commit of the six channels of engine 3 and, as closely as a   channel 23 refused and channel 1 committed (Interface,         R3
                           write can follow, one of channels 23 and 1, then engine resets  section 5.4), the frames each reset loses (Specification,
                           taken from 2 core clocks before a frame start to 2 after it (4  section 12), their zero words and the miss count
                           each way in the full run)
``status_no_answer``       the engine's status answer held back by a force on              error status of the held read and of each read that needs the  E14
                           ``engine_cluster.read_sync`` across a CHAN_POWER, a             engine, CHAN_MISSES answered, the engine reset taken, no
                           CHAN_STATUS and a CHAN_MISSES read, an engine reset and a       acknowledge while held, good status of the reads after the
                           CHAN_POWER read after it, then let go                           answer resumes, every link word, the miss count
``engine_reset_join``      a second engine RESET write while the first is held by a        three engine resets for five writes, the configuration count   R3
                           commit of the six channels of engine 3, then a reset taken at   of every channel (one step per commit and per reset taken),
                           once, a write during its reloads and a third write joining      every link word, the miss count
                           that one
=========================  ==============================================================  =============================================================  ======

A write cannot follow the write of a domain reset closely enough to
reach the release, because its last nibble comes at least 122 core
clocks after the reset write's last nibble. The first clock that a
commit, a capture trigger or a training request can reach after an
engine, link, port or capture reset requested by ``RESET`` is therefore
55 clocks after the first one, and these writes land there. An engine
reset written during the reloads of an earlier one waits for them
(about 6 us), so a write held before its last nibble lands in the
engines' first clock, and ``reset_release`` places the capture trigger
and ``engine_release_commit`` the commit there. After a core reset the
host port is held itself, and the first clock it can see is the one in
which the first SCK edge of a transaction is taken. That edge is placed
in the first clock after the host logic's release, where the read it
starts must succeed, and one clock earlier, where the write it starts
must be ignored. The engine, link and capture domains are released 64
clocks after the core, so the accesses of the configuration that follow
land after their releases.

Training frames carry no header, so the checker places a count step or
a port start inside them by the words that follow (sections 4.2 and
4.3). ``link_train`` makes a training request after an engine reset and
after a port reset for that purpose. The commit after a link reset in
``reset_release`` keeps its empty mask, so that case tests only where
the write lands.

``engine_reset_edges`` places each RESET write so that the engine reset
is taken on one of the five core edges around a frame start. A write
with nothing to drain is taken 9.5 core clocks after its last nibble,
and the receiver sees a frame start 10 core clocks after the core, so a
nibble 868 ns after a frame start at the receiver puts the reset on the
core edge of the next frame start. The checker requires the resets on
consecutive core edges centred on the frame start.

The directed cases of the protocol document are listed below. Each is
a case named ``protocol_<id>``, which the run script picks up with the
others.

================  ===================================================================  =======================================================  ============
Case              Drives                                                               Checks                                                   Covers
================  ===================================================================  =======================================================  ============
``protocol_p1``   commit of channel 0 with an engine reset 0.98 us later, the pair     count steps for the apply and the reload, commits in     P1, R3
                  moved over the frame in 200 ns steps, a commit during the drain      the drain refused or applied once
``protocol_p2``   engine status read, engine reset, read 0 to 3 core clocks after      status byte, every read completes, words unchanged       P2, P4, R3
                  the 64-clock reset                                                   (the read data is logged, not judged)
``protocol_p5``   engine reset and a read 64 to 71 core clocks after it, then a        status byte, each commit refused or applied exactly      P5, R3
                  second reset and a commit 122 to 129 core clocks after it            once
``protocol_p10``  channel 8 (engine 0, slot 2) through every change of class with      missing outputs and first new outputs as the model       P6, P7, P10
                  new NCO and gain, channel 4 of the same engine retuned with it       gives them, every other channel unchanged
================  ===================================================================  =======================================================  ============

A write can follow the last nibble of the write before it by no less
than 976 ns (122 core clocks) at 15.625 MHz, so no commit can land
inside the 64-clock engine reset or in the clocks just after it. The
commits after an engine reset in ``reset_domains`` and ``protocol_p5``
are therefore placed 122 core clocks after the reset write plus the
swept offset, for offsets from 0 only, and ``protocol_p5`` reaches the
release window with a read. In ``protocol_p1`` the commit lands at the
swept offset from the start of the third frame ahead, so that the shadow
write before it always leaves time for the commit.

P3 needs a core datapath reset, which no host register requests, and P8
and P9 are assertions on the engine's context stores, which are not
visible at the pins. They are not top-level cases.

4. Checker
==========

4.1 Link layer
--------------

``tests/check_link.py`` cuts the received words into quarters at the
receiver's sync positions. For each quarter it finds the quarter number
that makes the descrambled FRAME word consistent, and so the frame
number. It then checks that every quarter starts with the sync word,
that numbering never jumps within one receiver lock, that the quarters
of every lock lie on the frame time grid of the first lock, that every
CRC matches (the first CRC after training covers the training words, as
in the model), and that words 2 to 6 agree within a frame.

A link reset puts zero words on the lanes, so the receiver loses lock.
The checker takes the words from the first zero word to the end of the
training that follows as a loss of link, and requires the following
for every write of ``RESET`` bit 2:

- the zero words start within 32 core clocks of the write, and the
  words received before them are checked as usual;
- the receiver locks again on a whole training quarter before the
  training ends, and that lock runs unbroken into quarter 0 of frame
  ``F + 17``, where ``F`` is the frame in which the zeros end;
- the CRC of that quarter is checked, over the last training words and
  words 1 to 6;
- every later channel word matches the model.

The receiver counts the zero words (section 2.4), and the count must be
exactly 70, that is 64 held clocks plus ``FRAMER_DELAY`` less one
(Interface, section 3.7). The first zero word must be the word that
``link_word`` takes one clock after the reset rises, which is
``FRAMER_DELAY - 1`` words after the word of the time-base clock in
which the monitor sees the link domain go into reset. ``F`` is the
frame of the first word after the zeros. If that word is word 0, the
training is frames ``F`` to ``F + 15``, and otherwise the rest of frame
``F`` and frames ``F + 1`` to ``F + 16``.

A training request gives 16 training frames from the first frame
boundary after its strobe reaches the framer, two clocks after the
monitor's lookup of the ``LINK_CTRL`` write. A request that the monitor
shows completed with error gives none, and a later request restarts the
count. Every received quarter must be training exactly where the link
resets, the core resets (a link release at word 65 of frame 0) and the
training requests put it, and the first frame after a link reset is
quarter 0 of the first frame after all of that training.

A core reset restarts the time base and the frame number, so the run is
cut at every core reset and each stretch is checked on its own, from
the receiver's first lock after the reset. The ADC set-up and the
receiver's lane phases carry over, the word that the stopped clock may
have cut short is dropped, and the check names of a run with core
resets start with the number of the stretch.

Any other loss of lock, and any zero word outside a link reset, is an
error. The loop-back stand-in keeps its lanes running through a link
reset, so for it the zero words and the new lock are not required.

4.2 Configuration
-----------------

Apply groups are not known in advance. The checker replays the host
writes from the event log to know each shadow entry at each commit. A
tuner commit whose status byte shows bit 0 is dropped. A tuner count
that moves in frame ``F`` applies the oldest pending tuner commit at
``F0 = F``. A channel count that moves in frame ``F`` applies the oldest
pending channel commit at ``G0 = F - 3``.

A ``CHAN_COMMIT`` write is taken channel by channel, as section 5.4 of
the Interface document gives. Every channel of the mask is refused when
the monitor shows the engines closed at the write's lookup (the engine
domain in reset or an engine reset held), and otherwise a channel is
refused exactly when its last accepted commit or reload is still
pending. The checker does not read ``CHAN_STATUS`` for this. It bounds
the pending time instead. A commit or reload that applies at group
``G`` is taken by its engine after group ``G`` starts and before frame
``G + 3`` carries the group's outputs, so a lookup before time-base clock
``128 G`` finds the channel pending and one from ``128 (G + 3)`` on finds
it free. A reload starts to be pending at the engine release, and a
lookup in the first two clocks after the release can come before the
reload has marked its channel (Interface, section 5.8). A lookup between
the bounds decides nothing. The rule is then used as follows.

- A write whose status byte is clear commits every channel, and a
  channel that the rule finds pending is an error.
- A refused write of one channel commits nothing, and a channel that the
  rule finds free while the engines are open is an error.
- A refused write of several channels commits the channels that the rule
  finds free and drops those it finds pending. A channel whose earlier
  commit has not yet applied is decided once it has, and a channel that
  the rule cannot decide is an error.

An engine reset owes every channel one reload of its last committed
entry, which is the all-zero entry for a channel never committed. Each
reload is a count step of its own channel at its own group and is fed
to the model as an apply of that entry. The host holds an engine reset
until no commit is open, so every commit made before the reset has
applied with its own step, and a reset that arrives while
reloads of an earlier reset are still owed waits behind them, one step
each. A commit accepted after an engine reset was written is applied
after that reset's reload, also when the reload's group starts later
than the commit (Interface, section 5.8).

``host_regs`` keeps one held engine reset, and a write of the engine bit
that arrives while it is held joins it. The engine resets are therefore
taken from the monitor's edges of the engine domain (section 2.6). Each
edge belongs to the first write before it, a write whose next edge
already belongs to an earlier write owes no reloads of its own, and a
write with no edge after it keeps a reset that is owed and never seen.
The following are errors:

- a count that moves with neither a pending commit nor an owed reload;
- a reload that has no count step within 10 frames of its reset's edge
  while the next reset arrives;
- a commit or reload that has not applied by the end of the run, because
  the Interface document bounds neither (a core reset clears every
  hand-off, so one that a core reset cuts short is not an error);
- a tuner count that moves across frames that carry no header, and a
  channel count that moves by more than one step across them.

A channel count that moves by one step across frames without a header
(training or a loss of link) took effect at one of the groups that
those frames hide. Each such group is run through the model with the
channel's loss windows, and the step is placed where the channel's words
of the next 8 received frames match. No fitting group, or more than one,
is an error.

4.3 Pin-to-time-base constant
-----------------------------

Pair ``T`` is taken to hold samples ``2T + d`` and ``2T + d + 1`` of the
testbench's index. The checker finds ``d`` at the first port start by
running one enabled channel of the port through the model for every
candidate in a window of 336 samples and keeping the one whose valid
words match exactly, six of them from two before the first word with
I or Q set. A channel without such a word in the interval is not used,
because a quiet input would match every candidate. At every
later start of the port it searches six samples either side of the last
value. The values are reported per start.

Port-up intervals come from the header flags. A port is taken down in
the clock after the newest sample of the last valid word of its
channels, which is exact for a port reset and, after a clock fault,
falls at the point where the words stopped being valid. A port that the
headers show up only after training can have come up in any of the
training frames. Each of them is tried with the last ``d``, and exactly
one must make the words match. A step of a channel that is placed by
its words is left out of the search until it has been placed, and the
ports are searched again once every step is in place.

The samples of an interval are those that the port takes with the
``PORT_CTRL`` written before the reset or fault that started it and the
driver's lane settings of section 2.2. For lane ``l`` the port's bit at
bit time ``t`` is the driver's lane at ``t`` less the slip, which carries
the sample bit of bit time ``t`` less the slip plus the lead. Each of the
two ends takes the first bit of a sample as bit ``2l + 1``, or as ``2l``
with the bit swap, so matching settings give the samples back and any
other settings give the samples that the channels must then carry. A
lane change by the driver while the port is up is an error. The search
for ``d`` keeps the pairs of the earlier intervals, because a channel's
gain code carries their history.

4.4 Word comparison
-------------------

The checker builds the scenario (samples with the found constant per
start, port-up series, applies and engine reloads), runs
``bwmodel.system.simulate`` and compares all 24 channel words of every
non-training quarter. A word that is not valid must have zero I and Q.
Every other word must equal the model's. One window is exempt, and its
words are counted separately. After a clock fault, the port's channels
are not compared in the frames from the fault to three frames after the
header first shows the port down, because the pins carried no valid
samples there.

The windows after a retune, a port restart and a reload are not
exempt, because the model marks the same outputs not valid. After an
engine reset every word of a channel in the frames that the reset loses
(section 4.8) must be all zeros, and the words before and after them
are compared with the model as usual.

4.5 Link payload
----------------

The payload is the number of channel words with the valid bit set
times their 32 bits of I and Q, over the time of the frames counted. It
is reported for every run over the frames out of training, as a rate
and as a share of the 5.0 Gb/s of the lanes.

``full_mixed`` and ``full_class_a`` name their class mix in
``check.json``. A frame is at full load when the enabled channels hold
exactly that mix and every channel carries all the outputs of its class
(4, 2 or 1 per frame for A, B and C). The payload is taken from the
first frame at full load to the last whole frame of the run, so any
later frame with an output missing or not valid lowers it. It must
reach the figure of the mix at the output rates of the specification,
section 2, and the run must hold the number of frames at full load that
the case names. The figures are listed below.

================  =============  =========  ==================  ===================================
Case              Mix            Payload    Share of the lanes  Frames at full load
================  =============  =========  ==================  ===================================
``full_mixed``    8 A, 8 B, 8 C  1.75 Gb/s  35 %                at least 10, 2,000 in the full run
``full_class_a``  24 A           3.0 Gb/s   60 %                at least 10, 2,000 in the full run
================  =============  =========  ==================  ===================================

4.6 Capture words
-----------------

Each trigger starts a capture of its own, which runs to the next
trigger. Its tuners are those of the last ``CAP_CTRL`` write that the
capture unit took before the clock in which the capture started, clock
``128 S`` of the time base (``S`` is ``CAP_START_FRAME``). A
``CAP_CTRL`` write after the trigger is placed by the testbench's log of
the capture unit (``capture w`` lines, each with the time base of the
clock in which the unit takes the write), and the capture fails its
check when that line is missing. A capture is checked when ``CAP_WORDS``
is read in it. A trigger that a stop cancels has nothing to check beyond
the ``CAP_STATUS`` read of the case. The checker follows ``CAP_READ_ADDR`` through the host accesses
from its value at the trigger. A read of ``CAP_READ_DATA`` returns the
pair at the address and advances it by 2, and a read of alias ``i``
returns the pair at the address plus ``2i`` and leaves it. Every read
of a word is compared, so a word read before it reached the SDRAM fails
even when a later read of it is right. The status byte reports a transaction as a whole
(Interface, section 4.1), so a burst whose status byte shows an error is
skipped with all its words. Every word below ``CAP_WORDS``, or every
word in the ranges that the case names, must have been read back and
must equal ``bwmodel.capture`` from ``CAP_START_FRAME``, and both paths
must have returned words. When the last ``CAP_STATUS`` read of the
capture shows an overflow, the words up to the first that differs from
the model must be followed by the model's words a whole number of tuner
outputs further on, the outputs that found the FIFO full.

The capture holds tuner output ``16 S`` (``S`` is ``CAP_START_FRAME``)
and every later one that left the tuner before the stop command was
decoded, less those an overflow left out. Output ``k`` leaves at
``T = 8k + 7 + TUNER_DELAY`` (Specification, section 8.5). The checker
reads ``TUNER_DELAY`` from ``wideband_tuner`` and from its instance in
the top level, and fails when it cannot. The decode is the monitor's
lookup of the ``CAP_COMMAND`` write. ``CAP_WORDS`` must be four words per
such output, give or take one output. A capture that stopped because the
memory is full must show exactly 2^24 words. The write rate is reported
as the words written and left out, times 16 bits, over the clocks from
the departure of output ``16 S`` to the decode, against the 1.0 Gb/s of
the specification, section 8.2. A capture whose stop was decoded before
output ``16 S`` left must show no words, and it has nothing to read
back.

A case that places writes against the start clock lists them in
``start_clock`` of its ``check.json``. For each placement the capture
unit's log gives the clock of the trigger, in frame ``F``, and of the
placed stop or ``CAP_CTRL`` write, which must lie at the listed offset
from clock ``128 (F + 1)``. Every ``CAP_START_FRAME`` read after the
placed write and before the next trigger must give ``F + 1`` when the
placement lets the capture start, and the value read before the trigger
when the stop cancelled it.

``CAP_STATUS`` shows a capture stopped or full only once its FIFO has
drained into the SDRAM (Interface, section 5.6), so ``capture_drain``
reads the newest words in the first access after done. The wait of
``capture_stop`` before its last read-back dates from the release
design, in which done came at the stop command.

4.7 Latency rules
-----------------

In the restart cases every start must give the same ``d`` as any
earlier start at the same phase (R1), the starts of the 0.2 ns steps
must all give the same ``d`` (S1), and ``4 ns * d`` plus the phase must
stay within one core period over the whole sweep. With S1 the checker
reports, for each step, the locked sector less the saved one from the
``PORT_PHASE`` read that follows the start.

A restart keeps the saved candidate while it measures a sector within 1
of the saved one (Specification, section 11.5), so ``d`` holds over
three sectors, 4 ns of DCO phase. The first start at 1.3 ns saves
sector 0, which in the behavioural clock models puts that span at 2.7 to
6.7 ns for the constant of the steps (run 005). The 0.2 ns steps run
from 3.0 to 6.4 ns and so keep the 0.3 ns measurement uncertainty of the
Specification, section 7.3, from either end. Beyond the span the other
candidate is the nearer one and ``d`` steps by one.

4.8 Deadline misses
-------------------

The miss count of every received ``STATUS`` word is compared with the
model. The model loses an output of a channel when its group lies in a
loss window given to ``bwmodel.engine.channel``, and the count of frame
``F`` is the number of lost outputs of the frames from the last link
restart (the first frame after its training, or frame 0) to ``F - 1``
that were not sent as training. An engine reset gives every channel
the window of section 12 of the Specification. It runs from the first
frame that starts at or after the core edge at which the reset is taken
to the frame before the one that carries the channel's reload. The
monitor logs the engine domain going into reset at the edge after the
one that takes it, which the time base puts in the clock of that edge,
so the first frame lost is the smallest ``F`` with ``128 F`` at least
that clock. There is exactly one window per reset and channel. A run
without engine resets must therefore show zero misses throughout.

4.9 Absolute latency
--------------------

The latency from ADC pin to link pin is measured on the quiet inputs.
For every marked sample of a port-up interval the model, with the
interval's ``d``, gives each channel's first output with I or Q set
after the sample. The window of that output and of every output before
it since the sample must be valid, or the sample is not used for that
channel. The output's word must be received as the model gives it
(unless it falls in an exempt window of section 4.4), and the time of
its first bit at the link pins is the word's receive time less the
lane-0 offset between sampling point and transition. The latency is that
time less the pin time of the output's newest sample, which is the
marked sample's logged DCO edge plus 4 ns for each sample between them.
It must lie in the range of the specification, section 7.1, taken as
open at the low end because the pair read at ``T`` holds the samples
whose DCO edges lie in ``[t(T) - 120 ns, t(T) - 112 ns)``.

=====  =========================================
Class  ADC pin to link pin, channel ``c``
=====  =========================================
A      above 3084 ns, at most 3088 ns, plus 8c ns
B      above 2828 ns, at most 2832 ns, plus 8c ns
C      above 2316 ns, at most 2320 ns, plus 8c ns
=====  =========================================

Every measurement is labelled with the last ``mark latency`` line before
its marked sample, and every label listed in ``check.json`` must have a
measurement of each class. The figures are reported per label and class
for channel 0, and the time from the marked sample itself is kept with
each. The first bit is taken from the behavioural ODDRX2F model, so the
output delay of the I/O cell and the SCLK insertion delay of the routed
design are not in the figure.

4.10 Reset releases
-------------------

Every bus access of the monitor log is placed against each domain's
reset interval, in core clocks from the release, -1 being the last
clock in reset and 0 the first after it. Each access named in
``check.json`` must land at its clock, or, for the writes placed as
early as the host can, at any clock after the release (the clock is
reported). A read of the domain's own register within three clocks of
the release must complete with error exactly when it lands in reset.
The first SCK edge taken by the host port after a core reset is placed
in the same way against the release of the host logic.

4.11 Run verdict
----------------

Every run ends with the line ``N passed, N failed``. A missing file, a
model import error, a simulator crash, a run that did not reach the
end of its stimulus or any testbench error is a failure. The checker
has a self-test (``--selftest``) that writes runs from the model in the
testbench's format. A clean run with a port restart must pass, and the
same run with one corrupted channel word or with the latency moved by
one sample at the restart must fail. A longer run with a link reset,
its 70 zero words and a new lock during the training must pass, and the
same run must fail with 69 or 71 zero words, when the receiver never
locks again or when no reset was written. A run with an engine reset
must pass, and the same run must fail when its model loses one group
more or one group less. The clean run must also fail with a count step
of a channel that has neither a commit nor a reload. A commit of
channels 3 and 5 that finds channel 3 pending must pass when only
channel 5 steps, and fail when both step or neither does. A commit of
one channel just after an engine release must pass when it is applied
after the reload and fail when it is applied ahead of it, and a commit
that never steps the count must fail. A run without the port restart,
named as a class A case, must pass the payload check, and the same run
with the restart must fail it while every other check passes. The run
without the restart must also pass with its link streamed (section 4.12)
in blocks of 4 frames, and fail there with the corrupted word.

4.12 Streamed runs
------------------

A case whose ``check.json`` sets ``stream`` is checked without holding
its link, which ``capture_full`` needs for its 33.5 M words. The prefix
ends 128 frames after the last event that only the full model can
follow, which is any event but host reads, writes of the capture and
interrupt registers and the logs of the bus, the report unit and the
interrupt pin. A core reset cannot be streamed. The prefix goes through
every check of sections 4.1 to 4.8, named ``prefix:``.

The rest of the link is read in blocks of 1,024 frames. A continuation
of the model carries on from the prefix. Its tuners are recomputed from
the samples with the prefix's constants and a warm-up of 128 outputs,
which the finite memory of the tuner filters makes exact, and its
channels carry the gain and the power of the prefix model from 32 frames
before the end of the prefix. Over those 32 frames its tuner outputs and
channel words must equal the prefix model's (``stream model``), so a
fault of the continuation fails the run. Each streamed frame must then
continue the word count of the same lock on the frame grid, carry the
sync word, its frame number and a right CRC in every quarter and the
same header words in all four, keep the header of the end of the prefix
apart from the capture flag, carry no training and carry every channel
word of the model, with zero I and Q in a word that is not valid. The
payload of section 4.5 runs over the prefix and the streamed frames
together, and the captured words come from the prefix model and the
continuation. A channel apply, a tuner apply or a port that is down
after the prefix fails the run, because the continuation has neither.
Memory follows the block and the captured span, at most 2^22 tuner
outputs of two tuners, and not the length of the run.

5. Running
==========

The run script builds the testbench and runs the cases one after the
other on one core. Its modes and the targets that call them are listed
below. CI (``make test``) runs the CI cases and then the four-state run,
each as a check of its own. ``make tb-full`` makes the three release
runs and fails at the end if any of them failed.

========================================  ======================================================  ==============================
Command                                   Runs                                                    Called by
========================================  ======================================================  ==============================
``sh tests/run_tb.sh --ci``               loop-back, checker self-test, every case in CI length   ``make test``
``sh tests/run_tb.sh --icarus``           four-state run (``fourstate``)                          ``make test``, ``make tb-full``
``sh tests/run_tb.sh --full``             the same as ``--ci`` with the full-length cases         ``make tb-full``
``sh tests/run_tb.sh --netlist``          ``full_class_a`` on the ``synth_ecp5`` netlist          ``make tb-full``
``sh tests/run_tb.sh --coverage``         every CI case with Verilator line coverage              ``make coverage``
``sh tests/run_tb.sh --quick``            ``full_mixed`` alone                                    ``flow/planted_faults.py``
``sh tests/run_tb.sh --loopback``         loop-back only                                          by hand
``sh tests/run_tb.sh --ci CASE...``       chosen cases                                            by hand
``sh tests/run_tb.sh --full CASE...``     chosen full-length cases, ``capture_full`` alone        by hand
========================================  ======================================================  ==============================

The CI cases are ``full_mixed``, ``full_class_a``, ``retune_offsets``,
``reset_domains``, ``port_restart``, ``lost_clock``, ``qspi_phase``,
``capture``, ``latency``, ``latency_phases``, ``reset_release``,
``engine_release_commit``, ``core_reset_host``, ``capture_stop``,
``irq``, ``irq_capture``, ``port_ctrl``, ``link_train``,
``engine_reset_edges``, ``late_answers``, ``status_no_answer``,
``engine_reset_join``, ``drift_window``, ``drift_restart``,
``pll_restart``, ``capture_drain``, ``capture_turnaround``,
``capture_start_clock``, every
``protocol_*`` case and the report cases ``report_steady``,
``report_retune``, ``report_lost_clock``, ``report_engine_reset``,
``report_interval_change``, ``report_hold_sweep``,
``report_reset_access``, ``report_publish_race`` and
``report_hold_close``. The full-length run adds ``report_full``,
``report_full_scale`` and ``capture_long``, and the report unit's full
cases.
``capture_full`` is in no list and runs only when named with ``--full``. A case can give
its own limit of simulated time (``timeout_us`` in ``check.json``), and
``capture_full`` gives 300 ms. ``make coverage`` (``tests/coverage.py``) merges the coverage
files of those cases and reports the lines of ``rtl/`` that were
reached. It fails below 90 %, on a failed case and on a case without a
coverage file. It runs outside CI.

A case listed in ``tests/known_misses.txt`` with its reason is reported
as a known miss while it fails, and as a failure once it passes. The
cases of the full-length and netlist runs are listed as ``full/NAME``
and ``netlist/NAME``, because they can miss where the CI length passes.

Outputs go to ``build/tb`` (``--build`` moves them): ``events.txt``,
``link.txt``, ``sim.log`` and ``check.log`` for each case under
``run/``. The netlist run takes the ECP5 cell library from
``yosys-config --datdir`` and the project's own models from
``sim/ecp5``.

6. Power and ingress report
===========================

The report cases read the snapshot registers of section 18 of the
Specification over the host port while all 24 channels run, and the
checker compares every word the host reads with the model
(``model/bwmodel/report.py``). Their link words are checked as in every
other case. A channel is read as one burst of offsets 0x00 to 0x05 and
the global registers as one burst of 0x0A00 to 0x0A04, about 4.1 us and
3.6 us at 15.625 MHz, so a sweep of all 24 channels takes 99 us.

6.1 Cases
---------

Every scenario starts at frame 128, after the configuration. Intervals
are 16 frames (``k`` of 4, the reset value) unless the table gives
another ``k``. The CI cases are listed below.

==========================  ===================================================================  ===============================================================
Case                        Drives                                                               Checks
==========================  ===================================================================  ===============================================================
``report_steady``           mixed plan, every channel read once across about six publishes,      every word against the snapshot its latch took,
                            ``IRQ_ENABLE[4]`` set                                                ``IRQ_STATUS[4]`` set by a publish and cleared by a write
                                                                                                 of 1, ``host_irq_n`` level
``report_retune``           channel 8 retuned inside a class A block (group 130) and channel 13  retuned flag on the two channels only, their neighbours as
                            in the slot that ends one (group 133), the snapshot of frames 128    the model gives them unchanged, the group of each retune
                            to 143 held and read whole, both channels and six neighbours read
                            again after the hold
``report_lost_clock``       a 40 ns dropout of port A in frame 132 and its return, the           port-down flag on the channels of port A only and clear
                            snapshot of frames 128 to 143 held and read whole, the channels of   again later, counts and sums, ``LOST_COUNT``
                            port A read again after the hold
``report_engine_reset``     ``k`` of 7 from frame 128, an engine reset in frame 192, every       engine reset flag on every channel of the two intervals
                            channel read from the snapshots of frames 128 to 255 and 256 to 383  whose banks were open and clear in the next, the records
                            and four channels from the next (every channel in the full run)      lost and the reloads
``report_interval_change``  ``k`` of 5 written in frame 134 and replaced by 6 in frame 140,      ``REPORT_STATUS`` and ``REPORT_FRAME`` of every snapshot,
                            which takes effect at frame 192, 4 written in frame 192 itself,      the ``k`` in force just before frame 192, ``REPORT_CTRL``
                            which takes effect at 256, then 20 and 3 written, the global         read back as 16 and 4, the channels read in between
                            registers read after every publish
``report_hold_sweep``       hold set after the publish of frames 128 to 143, every channel read  one snapshot in every latch of a held sweep,
                            during six held closes, hold lifted before the close in frame 257,   ``REPORT_DROPPED``, ``REPORT_STATUS[31]``, no
                            whose publish is held in turn and read whole                         ``IRQ_STATUS[4]`` during the hold and set by the first
                                                                                                 publish after it
``report_reset_access``     ``REPORT_COUNT`` of one channel per domain looked up in the last     no error status in either clock, values as the model
                            clock of each engine, link, port and capture reset and in the first  through every reset, the landing clocks, reset values
                            after it, placed as in ``reset_release``, with its other words       after the core reset, error status for the unlatched word
                            after it, then a core reset whose first transaction reads
                            ``REPORT_CTRL`` in the host port's first clock, the global
                            registers, an unlatched word and every channel
``report_publish_race``     one read per publish placed against the core time base,              old or new snapshot as section 18.6 gives, the latched
                            ``REPORT_COUNT`` latched from 4 clocks before to 3 after the         sequence number naming it, reads on both sides of the
                            publish clock and ``REPORT_STATUS`` taken from 3 before to 2 after   publish
                            clock ``128 (B + 1) + 7`` (6 and 5 each way in the full run), two
                            more channels after each
``report_hold_close``       ``REPORT_CTRL`` hold set and released by writes that the report      each close held or published as the model gives it, a write
                            unit receives in the clock before the closes in frames 145 and 177   received in the close clock taking effect at the next close,
                            and in the close clock of those in frames 209 and 241, the globals   the clock of every write
                            and one channel read after every close, every channel at the end
==========================  ===================================================================  ===============================================================

The nine cases take about 115 s of the CI run together, between 8 and
21 s each. ``report_hold_close`` fails on the present report unit, which
takes a hold written in the close clock at that close (section 6.6), and
is a listed miss. The full-length run (``tests/run_tb.sh --full``) adds the
two cases below, about 60 s each. The full-length runs last about 2,000 frames, so the longest
interval they hold whole is ``k`` of 10. It takes effect at frame 1024,
and its snapshot is published in frame 2049.

=========================  ===================================================================  ===============================================================
Case                       Drives                                                               Checks
=========================  ===================================================================  ===============================================================
``report_full``            mixed plan, ``k`` of 10, every channel read from the snapshot of     every word, a snapshot of ``k`` 10
                           frames 1024 to 2047
``report_full_scale``      every ADC code at -2048 on both ports, every tuner at word           every word, the widest sum of the run read and held
                           0x01D00000, 24 channels in class A at the word that brings the       against the 19-bit count and the 50-bit sum
                           tuner's tone back to DC, gain code 0 held, ``k`` of 10, read as
                           ``report_full``
=========================  ===================================================================  ===============================================================

The input at the rail with these words gives the largest sustained
power sample that section 5.5 of the model document finds for a
full-scale input, about 2.7 x 10^8 (2^28.0), in every channel. The
widest sum of the 1,024-frame interval is then about 1.1 x 10^12
(2^40.0) over 4,096 outputs, 13 % of the 2^43 that 4,096 samples of
2^31 would give, and far inside the 50-bit sum and the 19-bit count.
The gain code is held at 0 because the power sample does not see it and
because saturated channel words let the link check's latency search
match at a wrong constant. A constant input gives the same words at
every constant, so that case does not test the latency.

6.2 Timing rules
----------------

The testbench logs every access that the report unit receives, in the
clock in which it receives it, with the core time base, and every
change of the engine reset level that it sees (``report`` lines of the
event log). The checker reads section 18.6 of the Specification as
given below, where ``R`` is the clock in which the report unit receives
the read.

==============================================  =====================================================
Event                                           Clock
==============================================  =====================================================
latch of ``REPORT_COUNT``                       ``R + 3``
publish of the interval that ends before ``B``  ``128 (B + 1) + 6``, so ``REPORT_STATUS`` shows it
                                                from ``128 (B + 1) + 7``
latch that takes the new snapshot               from ``128 (B + 1) + 7``, one clock after the publish
global register read                            the value in clock ``R``
hold taken at a close                           writes before the close clock ``128 (B + 1)``
==============================================  =====================================================

Apart from its clock, every latch must hold the words of the snapshot
that its sequence number names, which separates a latch taken in the
wrong clock from one that mixes two snapshots. ``IRQ_STATUS`` accesses
are placed from the bus monitor to within a clock and must lie 16
clocks or more from a publish to be judged.
Offsets 0x01 to 0x05 of a channel other than the one latched must
complete with error and read zero. The latch follows every read the
report unit receives, also those the host port fetches beyond the last
word of a burst. The host port fetches two words beyond it, so a burst
of offsets 0x00 to 0x05 also reads 0x06 and 0x07, and a burst that ends
at 0x06 would latch the next channel. Section 5.9 of the Interface
document gives one word and 0x07.

Reads for ``report_publish_race`` are placed with ``read_burst_core F
PS A N``, whose last address nibble lands PS after the core edge that
starts frame ``F``, found from the time base on a falling core edge. A
nibble 44 ns before that edge reaches the report unit in the clock it
starts. ``read_burst_at F PS A N`` places a burst against the
receiver's frame start in the same way as ``write_at``.

6.3 Model
---------

The checker makes the model's records channel by channel from the
applies and reloads of the link check, and its snapshots from the
``REPORT_CTRL`` writes and engine reset levels of the log. It adds the
following to the model.

=============================================  ==================================================
Point                                          Checker
=============================================  ==================================================
publish clock                                  the model publishes in ``128 (B + 1) + 7``, so a
                                               latch there would take the old snapshot, and the
                                               checker takes ``128 (B + 1) + 6`` from section 18.6
records before an engine reset                 blocks of the two groups before the first lost
                                               frame were pushed before the reset and count, so
                                               each loss window is cut where the engine stopped
                                               pushing (section 18.3)
one reload group per channel                   the model's scenario helper takes one reset list
                                               for all channels
``REPORT_CTRL``, ``REPORT_ERRORS``, latch and  written in the checker, ``REPORT_ERRORS`` zero
error status
``REPORT_STATUS[31]`` and ``REPORT_DROPPED``   from the hold at each close
``IRQ_STATUS[4]``                              set at every publish after the last write of 1
=============================================  ==================================================

An engine reset taken in the quarter that pushes a channel's block
record leaves the record undecided, and the checker fails the model
rather than guess.

6.4 Targets
-----------

Each case names in ``check.json`` what it was built to show, and the
checker fails it when the run does not show it, so that a case that
drifts off its purpose does not pass quietly. Every case must read all
24 channels in its last stretch. The keys are listed below.

======================  ==========================================================================
Key                     Fails unless
======================  ==========================================================================
``snapshots``           at least this many snapshots were compared
``irq``                 ``IRQ_STATUS[4]`` was read both set and clear
``retuned``             each channel was read with its retuned flag beside unflagged channels of
                        the same snapshot
``retune_at``           each retune took effect inside a block or where one ends, as given
``port_down``           the flag was read on the port's channels only and later read clear
``engine_reset``        this many snapshots were read with the flag on every channel, and a later
                        one without it
``k``                   snapshots of each ``k`` were compared
``dropped``             ``REPORT_DROPPED`` was read above zero and ``REPORT_STATUS[31]`` set
``race``                a latch was taken in the publish clock and in the clock after it, and
                        ``REPORT_STATUS`` read in the clock before ``128 (B + 1) + 7`` and in it
``reset_values``        a channel was read after the core reset before the first publish
``largest``             the widest sum of the model was read, within its bound
``hold_close``          writes that set and release the hold were received in the clock before a
                        close and in the close clock
======================  ==========================================================================

6.5 Planted faults
------------------

Every comparison of the checker was seen to fail on a copy of a run
whose event log had one word changed. The words changed were a
channel's sum, its retuned flag, ``REPORT_STATUS``, ``REPORT_DROPPED``,
the error status of an unlatched word, ``IRQ_STATUS[4]`` and a latched
sequence number in the race. The target keys ``retune_at``,
``port_down`` and ``race`` were seen to fail on copies of ``check.json``
that asked for something the run did not show, and the latch check on
the planted fault of the latched sequence number below.

The CI cases were run on copies of the RTL with one planted fault each,
built as the run script builds the design. The cases that failed on
each are listed below.

==============================================  ==========================================================
Fault                                           Cases that fail
==============================================  ==========================================================
floor update reversed (largest mean kept)       all eight
latched sequence number taken two clocks after  ``report_publish_race``
the values
hold ignored at the close                       ``report_retune``, ``report_lost_clock``, ``report_hold_sweep``
engine reset flag kept off the next interval's  ``report_engine_reset``
bank
first pending ``k`` kept over a later write     ``report_interval_change``
retuned and port-down flags swapped             ``report_retune``, ``report_lost_clock``,
                                                ``report_engine_reset``, ``report_reset_access``
outputs counted whether valid or not (engine)   ``report_retune``, ``report_lost_clock``,
                                                ``report_engine_reset``, ``report_reset_access``
==============================================  ==========================================================

A change of ``k`` computed from the new ``k`` alone instead of the
larger of the two gives the same intervals, because a pending ``k`` is
taken only at an interval boundary, which is a multiple of the old
``2^k``. That fault cannot be seen at the pins.

6.6 Report unit cases
---------------------

The sequence wrap, the saturation of ``REPORT_DROPPED`` and of both
``REPORT_ERRORS`` fields, a record taken after its interval has closed,
``k`` of 16 and the clock in which a new ``k`` shows take too long or
cannot be caused at the pins, so they run on the report unit alone. The
unit is fed through its ports by ``tests/unit/report/tb_report_case.sv``
from a case file in ``tests/cases/report_unit_*``, written by
``tests/gen_cases.py``, and ``tests/unit/report/check_case.py`` compares
the log of the run with the model. The head of the record FIFO is a
register of the testbench, so a record taken at an edge is replaced in
the next clock.

Clocks are those of the unit's time base, which is 0 in the first clock
after its reset copy releases, one clock after ``rst_early``. The
numbering was confirmed against the first publish, where a
``REPORT_STATUS`` read received in clock 2182 shows sequence 0 and one
received in 2183 shows sequence 1. The case file commands are listed
below.

========================================================  ===========================================================
Command                                                   Action
========================================================  ===========================================================
``at C``                                                  wait for clock ``C``, after which an access is received by
                                                          the unit in ``C + 1`` and a pushed record is at the FIFO
                                                          head from ``C + 1``
``record CH F RETUNED DOWN COUNT SUM``                    one record of channel ``CH`` carried in frame ``F``
``blocks CH F PERIOD NUMBER COUNT SUM LEAD``              ``NUMBER`` records from frame ``F`` every ``PERIOD`` frames,
                                                          each at the head in clock ``8 + 4 CH`` of the frame ``LEAD``
                                                          frames before its carrying frame, a count or sum of -1
                                                          drawn at random, sums up to count x 2^31
``read A``, ``write A D``, ``globals``, ``channel C``     register accesses, one at a time
``engine L``, ``lost N``, ``core_reset N``                engine reset level, ``N`` lost-record strobes two clocks
                                                          apart, core reset of ``N`` clocks
``wait N``, ``seed S``                                    ``N`` clocks, seed of the random counts and sums
========================================================  ===========================================================

The testbench fails a run when an access is not answered within ten
clocks of its strobe, when a record stays at the head for more than
eight clocks, or when a command comes after its clock. The checker adds
the rules below to those of section 6.2.

===========================================  ================================================================
Point                                        Rule
===========================================  ================================================================
record taken                                 in the clock in which ``record_take`` is high, its frame resolved
                                             within 2^15 frames of that clock
late or too far ahead                        taken outside the span in which its interval's bank is open, from
                                             the publish (or held close) of the interval two before, clock
                                             ``128 (B + 1) + 6``, to its own close, clock ``128 (B + 1)``, or
                                             from the release for intervals 0 and 1
``REPORT_ERRORS``                            late or distant records in [15:0] and lost-record strobes in
                                             [31:16], each saturating at 65,535, and a read may lag either
                                             count by up to 16 clocks
``REPORT_DROPPED``, ``REPORT_STATUS[31]``    from the close, a read may lag by up to 7 clocks
``publish``                                  one strobe within 8 clocks after every close that publishes and
                                             none after a held close
===========================================  ================================================================

The specification gives no clock for the steps of the counters or for
the ``publish`` strobe, so those points are bounds of the checker and
not of the specification. A case is judged on its log as a whole, a core
reset starting a new model run, and each of its targets must be met in
one of those runs. The cases are listed below.

==========================  ====  ================================================================  ================================================
Case                        Run   Drives                                                            Checks
==========================  ====  ================================================================  ================================================
``report_unit_errors``      CI    records of channel 23 placed from 3 clocks before to 2 after the  a take in the clock before a close counted and
                                  close of intervals 3 to 8, a record of interval 0 in frame 150,   one in the close clock late, records one
                                  one 30,000 frames ahead, records one and two intervals ahead and  interval ahead taken and two ahead dropped,
                                  one ahead in the first frame of an interval, then after a core    one ahead in a first frame dropped, both
                                  reset 65,534 late records, 1 and 24 more, and 65,534, 1 and 2     fields read at 65,534, 65,535 and 65,535 after
                                  lost strobes                                                      more, reset values after the second core reset
``report_unit_hold_close``  CI    hold set and released by writes received in the clock before a    every read and publish as the model gives them
                                  close, in the close clock and one clock after
``report_unit_k_edge``      CI    ``k`` from 4 to 5 and back five times, ``REPORT_STATUS`` read     ``k`` in force from the first clock of the frame
                                  in the clock before the change and in each of its first four      that takes it
                                  clocks
``report_unit_k16``         full  ``k`` of 16 over frames 65,536 to 131,071, every block of         a snapshot of ``k`` 16, the 2^18 count and 2^49
                                  channel 7 at 16 x 2^31, classes B and C, zero sums and            sum read, every channel, ``k`` of 4 again from
                                  incomplete blocks on other channels                               frame 131,072
``report_unit_wrap``        full  65,537 publishes of ``k`` of 4                                    ``REPORT_STATUS`` and a latched
                                                                                                    ``REPORT_SEQUENCE`` reading 65,534, 65,535, 1
                                                                                                    and 2, with the snapshots' values
``report_unit_dropped``     full  hold from the first publish over 65,537 closes, then released,    ``REPORT_DROPPED`` at 65,534, 65,535 and 65,535
                                  then a core reset                                                 after more, the first snapshot kept, sequence 2
                                                                                                    after the release, 0 after the reset
==========================  ====  ================================================================  ================================================

The run lengths follow from the interval. A publish of ``k`` of 4 comes
every 2,048 clocks, so the wrap needs 65,536 x 2,048 = 134.2 M clocks
and the saturation of ``REPORT_DROPPED`` as many. ``k`` of 16 takes
effect at frame 65,536 and closes in frame 131,073, 16.8 M clocks. The
testbench runs about 1 M clocks/s, which gives 130 to 170 s for each of
the first two and 20 to 30 s for the third, two at a time, so the three
run in the full-length run (``make -C tests/unit/report full``, called by
``tests/run_tb.sh --full``). The CI cases take about 6 s after a 14 s
build. A top-level run covers about 33 frames/s and its checker holds
every link word, so ``k`` of 16 alone would take over an hour there.

Two cases are listed misses in ``tests/unit/report/known_misses.txt``.
In ``report_unit_hold_close`` the unit takes a hold or a release received
in the close clock at that close, which the model and section 6.2 apply
from the next close. In ``report_unit_k_edge`` ``REPORT_STATUS[28:24]``
shows a new ``k`` from the fourth clock of the frame that takes it,
where the model shows it from the first.

Every comparison of the unit cases was seen to fail on a planted entry
(``make -C tests/unit/report bad`` and ``bad-full``, which change one
logged word of a passing run) and on a copy of the report unit with one
planted fault, listed below with the case that failed.

======================================================  ========================
Fault in a copy of ``rtl/report_unit.v``                Case that fails
======================================================  ========================
records of the closing interval accepted after the      ``report_unit_errors``
close
no record ever distant                                  ``report_unit_errors``
late count without saturation                           ``report_unit_errors``
lost count without saturation                           ``report_unit_errors``
bit 49 of the sum not read                              ``report_unit_k16``
bit 18 of the count not read                            ``report_unit_k16``
sequence number stepping from 65,535 to 0               ``report_unit_wrap``
``REPORT_DROPPED`` without saturation                   ``report_unit_dropped``
======================================================  ========================

A copy in which the hold taken at a close is the hold bit of the clock
before it passes ``report_unit_hold_close``, so that case follows the
rule and not the run it was written against. Each target key was seen
to fail on a copy of ``check.json`` that asked for what the run did not
show, and ``late_boundary`` also on the planted take.
