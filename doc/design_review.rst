.. ---------------------------------------------------------------
.. design_review.rst    Review findings, fixes and covering tests
.. ---------------------------------------------------------------

==========================================
butwal-chan Design Review
==========================================

1. Findings
===========

The plan was reviewed against the requirements before design work, by
working concrete cases through its rates, buffers, crossings, resources
and pins. Every finding of the plan reviews was shown with a failing
case and fixed in the plan, and no requirement was eased. Rows R1 to R8
come from the first review and rows S1 to S3 from a second review of the
fixed plan.
Rows D1 to D6 are faults found after the plan review, while the units
were built and tested. Rows C1 to C9 come from a review of the changes
the units made to the plan. Rows E1 to E22 are faults found after that
review in the RTL, the simulation models, the documents and the flow.
Rows L1 to L6 come from a review of the release 1.0 corrections and the
later change (the power and ingress report), made in the same way before
either was built. Sections named in the table are those of the Specification. A case
marked (planned) has not been written yet.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 32 20

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - A port restart moved the latency. The elastic-buffer fill could
       come up one core clock (8 ns) different, and CLKDIVF could restart
       on either DCO edge (4 ns, flipping the tuner's decimate-by-2
       phase), so a lost-clock return or port reset shifted every channel
       of the port by up to 12 ns.
     - high
     - At every port start the core measures the SCLK phase, fixes the
       pairing with ALIGNWD, picks the synchronizer edge away from the
       aperture and starts reading at a fixed time-base count. The
       decision survives port resets. The ADC clocks must be
       frequency-locked to the reference with a fixed phase (board
       requirement). Sections 7.3 and 11.5.
     - ADC port testbench (``tests/unit/adc_port``): eight ports at DCO
       phases across the core period, including sample points, restarted
       repeatedly with the same pin-to-time-base constant, and a second
       run in which both dividers start on the other edge; tb_top case
       ``port_restart``
   * - R2
     - The lost-clock monitor saw only whether the clock ran. A 40 ns
       dropout left the fill off by one for good, a runt pulse shifted
       the pairing, and a clock returning at 240 MHz was accepted while
       the buffer slipped, all with words flagged valid.
     - high
     - The monitor counts SCLK edges per window (nominal plus or minus
       one), compares the fill with its start value every frame and
       treats any stop, wrong count, slip or fill change as a lost clock
       with a full restart. It is blanked during the port's own start-up.
       Section 11.6.
     - ADC port testbench: 40 ns dropout, runt pulse, stopped clock and
       slow drift each declared lost, a 240 MHz clock never accepted, and
       every port back with its original constant while the others run
       on; tb_top case ``lost_clock``
   * - R3
     - A register handshake could return data from a domain in reset.
       The engine reset cleared the holding register after the core had
       taken the acknowledge, and after a short reset a stale acknowledge
       answered the next request with old data and good status.
     - high
     - Every handshake carries a toggle tag that the acknowledge echoes.
       The holding register and acknowledge flop sit outside the datapath
       reset. A reset waits for an open transfer to close, and requests
       are refused until the domain reports its release. Section 12.
     - Hand-off model and its seeded copies (``make model``); host
       testbench (``tests/unit/host``): accesses during each domain reset
       and in the first clock after it; tb_top cases ``reset_domains``,
       ``protocol_p1``, ``protocol_p2`` and ``protocol_p5``
   * - R4
     - One context RAM served both engine pipelines. The mixer used both
       ports every clock, so the AGC and partial-sum traffic had no port,
       and a retune written by the mixer could be overwritten by a stale
       AGC write-back in the same frame.
     - high
     - Mixer context and MAC context are separate stores, each with one
       writer. A retune is written by each pipeline in its own slot time
       at the same frame boundary. Section 3.3.
     - Pipeline model and its seeded copies (``make model``); engine
       testbench (``tests/unit/engine``); tb_top cases
       ``retune_offsets`` and ``protocol_p10``
   * - R5
     - Six multipliers per tuner could not hold a mask over plus and
       minus 6.25 MHz. A 31-tap half-band reached 57 dB, a fifth-order
       CIC folded the image 25 MHz away at 59.5 dB, and droop tilted a
       channel at the tuner edge by 1.8 dB.
     - high
     - Eight multipliers per tuner: 47-tap half-band on three, 7-tap
       droop compensator on one, sixth-order CIC. Mask of 0.2 dB ripple
       and 70 dB alias rejection. Sections 3.1 and 10.
     - Model test ``test_masks``; tuner testbench
       (``tests/unit/tuner``) against the bit-exact model; tb_top case
       ``full_mixed`` with channels at both tuner edges
   * - R6
     - A filter of 9 D taps reached only 34 dB for channels 0.82 of the
       output rate wide.
     - high
     - Eight pairs per MAC clock and 16 D taps, 22 multipliers and 16
       delay-line RAMs per engine, with every four-clock window used.
       Mask of 0.1 dB ripple and 60 dB from 0.59 of the output rate.
       Sections 3.2 and 10.
     - Model test ``test_masks``; engine testbench case ``all_a``;
       tb_top case ``full_class_a``, which books every MAC clock
   * - R7
     - The AGC raised the gain on the zeros fed while a port was down, so
       after the clock returned its channels were saturated and flagged
       valid for tens of microseconds.
     - medium
     - Gain code and power estimate are frozen while the input is flagged
       port-down, in the RTL and in the model.
     - Model test ``test_agc_frozen_while_port_down``; tb_top case
       ``lost_clock``: frames after the return compared with the model
   * - R8
     - QSPI reads at 15.625 MHz failed at some SCK phases. A nibble
       launched after the synchronized falling edge reached the pin about
       30 ns after it, against a 32 ns half period.
     - medium
     - Each read nibble is launched after the detected rising edge on
       which the host has just sampled, which gives it a full period.
       Section 15.4.
     - Host testbench: reads with the SCK phase swept against the core
       clock under pin timing checks; tb_top case ``qspi_phase``
   * - S1
     - The phase measurement could not tell the two SCLK positions apart
       near a core clock edge. With 0.2 ns of drift the saved half-period
       decision could pick the other candidate and move the latency by
       4 ns.
     - high
     - Adopted. The SCLK counter is also sampled by two GPLL phase
       clocks between the core edges, so the two candidates always read
       differently. The chosen position is saved and every restart takes
       the nearest candidate. Implemented in the ADC capture unit with
       six sample points (row D4). Sections 11.1, 11.4 and 11.5.
     - ADC port testbench: ports at and near sample points, steps of
       0.3 ns across a core edge, and runs without the saved sector and
       with a 4 ns step, which must fail (``make break``); tb_top case
       ``port_restart``: phase sweep and drift steps of 0.2 ns around a
       core edge
   * - S2
     - One missed DCO pulse shifted a port by one sample, and the monitor
       did not see it (edge count within one, fill unchanged).
     - high
     - Adopted. The start-up phase measurement keeps running, and a
       half-period change of phase is a lost clock, after which the port
       restarts and realigns. Section 11.6.
     - ADC port testbench: missed DCO pulse declared lost within 200 ns;
       tb_top case ``lost_clock``: single missed DCO pulse
   * - S3
     - The link had no forwarded clock and no stated way for the receiver
       to recover one.
     - medium
     - Adopted as an interface rule. The demodulator runs from the same
       synthesizer (board requirement), finds each lane's sampling phase
       and word boundary from the training pattern and the sync words
       every 256 ns, and after a restart of its own can request training
       through ``LINK_CTRL.TRAIN``. Section 6.2.
     - tb_top: link receiver restart with a training request (planned,
       no case yet)

   * - D1
     - The left side has two edge-clock dividers. ADC A in bank 7 and the
       link in bank 6 both defaulted to edge clock 0, so the packer
       stopped with "failed to route bank 6 ECLK0 to
       X0/Y46/CLKDIV0.CLKI".
     - high
     - The link edge clock passes an ECLKBRIDGECS, which puts the link on
       edge clock 1 and its own divider. Section 11.2.
     - ``python3 flow/pin_plan.py test``, which packs the clock
       primitives on the planned balls; ``make pack`` in CI
   * - D2
     - The QSPI status byte was driven one SCK cycle early, right after
       the last command nibble, and overlapped the host's own drive by
       about 7 ns at 15.625 MHz.
     - medium
     - One turnaround cycle before the status byte (section 4.1 of the
       Interface document). Section 9.
     - Host testbench status reads under pin timing checks; tb_top case
       ``qspi_phase``
   * - D3
     - SDRAM capture. Read data was captured one clock late, the last
       sample of an odd count was never written, read-back waited out
       the 100 us power-up delay after every capture reset, and a
       precharge could cut tRAS short.
     - high
     - All four fixed in the capture unit. The read capture edge was
       moved, an odd last sample is written as a masked half burst, only
       power-up waits 100 us, and a precharge waits for tRAS.
       Section 5.6 of the Interface document.
     - Capture testbench (``tests/unit/capture``) with the SDRAM model's
       timing checks, which found all four; tb_top case ``capture``
   * - D4
     - Four sample points per core period put the two SCLK candidates two
       quarters apart. After drift across a quarter boundary, the
       reading is one quarter from the saved one and so is the other
       candidate, and the nearest-candidate rule ties, which can move the
       latency by 4 ns.
     - high
     - Six sample points from both edges of the core clock and of two
       phase clocks. The candidates always read 3 sectors apart.
       Section 11.4.
     - ADC port testbench: ports at and near sample points and steps of
       0.3 ns across a core edge, each start with the same constant;
       tb_top case ``port_restart``
   * - D5
     - The plan's literal retune rule, with the MAC part written at the
       frame boundary, lets the output built from the last old samples
       use the new gain and class. Found by the pipeline model.
     - high
     - The MAC part is written at the write-back of the first window
       after the boundary that completes an output, with the partial sum
       marked empty, and the outputs this leaves out are sent not valid.
       Section 7.3.
     - Pipeline model and its seeded copy with the MAC part at the
       boundary, which must fail (``make model``); tb_top case
       ``protocol_p10``
   * - D6
     - nextpnr does not time the path inside a registered MULT18X18D
       from its input registers to its output register, so that path has
       no timing report.
     - medium
     - None in the flow. The multiplier's data-sheet figure is taken as
       the bound and is assumed to meet the core clock. Section 3.1.
     - none, assumed figure
   * - C1
     - The six sample points assume that the phase clocks and the core
       clock arrive together. The core clock also passes the edge clock
       bridge, ECLKSYNCB and CLKDIVF, so the points move by that extra
       delay d. At d = 1.2 ns two sectors are 0.13 ns wide and a drift of
       0.25 ns is taken on the wrong DCO edge, a 4 ns latency step. At
       d = 1.6 ns the points are out of order and start-up never
       completes.
     - high
     - Fixed. nextpnr gives no delay for the edge-clock cells, so d
       cannot be bounded from the routed design (section 17.3 of the
       Specification). After every GPLL lock and before the core reset
       is released, the sequencer calibrates CLKOS and CLKOS3 against
       the core clock with the GPLL dynamic phase shift in 167 ps steps
       (section 11.1). The residual is -83 to +167 ps and no sector is
       narrower than 1.17 ns (section 11.4). A search past its bound
       returns the phase clocks to where it started and sets
       ``STATUS[6]``.
     - tests/unit/adc_port at core delays of 0, 0.6, 1.2 and 1.8 ns
       (``make delays``), without calibration (``make uncalibrated``:
       1.2 ns loses the constant, 1.8 ns releases the core with
       ``STATUS[7]`` set and leaves ports down, row L4), and
       ``+break_calibration`` in ``make break``
   * - C2
     - After a runt pulse the SCLK edge sits 3 sectors from home, so a
       return check against the home sector could never pass.
     - high
     - Already handled. Qualification takes a fresh home sector when it
       starts, and start-up then restores the pairing with ALIGNWD.
     - tests/unit/adc_port runt and missed-pulse ports
   * - C3
     - Two missing or two extra DCO pulses keep the window count in
       127 to 129, stop only one core clock and leave the sector alone.
       Only the once-per-frame fill check caught them, up to 1.024 us
       later, and the words in between were flagged valid two samples
       off.
     - low
     - Fixed. The monitor compares the fill with its start value in every
       core clock and takes the port down on two readings in a row, so
       ``port_up`` falls within 11 core clocks (88 ns) of the first bad
       DCO edge. At most 10 pairs are flagged valid after that edge, all
       of them captured before it. Section 11.6.
     - tests/unit/adc_port ports 3 and 6 (one missing pulse, one runt),
       8 and 9 (two missing pulses) and 10 and 11 (two extra pulses), each
       down within 88 ns with at most 10 valid pairs after the edge
   * - C4
     - A retune to a longer class finishes its first output from a
       partial sum, which uses 64 to 192 of its taps.
     - medium
     - Already handled by the validity rule of the datapath arithmetic
       (section 5.4): an output is valid only when its whole window comes
       from the current entry, so such outputs are sent not valid.
     - tests/unit/engine retune cases; tb_top case ``retune_offsets``
   * - C5
     - The host port fetches one word ahead. With read-back aliases that
       advanced the read address, the last fetch of a burst consumed a
       pair that was never returned, with good status.
     - high
     - Fixed. The aliases return the pairs after the read address
       without moving it, and the host advances the address per burst.
     - tests/unit/capture ``read_back``, ``second_capture``
   * - C6
     - The interface said one burst of 128 reads drains the memory. It
       returns 256 of the 16,777,216 words.
     - low
     - Fixed in the interface: 65,536 bursts, about 4.4 s.
     - none, arithmetic
   * - C7
     - A capture reset one clock after a REFRESH or an ACTIVATE restarted
       the SDRAM with a precharge 24 ns later, inside tRFC or tRAS.
     - medium
     - Fixed. The restart idles 12 clocks before its precharge.
     - tests/unit/capture ``reset_mid_capture``, ``capture_after_reset``
   * - C8
     - Read data was captured by a fabric register five clocks after the
       READ command, which left about 2.7 ns for board traces and the
       pad-to-register route, a path nextpnr does not time.
     - medium
     - Fixed. Each DQ bit passes the DELAYG into an IFS1P3BX, which
       nextpnr packs into the I/O cell with the delay (shown on a small
       design), so the pad-to-fabric route has left the setup path. Run
       012 places every DQ input register in the I/O logic of its pin,
       0.10 ns from the pad; the buffer delay stays assumed in the SDRAM
       Interface Budget.
     - tests/unit/capture at ``DQ_DELAY`` 0 and 7; run 012
   * - C9
     - The host timing gave no CS_N setup or hold, so a CS_N edge within
       one core clock of an SCK edge could be taken in either order.
     - low
     - Fixed in the interface: CS_N setup, hold and high time of at
       least 24, 24 and 64 ns.
     - tests/unit/host QSPI sweep

   * - E1
     - The interface bounded the hold of an engine reset by an unanswered
       commit offer at 32 core clocks without saying from when. The 6-bit
       wait counted from the offer, so an offer open for more than 32
       clocks at the ``RESET`` write had to wrap, and an engine answering
       later than 32 clocks could stretch the hold to 63.
     - low
     - Fixed in ``host_regs``. The wait runs only while the reset is held
       and an offer is open, from 1 in the clock after the write or in
       the first clock of a later offer, and withdraws the offer at
       exactly 32 core clocks. Section 5.8 of the Interface document.
     - tests/unit/host engine reset written while the engine does not
       answer, moved over 72 clocks in steps of 9: every offer open
       exactly 32 clocks, then one commit applied and one reset
   * - E2
     - A tuner-bus entry with a wrong tag flushed the bus reader of the
       engines, but the errors were counted nowhere, so the host could
       not see them.
     - low
     - Fixed. Each error toggles a flop on the engine clock, which is
       synchronized into the core domain and counted in ``TAG_ERRORS``
       (0x05F1), 16 bits and saturating. The count clears only on a core
       reset and can be read in an engine reset. Section 5.4 of the
       Interface document.
     - tests/unit/engine case ``tags``: two wrong indices, the count
       loaded to 65,534 and two more, read as 1, 2, 65,534 and 65,535
       and then held; the other engine cases require no error;
       tests/unit/host ``TAG_ERRORS`` reads
   * - E3
     - Several status registers had no reset value, so ``PORT_STATUS``
       and ``PORT_PHASE`` read unknown before the first port start. In
       the four-state run, reads of both at 9.6 us drove ``xxxx`` on
       ``qspi_io`` (run 005).
     - medium
     - Fixed. Every status and control register has a reset value. The
       start-up results and held controls of each ADC port are cleared
       by a core reset only, and the channel shadows start at zero from
       configuration.
     - tests/unit/adc_port under Icarus (``+reset_only``): ``PORT_STATUS``
       0, ``PORT_PHASE[31:4]`` 0 and no unknown bit from the core reset
       release on; tests/unit/host register blocks read before any
       write; four-state run (``fourstate``), whose case reads only
       ``ID``, after both ports have started
   * - E4
     - The DELAYG model applied one fixed transport delay in every mode
       and ignored ``DEL_VALUE``. The capture testbench added the
       ``DQ_DELAY`` steps to its own input path, so the unit's own
       setting was never simulated.
     - medium
     - Fixed. The model delays by ``DEL_VALUE`` steps of 25 ps in
       ``USER_DEFINED`` mode and adds nothing in the other modes, and
       the capture testbench no longer adds the steps.
     - tests/unit/adc_port ``tb_ecp5_models``: 0, 1, 16 and 127 steps
       give 0, 25, 400 and 3175 ps, ``ECLK_CENTERED`` none;
       tests/unit/capture at ``DQ_DELAY`` 7, every DQ edge 175 ps late
   * - E5
     - The link unit testbench carried its own ODDRX2F model, whose
       first-bit timing differed from that of the model in ``sim/ecp5``
       used by the top-level testbench.
     - low
     - Fixed. Every testbench uses ``sim/ecp5/ODDRX2F.v``, and the link
       unit's copy is removed.
     - tests/unit/link: first bit at the pins 28.0 ns after the core edge
       that presents the word
   * - E6
     - The zero words after a link reset were not derived. The test plan
       took them as 71 (64 held clocks and ``FRAMER_DELAY``) and the
       checker allowed one word either way, while the link sends 70.
     - low
     - Fixed in section 3.7 of the Interface document, which derives
       64 + ``FRAMER_DELAY`` - 1 = 70, because ``link_word`` is a
       register and the zeros start a clock after the reset rises.
     - tests/unit/link: zero words on ``link_word`` and at the pins after
       each link reset alone, held clocks + ``FRAMER_DELAY`` - 1; the
       top-level checker still allows 70 to 72
   * - E7
     - A commit looked up in the first clock after an engine release was
       reported accepted and then dropped. Its error bit came from the
       conflict check of one clock and its copy mask from the next, and
       the reload can mark the channel pending in between. Found by
       ``engine_release_commit``.
     - high
     - Fixed. ``host_regs`` takes the copy mask from the same clock as
       the conflict check. Such a commit is offered after the channel's
       reload has been acknowledged and applies at a later group than
       the reload (section 5.8 of the Interface document). The checker
       had taken the reload's count step for the commit and now orders
       the two that way.
     - tb_top case ``engine_release_commit``: commits looked up in the
       last clock of an engine reset and the first two after it, at three
       resets; checker self-test runs with the commit applied after the
       reload, ahead of it and never
   * - E8
     - A loss of PLL lock during a host read left ``qspi_io`` driven
       while the core clock was stopped.
     - medium
     - Fixed. The output enable is gated at the top level by
       ``rst_core``, which is set asynchronously on a loss of lock, so
       the host lines are released while the core clock is stopped.
     - tb_top case ``core_reset_host``, with the assertion that
       ``qspi_io`` is not driven in a core reset checked also while the
       core clock is stopped
   * - E9
     - The EHXPLLL simulation model rounded its edge times with ``$rtoi``,
       which returns a 32-bit integer, so every PLL clock stopped at
       2^31 ps and no run could pass 2.147 ms. Found by the full-length
       ``port_restart``, in which the port no longer started there and
       the receiver lost lock (run 005).
     - medium
     - Fixed. The model assigns the real edge time to a 64-bit integer,
       which rounds it.
     - the model alone, in a check that is not kept: 267,438 CLKOP edges
       before 2^31 ps and none in the 52.5 us after it, 6,565 there with
       the fix (run 005); no run past 2.147 ms is recorded with the
       fixed model
   * - E10
     - The routed crossing analysis of runs 003 and 004 listed the
       multiplier-fed adder trees of the tuners and engines (14 rows on
       seed 3 of run 004, among them ``mac_array.level1_i`` and
       ``halfband.sum_0``) as
       crossings between the core and engine clocks with no mechanism,
       although the design has no such path.
     - medium
     - Fixed in the analysis. nextpnr-ecp5 0.11 moves the second clock
       of a DSP block that holds two clocks to CLK1, while its timer and
       the analysis took every multiplier register as clocked from CLK0.
       The moved multipliers' own paths therefore showed as crossings and
       went untimed, although in the bitstream each multiplier runs on
       its own clock. The analysis now takes the clock that
       ``REG_*_CLK`` names after the move, a check after routing fails a
       block that holds two clocks, and the floorplan rows or
       ``flow/dsp_rules.py`` keep tuner and engine multipliers in
       separate blocks. The rerun of run 004 seed 3 gives 69 rows, all
       with a mechanism and within their bounds. Section 17 of the
       Specification.
     - ``flow/check_crossings.py --selftest`` (six cases on the designs
       in ``tests/cases/crossing``), in CI; ``--bitstream`` after every
       full route, 0 of 136 multipliers off their netlist clock and no
       clock line move in runs 006 to 010
   * - E11
     - The capture FIFO's fill was the difference of its 9-bit pointers
       taken 10 bits wide, so it read 512 too high once the write pointer
       had wrapped and the read pointer had not. A fill of one word then
       looked like more than two, and the writer could take a word not
       yet written; the overflow check could not fire after a wrap.
     - medium
     - Fixed. The fill is taken modulo the 512 entries, which it never
       reaches. Found while shortening the routed paths of run 007.
     - tests/unit/capture and the top-level ``capture`` case; the pair-wise
       draining of the writer had kept the fault from showing in them
   * - E12
     - The SDRAM command, address, bank, CKE, CS_N, DQM and write-data
       outputs leave fabric registers, which the routed design of run 008
       joins to their pads through 0.8 to 4.6 ns of routing. The SDRAM
       budget had taken them as I/O output registers, and with that
       routing the command setup at the SDRAM goes negative.
     - high
     - Fixed. Every command, address, bank, CKE, CS_N, DQM and
       write-data output leaves an OFS1P3BX (OFS1P3DX for CKE) of its I/O
       cell, and each DQ pin's output enable leaves its own tristate
       register, which packs only with a BB instance. READ_LATENCY is 6.
       The two lost words of the first attempt came from a read-back
       access that met a due refresh with its row open. It answered after
       33 core clocks, one more than the host port's time-out (release
       1.0 answered in exactly 32, and in 43 with a row change). A
       pending read now goes before a due refresh, and the refresh
       period is 941 clocks so the interval stays under 976. The routed
       register-to-pad delay of every output is the 0.10 ns in-cell
       connection. Specification, section 15.3.
     - tests/unit/capture ``read_meets_refresh`` (fails on the release
       controller with 33 and 44 clocks); full-length ``capture``, 2,848
       words read back equal
   * - E13
     - The capture reported done (``CAP_STATUS`` stopped or full,
       ``IRQ_STATUS[2]``) at the stop while up to 2,044 words were still
       in its write FIFO, so a read-back in the first access after done
       returned old memory. A read served while the FIFO drained was
       followed by a write burst 10 clocks after its READ, whose data met
       the last read words on DQ and corrupted a stored word in
       simulation. Only host timing had kept the two apart.
     - high
     - Fixed. Done is set once the FIFO is empty (or the memory full) and
       the last burst has left the pad stage, at most 2,200 clocks after
       the end of the capture (2,142 measured), and a trigger before done
       is ignored. The controller issues a WRITE no earlier than 12 clocks
       after a READ. Sections 8.6 and 8.7.
     - top-level ``capture_drain`` and ``capture_turnaround``, both failing
       on the release 1.1 controller with stale words and DQ overlaps;
       tests/unit/capture ``done_after_drain``, ``done_after_overflow``,
       ``done_after_full``, ``read_in_drain`` and ``trigger_in_drain``;
       full-length ``capture_full``
   * - E14
     - An engine status read that the engine did not answer was never
       closed. The read ended at the 32-clock bus time-out but stayed open
       in the context manager, every later ``CHAN_STATUS`` and
       ``CHAN_POWER`` read completed with error, and a ``RESET`` write of
       the engine bit was held until the answer came or a core reset.
     - medium
     - Fixed. The context manager answers a status read with error 24
       clocks after it, inside the bus time-out, keeps it open on the
       crossing until the engine's late acknowledge and drops that
       acknowledge. The engine reset no longer waits for a status read.
       Interface, sections 5.7 and 5.8, and section 12.
     - top-level ``status_no_answer`` (fails on the release 1.1 RTL, whose
       engine reset is never taken), ``engine_reset_join`` and
       ``late_answers``; tests/unit/host and tests/unit/engine ``late``;
       hand-off model with the seeded copy ``handoff_timeout_closes_read``
   * - E15
     - A 36-bit DP16KD read may return its halves swapped in the device.
       yosys reads bits 17 to 0 of the 36-bit mode on DOA, while the
       nextpnr packer converts PDPW16KD with bits 17 to 0 on DOB, and
       nextpnr 0.11 writes both as the same EBR mode with no field for
       the order. With the DP16KD model on the nextpnr rule the netlist
       carries no valid channel word.
     - high
     - Open. The design keeps the yosys rule, which is also the rule of
       every memory yosys infers into that mode. Two 18-bit blocks per
       wrapper would make it rule-independent but raise each engine from
       17 to 33 block RAMs, 194 % of the release 1.0 engine, and push
       engines 0 and 1 out of their floorplan regions (Primitive Models,
       section 4.1).
     - netlist run of ``full_class_a`` on both rules (``make tb-full``),
       the nextpnr rule a listed miss
   * - E16
     - The ODDRX2F model sent the first bit 16 ns after the presenting
       core edge, a figure no source gives. The Lattice simulation
       library sends it 28 ns after with the gearing reset released from
       a core register. Checked against the figures stated for the 16 ns
       model, runs on the library timing fail the absolute latency of
       every output in ``latency``, ``latency_phases`` and
       ``drift_window`` (channel 3 class A at 3109.3 ns against 3096 to
       3100 ns) and the link reset check in ``latency``.
     - medium
     - Fixed. The model follows the library pipeline and matches its
       logic at every one of 20,590 bits. Section 7.1 states 28 ns and
       totals of 3084-3088, 2828-2832 and 2316-2320 + 8c ns, and the
       checker's limits and pin-to-time-base lead (80 ns) and two case
       placements are derived from it (Primitive Models, section 3).
     - top-level ``latency``, ``latency_phases``, ``drift_window`` and
       ``engine_reset_edges``; tests/unit/link (first bit 28.0 ns);
       tests/unit/adc_port ``tb_ecp5_models`` (24 ns with the reset
       released while the edge clock is stopped)
   * - E17
     - Seed 2 of release 1.1 did not finish routing, and seed 1 took
       2,233 s of routing against 1,002 s for seed 3. The engine reset is
       one register beside the PLL driving 1,641 pins in all four
       engines, router1 searches every arc of a net from its source, and
       on seed 2 a LUT RAM write enable of engine 1 and the reset
       contended for the LSR lines of the same tiles, so 88.9 % of the
       router's search went to that one net.
     - medium
     - Open. The retimed design of release 1.2 routes seed 2 in 40
       minutes on every trial, but the structure is unchanged. A copy of
       the last reset stage per engine routed all four seeds of the
       release 1.1 design in 900 to 1,740 s and is not adopted, because
       it moved the placement enough to miss the core clock on every
       seed, and the packer's constant-0 net has the same structure.
     - ``flow/congestion.py --router-log`` on a ``--debug-router`` run;
       every ``make release`` (runs 012 and 013)
   * - E18
     - The full-size trials of release 1.2 missed on four paths that the
       units alone did not show: the report unit's answer multiplexer
       and the engine's counted-output decision (seed 1 of run 012),
       the X1 window decode into the MAC array's coefficient lookup and
       bank addresses, which lie by the multipliers (9.4 ns of routing),
       the falling-edge retiming register of phase point 5 through its
       Gray decode (a half-period path), and the port reset copy into the
       measurement sum's clear (4.3 ns of routing).
     - medium
     - Fixed. The report answer is selected one clock after its decode,
       the engine reads its flags at X17, the window part, active flag
       and per-class window index are registered at X1, point 5 is
       decoded after a rising-edge register, each ADC port keeps a copy
       of the unsure flag, and the measurement sum has no reset term.
       Section 18.6 and run 013.
     - ``make release`` (run 013); ``make ooc``; tests/unit/report,
       tests/unit/engine and tests/unit/adc_port; the top-level cases
   * - E19
     - A hold or a release that the report unit received in the clock of
       a close was taken at that close, where section 5.9 of the
       Interface document applies it from the next close, and
       ``REPORT_STATUS[28:24]`` showed a new ``k`` from clock 128 F + 3
       where the model showed it from 128 F.
     - low
     - Fixed. The close takes the hold bit of the clock before, and the
       interface and the model state the 128 F + 3 clock.
     - top-level ``report_hold_close``; tests/unit/report
       ``report_unit_hold_close`` and ``report_unit_k_edge``
   * - E20
     - A stop performed in the clock in which a capture starts was lost,
       so the capture ran until the memory was full (CAP_CTRL 0x141,
       trigger in frame F, stop taken at clock 128 (F + 1)). A CAP_CTRL
       write taken in that clock lost its arm bit to the start, while the
       start took the old tuners, so the next trigger was ignored.
     - high
     - Fixed. The start waits for no stop in its clock, so such a stop
       cancels the trigger, and a CAP_CTRL write in that clock applies
       wholly to the next capture (section 5.6 of the Interface document).
     - top-level ``capture_start_clock``; tests/unit/capture
       ``stop_at_start``, ``ctrl_write_at_start`` and ``trigger_at_start``
   * - E21
     - The release summary could not fail a seed on hold. It looked for
       "Hold time violation for clock", which nextpnr-ecp5 0.11 never
       writes, and the release judged a seed by the summary alone, so a
       nextpnr error, a failed post-route check or a missing bitstream
       was not seen either.
     - medium
     - Fixed. The summary counts the 0.11 hold lines and every ERROR
       line, and requires the exit status 0 of place, route and pack and
       a bitstream. ``make release`` also requires ``make pnr`` to pass.
     - ``flow/summarize_pnr.py --selftest`` in CI, which routes a case
       with one hold violation and must fail it; ``make release``
   * - E22
     - No check tied the clock constraints to the required figures. A
       slower clock written in ``flow/pin_plan.py`` and generated into the
       LPF passed every check, and the release summary judged each clock
       against the constraint in nextpnr's own report.
     - medium
     - Fixed. ``flow/check_clocks.py`` holds every FREQUENCY statement to
       the clock table of section 11.2, and the release summary holds the
       constraints of ``report.json`` to the same figures.
     - ``flow/check_clocks.py --selftest`` in CI; planted fault F6
   * - L1
     - The report state could not fit the engine growth limit. Count,
       sum, running block sum, floor, peak and flags per channel with a
       snapshot come to about 1,900 bits per engine, 80 LUT-RAM cells or
       1,900 flip-flops against a tenth of about 4,000 LUTs, and one
       block RAM could not give the port cycles (10 of 8 per four-clock
       window at full class A load).
     - high
     - Fixed in the plan and built. The engine keeps only a 36-bit block
       sum per slot in nine LUT-RAM cells, a 5-bit count and two flags in
       flip-flops, and pushes one record per block. The report unit in
       the core domain keeps count, sum, floor, peak, flags and the
       snapshot of all 24 channels (section 18).
     - ``flow/check_engine_growth.py`` after every synthesis in CI,
       against the release 1.0 baseline of run 011
   * - L2
     - Outputs could not be put in the interval of the frame that
       carries them. Frame F carries group F - 3, so a copy in the
       engine's own frame put 12 of 64 class A outputs (6 of 32 B, 3 of
       16 C) in the wrong interval, and a retune in the same write-back
       was not ordered against the copy.
     - medium
     - Fixed. Blocks of 16 output slots are aligned to the carrying frame
       number and never straddle an interval. The record is pushed at
       the slot that ends the block, and a retune in that write-back is
       applied after the update and the push (sections 18.2 and 18.3).
     - top-level ``report_steady`` and ``report_retune``; the pipeline
       model with the block store and its seeded faults
       (``pipeline_block_push_after_apply``)
   * - L3
     - A restart after drift came back on the wrong DCO edge. With the
       saved sector 0 and the SCLK edge drifted from 1.2 to 2.7 ns, the
       start-up compared against sector 0, pulsed ALIGNWD, read sector 5
       and accepted it, one ADC sample (4 ns) away, with no status.
     - medium
     - Fixed. The restart compares against a restart reference that
       follows the sector the phase watch accepts, the fill synchronizer
       follows the accepted sector, and a start 2 or more sectors from
       the saved one sets ``PORT_STATUS[6]`` and ``STATUS[7]``
       (sections 11.4 and 11.5). The drift rate the board allows is
       assumed.
     - tests/unit/adc_port drift round; top-level ``drift_window`` and
       ``drift_restart`` with the latency measured
   * - L4
     - A failed calibration had no retry and could leave the core in
       reset. With an insertion delay of 2.0 ns the static phase points
       are out of order, an SCLK edge at 3.5 ns never gives a valid
       reading, and the divider check never decides.
     - medium
     - Fixed. The divider check is bounded, the core starts on the
       static phase with ``STATUS[7]`` set, and ``RESET[0]`` restarts
       the GPLL, the calibration, the divider check and link training
       through the reference-clock sequencer (sections 11.1 and 12).
     - top-level ``pll_restart``; tests/unit/adc_port ``restart``
       (calibration and divider check forced to fail, then recovered)
   * - L5
     - Neither proposed way of centring the SDRAM read data worked. A
       DELAYG only delays the data and lowers the 0.2 ns setup further,
       and a clock from a second GPLL would not carry the core clock's
       insertion delay that the forwarded SDRAM clock and the capture
       share.
     - medium
     - Open. An ECP5 I/O cell has one clock for its input, output and
       tristate registers, so the DQ input registers cannot run on the
       60-degree phase clock while the write data and enable registers
       of the same pins run on the core clock (the packer stops on
       conflicting clocks). Every alternative loses more margin than it
       gains (section 15.3). Read data keeps +0.2 ns of setup and
       +1.0 ns of hold on assumed figures.
     - SDRAM budget with routed pin delays (section 15.3); full-length
       ``capture``
   * - L6
     - A change of interval could not be both aligned and 2^k frames
       long. From k = 4 to 6 in frame 1000 the old boundary is 1008,
       and 1008 mod 64 = 48.
     - low
     - Fixed. The change takes effect at the next frame number that is a
       multiple of ``2^max(old k, new k)`` (section 18.5).
     - model test of the example of section 18.5; top-level
       ``report_interval_change``

2. Coverage status
==================

The top-level cases named above are defined in ``tests/cases`` and run
in CI (``sh tests/run_tb.sh --ci``), and ``fourstate`` runs in CI under
Icarus (``--icarus``). The unit testbenches are under ``tests/unit`` and
run in CI, and so does the crossing check's self-test of row E10. The
models run with ``make model`` outside CI. This table does not record whether they
pass, which is kept in the run records. The case for S3 does not exist
yet.
