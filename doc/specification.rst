.. ---------------------------------------------------------------
.. specification.rst    Rates, budgets, clocks, resets and pins
.. ---------------------------------------------------------------

==========================================
butwal-chan Specification
==========================================

1. Design
=========

The channelizer receives two real 12-bit ADC streams at 250 MS/s, splits
each port's band with three wideband tuners and cuts up to 24 complex
channels out of the six tuner outputs with four time-shared channel
engines. Every channel sample leaves on a 10-lane LVDS link at a fixed
time after its last input arrived. The device is the LFE5U-85F, speed
grade 8, in the CABGA756 package.

Port, frame and register formats are given in the Interface document,
the arithmetic in the Datapath Arithmetic document and the unit ports in
the Unit Interfaces document. The sizes, margins, clocks and pins are
derived here. A figure marked (assumed) is not taken from a data sheet
or a routed design and must be replaced when one is available.

The time units used throughout are listed below.

=====================  ==========  ===========================================
Unit                   Length      Relation
=====================  ==========  ===========================================
core clock             8 ns        125 MHz, time base ``T``
engine clock           10.667 ns   93.75 MHz, 3 engine clocks per 4 core clocks
tuner sample           64 ns       8 core clocks, 6 engine clocks
frame (group)          1.024 us    128 core clocks, 96 engine clocks, 16 tuner samples
=====================  ==========  ===========================================

2. Rates
========

Each stage runs at the rate shown below. The bus and the engines are
exactly booked at 93.75 MS/s, one tuner sample per engine clock.

==============================  ===========  ======================  ==============================
Stage                           Clock        Rate                    Per clock
==============================  ===========  ======================  ==============================
ADC lanes (per port)            DCO 250 MHz  7 lanes x 500 Mb/s      2 bits per lane per DCO period
ADC capture, IDDRX2F            SCLK 125     250 MS/s real           2 samples per SCLK
Tuner mixer and front section   core 125     250 MS/s in, 125 out    2 real in, 1 complex out
CIC, decimation 4               core 125     31.25 MS/s              one output per 4 clocks
Half-band, decimation 2         core 125     15.625 MS/s             one output per 8 clocks
Tuner output                    core 125     15.625 MS/s complex     one output per 8 clocks
Tuner bus (6 tuners)            core/engine  93.75 MS/s              0.75 per core, 1 per engine
Channel engine (6 slots)        engine       6 x 15.625 MS/s         1 input sample per clock
Class A output, D = 4           engine       3.90625 MS/s            4 per frame
Class B output, D = 8           engine       1.953125 MS/s           2 per frame
Class C output, D = 16          engine       0.9765625 MS/s          1 per frame
Link                            core 125     125 M words/s x 40 bit  one word per clock, 5 Gb/s
==============================  ===========  ======================  ==============================

3. Multipliers and MAC clocks
=============================

3.1 Multipliers
---------------

The multipliers of one tuner and one engine are shown below. The
half-band has 12 distinct coefficient pairs (its 47 taps are the centre,
24 odd-offset taps and 22 zeros) and the droop compensator has 4 taps
after folding, so both fit their time-shared multipliers exactly.

============================  =============  ======================================  ===========
Function                      Operands       Work                                    Multipliers
============================  =============  ======================================  ===========
Tuner NCO mixer               12 x 18        2 samples x (cos, sin) per clock        4
Tuner half-band               18 x 18        12 pairs x 2 rails per 8 clocks         3
Tuner droop compensator       18 x 18        4 taps x 2 rails per 8 clocks           1
Engine mixer                  16 x 18        complex product, 1 sample per clock     4
Engine MAC                    18 x 18        8 pre-added pairs x 2 rails per clock   16
Engine gain and power         18 x 18        4 products per output, 1 output per 4   2
============================  =============  ======================================  ===========

A tuner uses 8 multipliers and an engine 22, so the design uses
6 x 8 + 4 x 22 = 136 of the 156 multipliers. The gain stage is half
booked at full class A load. The power and ingress report adds one
multiplier per engine (section 18.1), which makes 23 per engine and 140
in the design.

Every multiplier is a MULT18X18D with input and output registers.
nextpnr does not time the path inside the block from its input registers
to its output register and gives no report for it, so the data-sheet
figure of the multiplier is taken as the bound of that path and is
assumed to meet the core period.

3.2 Filter length and MAC clocks
--------------------------------

A class with decimation ``D`` has ``L = 16 D`` taps, that is ``8 D``
pre-added pairs. At eight pairs per clock an output takes ``D`` MAC
clocks, and one output is due every ``D`` input samples, so every class
costs exactly one MAC clock per input sample. The figures per class are
listed below.

=====  ====  ====  =====  ===================  =================  ===============================
Class  D     Taps  Pairs  Windows per output   Outputs per frame  MAC clocks per slot per frame
=====  ====  ====  =====  ===================  =================  ===============================
A      4     64    32     1                    4                  16
B      8     128   64     2                    2                  16
C      16    256   128    4                    1                  16
=====  ====  ====  =====  ===================  =================  ===============================

3.3 Calendar
------------

The calendar is static, the same in every engine, and 96 engine clocks
long, which is one frame. It has 16 rounds of 6 clocks and 4 quarters of
24 clocks:

- In round ``r`` (clocks ``6r`` to ``6r + 5``) the mixer visits slot
  ``s`` at clock ``6r + s`` and writes the slot's sample of index ``k``
  with ``k mod 16 = r`` into its delay line.
- In quarter ``q`` slot ``s`` owns the MAC window of clocks
  ``24q + 4s`` to ``24q + 4s + 3``. A class A output uses one window,
  class B two and class C four, always starting in the first window
  after its newest sample was written. Partial sums are kept per slot
  between windows.

A slot receives four samples and owns four MAC clocks per quarter, and
its class needs exactly four MAC clocks for four samples. Every window is
therefore used in every quarter whatever the class, six slots of four
clocks fill all 24 MAC clocks of a quarter, and full channel load books
every MAC clock in every class mix. No slot uses another slot's window,
so a wide channel is never starved by narrow ones. The mixer re-enters a
slot every 6 clocks and the MAC pipeline every 24, so a mixer context
read-modify-write must complete within 5 clocks and a MAC context one
within 23. The pipeline stages and the retune write timing are given in
the Channel Hand-off and Context Pipeline Protocols document, section 3.

4. Buffers
==========

4.1 Delay line
--------------

Each channel keeps a ring of 512 samples of 17-bit I and Q, held twice
(once for the newer and once for the older member of each pair) across
the 16 delay-line RAMs of its engine. Sample ``n`` lives in RAM
``n mod 8`` of each copy, so the eight consecutive newer members and the
eight consecutive older members of one MAC clock fall in sixteen
different RAMs. Each 512 x 36 RAM holds 64 words of each of the six
channels (384 words), one sample (34 bits) per word.

The ring must hold the oldest sample of a class C window until its last
window reads it. The first window starts at most 24 clocks after the
newest sample ``s[k]`` is written and the fourth ends 3 x 24 + 4 = 76
clocks after the first starts. Within these 100 clocks the mixer writes
at most 16 more samples of the channel (one per 6 clocks), and one more
may be in its pipeline. The ring must
therefore hold ``s[k - 255]`` to ``s[k + 17]``, that is 273 samples. A
256-sample ring would overwrite the oldest 17 samples while they are
still needed, and 512 leaves 239 samples of margin.

4.2 Tuner bus FIFO
------------------

The six tuner outputs of one index arrive with one strobe every 8 core
clocks. They cross to the engine domain as six entries in consecutive
core clocks and are read at one per engine clock, which is exactly the
average rate. The fill peaks at the 6 entries of one round plus the 3
entries that the Gray-pointer synchronizer hides from the reader, so the
FIFO has 16 entries in LUT RAM and never holds more than 9.

4.3 Output ring
---------------

Each engine writes its outputs into its own dual-clock block RAM ring
(two 512 x 36 RAMs, 72-bit entries holding the 40-bit channel word and
a 28-bit group tag), addressed by slot, ``G mod 4`` and quarter, where
``G`` is the group of the output's newest index. The framer reads the
outputs of group ``G`` in frame ``G + 3`` (section 7), and the entry is
next written by the outputs of group ``G + 4``, which complete no earlier
than frame ``G + 4``. The read therefore always precedes the overwrite
by at least one frame. An address of ``floor(k / D) mod 16`` was rejected,
because after a change from class A to class C at a group ``G0`` with
``G0 mod 16 = 11`` the first class C output lands on the entry of the last
class A output before it is read. The tag is checked on every read.

4.4 Elastic buffer
------------------

Each ADC port crosses to the core domain through a 16-word LUT RAM of
26-bit sample pairs. It is written on every SCLK edge at a free-running
write address, and the core reads it at an address that advances with
the time base. The two clocks are frequency-locked with a fixed phase,
so the word written by the SCLK edge of core period ``T`` is read at
core edge ``T + 10`` after every start (section 11.5), and no data
synchronizer is needed. The shortest time from write to read is
70.7 ns, which is reached when the SCLK edge lies just after a core
rising edge but is counted with the period before it.

The read delay of 10 core clocks is longer than the time the monitor
needs to see a stopped clock or a phase step and take the port down
(section 11.6), so no stale or shifted word is presented while
``port_up`` is high. The fill is the write count seen through the
synchronizer less the read address. It is 9 or 10 words at the start of
a port, against 16 words of storage, and the monitor compares it with
its start value in every core clock, so a slip is caught long before a
word is overwritten or read twice.

5. Resource plan
================

The requirements estimate 47,800 LUTs, 116 block RAMs and 108
multipliers. The masks raised each tuner from 6 to 8 multipliers (47-tap
half-band on 3, droop compensator on 1, sixth-order CIC) and each engine
from 18 to 22 (16 MAC multipliers for eight pairs per clock). The engine
block RAMs grow from 16 to 20 because the sine table, the coefficient
ROM and the MAC context come on top of the 16 delay-line RAMs. The
budget below is the figure the resource report is compared with, and the
derived need is what the units are planned to use.

=============================  =====  =========  =========  =========  =========  =========  =========  =========
Unit (each)                    Count  LUTs req.  LUTs plan  RAMs req.  RAMs bud.  RAMs need  Mults req  Mults plan
=============================  =====  =========  =========  =========  =========  =========  =========  =========
ADC capture and alignment      2      600        700        0          0          0          0          0
Wideband tuner                 6      3,000      3,300      3          3          3          6          8
Channel engine                 4      4,500      5,000      16         20         20         18         22
Scheduler, context, rings      1      2,500      2,500      4          4          9          0          0
Link framer and transmitter    1      3,000      3,000      12         12         0          0          0
SDRAM controller and capture   1      2,700      2,700      16         16         1          0          0
Host registers and counters    1      1,800      1,800      2          2          2          0          0
Clocks, resets, monitor        1      600        600        0          0          0          0          0
Total                                 47,800     51,800     116        132        110        108        136
Device (LFE5U-85F)                    83,640                208                              156
=============================  =====  =========  =========  =========  =========  =========  =========  =========

The LUT plan figures are estimates (assumed) until synthesis. The RAM
need is made up as follows: a tuner has two sine tables (four lookups
per clock) and one sample store, an engine has 16 delay-line RAMs, one
sine table, two coefficient ROMs (eight 18-bit coefficients per clock)
and one MAC context RAM, the cluster has the four output rings of two
RAMs and the shadow channel table, and the capture has one write FIFO.
The output rings, which the requirements count under the link framer,
sit in the engine cluster. The plan uses 62 % of the LUTs, 87 % of the
multipliers and 53 % (need) to 63 % (budget) of the block RAMs. The later
power and ingress report grows the engines by under a tenth, about
2,000 LUTs.

6. Link
=======

6.1 Payload
-----------

A frame carries 128 words, of which 32 are headers and 96 are channel
slots (24 per quarter). Class A uses its slot in all four quarters, so
a full class A load fills every slot. The payload figures are shown
below.

===============================================  ============
Quantity                                         Value
===============================================  ============
Lane capacity, 10 x 500 Mb/s                     5.0 Gb/s
Channel slots, 96 of 128 words                   3.75 Gb/s
I and Q payload, 24 x 3.90625 MS/s x 32 bits     3.0 Gb/s
Frame efficiency (I and Q payload over lanes)    60 %
Slot occupancy at full class A load              100 %
===============================================  ============

6.2 Interface rule
------------------

No lane carries a clock. The demodulator must run from the same clock
synthesizer as this board, which makes the link frequency-locked (a
board requirement). The receiver finds each lane's sampling phase and
word boundary from the training pattern and from the sync words, which
repeat every 32 words (256 ns) on every lane. A receiver that restarts
on its own either locks to the sync words or asks the host to set
``LINK_CTRL.TRAIN``, which sends 16 training frames (section 3.6 of the
Interface document).

7. Fixed latency
================

7.1 Latency constants
---------------------

The outputs of group ``G`` are carried in frame ``G + 3``, and channel
``c`` is word ``8 + c`` of its quarter ``Q``, so its slot starts at
``T = 128 (G + 3) + 32 Q + 8 + c``. The class offset is the slot start
less the tuner index time ``8k`` of the output's newest input, with the
quarters of section 3.3 of the Interface document. All times are in core
clocks and relative to ``128 G``.

=====  ====================  =========  ==================  ============  ============
Class  Newest index ``k``    Quarter Q  Slot start          ``8k``        Class offset
=====  ====================  =========  ==================  ============  ============
A      ``16G + 4q + 3``      ``q``      ``392 + 32q + c``   ``32q + 24``  ``368 + c``
B      ``16G + 8h + 7``      ``2h``     ``392 + 64h + c``   ``64h + 56``  ``336 + c``
C      ``16G + 15``          0          ``392 + c``         ``120``       ``272 + c``
=====  ====================  =========  ==================  ============  ============

The newest ADC sample of tuner output ``k`` is ``x[16k + 15]``, the odd
sample of pair ``T = 8k + 7`` (sections 4.2 to 4.5 of the Datapath
Arithmetic document). The latency from ADC pin to link pin is the sum
of three parts:

- The front end, from the DCO edge of that sample at the ADC pins to the
  core edge at which ``adc_port`` presents pair ``T``. The pair
  presented with ``timebase = T`` holds the two samples whose DCO rising
  edges lie in ``[t(T) - 120 ns, t(T) - 112 ns)``, where ``t(T)`` is the
  core rising edge that starts that clock, and the earlier sample is the
  even one. The 120 ns are 8 ns of IDDRX2F gearing, 24 ns of SCLK
  registers up to the RAM write, 10 core clocks of read delay and one
  output register. Where the odd sample falls in its 4 ns half of the
  window is fixed by the board's DCO phase.
- The class part, ``class_offset - 7 + FRAMER_DELAY`` core clocks from
  ``t(8k + 7)`` to the core edge at which ``link_framer`` presents the
  slot word. ``FRAMER_DELAY = SLOT_LATENCY + 4`` is 7 core clocks, so
  this part equals the class offset.
- The transmitter, from that core edge to the first bit at the link
  pins, 28 ns. ODDRX2F takes the word at the next core edge, moves it
  into its edge-clock stages at the two core edges after that, and sends
  its first bit from the edge-clock rising edge half a core clock later.
  The gearing moves words only on every second edge-clock rising edge
  counted from the release of its RST. ``link_tx`` takes RST from a
  register on the core clock, so after every core reset those edges fall
  on the core edges again (Lattice simulation library model, assumed
  until measured on the device).

The totals per class are given below for channel ``c``.

=====  ==========  ======================  ===========  ========================
Class  Front end   Class part              Transmitter  Total
=====  ==========  ======================  ===========  ========================
A      112-116 ns  ``(368 + c) x 8 ns``    28 ns        ``3084-3088 + 8c`` ns
B      112-116 ns  ``(336 + c) x 8 ns``    28 ns        ``2828-2832 + 8c`` ns
C      112-116 ns  ``(272 + c) x 8 ns``    28 ns        ``2316-2320 + 8c`` ns
=====  ==========  ======================  ===========  ========================

The testbench measures channel 0 at 3084.3 to 3087.7 ns (class A),
2828.3 to 2831.7 ns (B) and 2316.3 to 2319.7 ns (C) over four DCO
phases, with the same figures after an engine, link, port and core
reset, a lost-clock return and a retune.

In silicon two delays add to these totals. These are the insertion delay
of SCLK relative to the core clock at the sampling flops and the output
delay of the link I/O cell. Both are fixed by the routed design and are
to be taken from it (assumed zero in the table). ``TUNER_DELAY`` and
``SLOT_LATENCY`` use up deadline margin and do not enter the latency.

7.2 Deadline margin
-------------------

The frame offset of 3 is the smallest that class C meets. The engine
cluster was simulated at ``TUNER_DELAY`` 48 and ``SLOT_LATENCY`` 3 over
12 engine-reset alignments and a sweep of the engine clock phase, and
the worst times from the tuner strobe to the ring write, and the
margins from the ring write to the framer's read of word ``8 + c``, are
given below in core clocks.

=====  =============================  ======================
Class  Tuner strobe to ring write     Margin to the read
=====  =============================  ======================
A      86                             248
B      118                            184
C      182                            56
=====  =============================  ======================

The design keeps the deadline while ``TUNER_DELAY`` is at most 102 core
clocks with two clocks kept for the crossing. The tuner uses 55, which
leaves class C 56 - 7 = 49 core clocks in the table's whole clocks. One
clock is taken off for the rounding of the measured times, so the ring
margin is 48 core clocks (384 ns) from the ring write to its read. This
is the figure of the crossing list (section 11.3) and of the testbench's
``ring_age`` check (section 17.6). With a frame offset of 2 class C
would miss by more than 70 core clocks. A missing or late output is
sent as all zeros and counted (section 3.3 of the Interface document),
so the engine timing can cost samples but never moves the latency.

7.3 Same latency after every reset and retune
---------------------------------------------

Every term of the latency is tied to the free-running time base:

- At every port start the core measures the SCLK phase, corrects the
  pairing with ALIGNWD, picks the synchronizer edge away from the
  aperture and starts reading at a fixed time-base count, so a given ADC
  clock edge lands on the same ``T`` and word position. The sector chosen
  at the first start is saved in a register that only configuration
  clears, and every later start takes the candidate nearest to the
  restart reference, which follows a slow drift that the phase watch
  accepts (section 11.5). A start that locks 2 or more sectors from the
  saved sector sets ``PORT_STATUS[6]`` and ``STATUS[7]``, and the
  latency is then not claimed.
- The core divider is checked against the phase clocks at power-up and
  slipped to the same CLKOP edge every time (section 11.2), so the core
  clock has the same phase to the reference after every core reset.
- Every decimation phase is a function of ``T`` (CIC at ``T mod 4 = 3``,
  half-band at ``T = 8k + 7``, class outputs at ``k mod D = D - 1``), and
  a restarted tuner starts at a frame boundary.
- The framer reads each output at its slot time and checks its time tag,
  and a link reset does not touch the time base.
- A retune takes effect at a group boundary (section 7 of the Datapath
  Arithmetic document) and changes neither the calendar nor any slot
  time.

An engine, link, capture or core reset, a port reset, a PLL relock, a
PLL restart, a lost-clock return and a retune therefore give the same
latency to the sample while ``STATUS[7]`` is clear. Only the first start after configuration chooses freely between
the two candidates (section 11.5). The latency is therefore also the same
after every configuration, unless the board puts the SCLK edge within the
measurement uncertainty (0.3 ns, assumed) of the core edges at 0 or 4 ns,
which ``PORT_PHASE`` shows at bring-up.

After a retune, the MAC part of the entry is written at the write-back
of the first window after the frame boundary that completes an output,
with the partial sum marked empty (section 3.3 of the Channel Hand-off
and Context Pipeline Protocols document). The last output built from
samples of the old entry is therefore finished with the old gain and
class. After a change to a shorter class the outputs listed in that
section are missing, and their slots are sent as section 3.3 of the
Interface document gives.

8. SDRAM capture
================

8.1 Memory and timing
---------------------

The memory is 256 Mbit of 16-bit SDR SDRAM in 4 banks of 8192 rows of
512 columns. The figures below are assumed for a -6 or -7 class part at
125 MHz (8 ns) and must be checked against the part fitted.

=============================  ========  ==============
Parameter                      Value     Clocks at 8 ns
=============================  ========  ==============
CAS latency (assumed)                    3
tRCD (assumed)                 20 ns     3
tRP (assumed)                  20 ns     3
tWR (assumed)                  15 ns     2
tRFC (assumed)                 70 ns     9
Refresh interval, 8192/64 ms   7.81 us   976
=============================  ========  ==============

The controller refreshes every 941 core clocks, which keeps the
interval under 976 clocks when a refresh waits for a read-back access
(section 15.3).

8.2 Write plan
--------------

Word address ``w`` maps to column ``w[8:0]``, bank ``w[10:9]`` and row
``w[23:11]``, so a sequential capture fills one 512-word row and moves to
the next bank. Writes use bursts of 8 (mode register burst length 8),
one every 8 clocks while the row is open. At the end of a row the
controller precharges it and activates the next one, and each refresh
stops the data bus. Section 6 of the SDRAM Interface Budget counts both
losses. The rates are compared in the following table.

==================================================  ================
Quantity                                            Value
==================================================  ================
Raw data rate, 16 bits x 125 MHz                    2.0 Gb/s
Usable with row changes and refresh                 1.91 Gb/s
Usable, figure of the requirements                  about 1.4 Gb/s
Capture, 62.5 M words/s (4 words per 64 ns)         1.0 Gb/s
Capture against the requirements' figure            71 %
==================================================  ================

The requirements' figure of about 1.4 Gb/s is kept as the budget, which
the controller exceeds.

8.3 Write FIFO
--------------

Each FIFO entry holds one tuner output of both streams, four words of
16 bits. The FIFO has 512 entries in block RAM and keeps at most 511 of
them (2,044 words). The longest stop of the data bus in operation, a
refresh that meets a row change, lets at most 5 entries arrive (SDRAM
Interface Budget, section 6). A bus that stays stopped fills the FIFO in
511 tuner outputs, 4,088 clocks (32.7 us), after which the outputs that
find it full are dropped and ``CAP_STATUS[4]`` is set. The FIFO drains at
one word per clock against 0.5 arriving.

8.4 Capture length and read-back
--------------------------------

A full memory holds 2^24 words, which is 268 ms or 2^18 frames of two
tuner streams. Read-back moves two words per ``CAP_READ_DATA`` read. The
host port increments its address after every data word, so each read is
a transaction of its own (23 SCK cycles with the chip-select gap), and a
full read-back takes 2^23 x 1.472 us = 12.3 s.

8.5 Capture window and tuner delay
----------------------------------

A capture that starts at frame ``S`` holds tuner output ``16 S`` and
every later output of its two tuners until the stop command is decoded
or the memory is full. Output ``k`` leaves the tuner at
``T = 8k + 7 + TUNER_DELAY`` (section 5 of the Unit Interfaces document),
so the capture runs from ``T = 128 S + 7 + TUNER_DELAY``.
``TUNER_DELAY`` is the parameter of ``wideband_tuner``. The top level
keeps its default of 55 core clocks, which is the depth of the tuner
pipeline given below, and the testbench checker reads the same parameter
from the RTL.

================================  ===========
Stage                             Core clocks
================================  ===========
Mixer                             7
Front section                     6
CIC                               12
Half-band                         15
Droop compensator                 14
Output register                   1
Total, ``TUNER_DELAY``            55
================================  ===========

8.6 End of a capture
--------------------

A capture is done when its last sample is in the SDRAM, and only then
are ``CAP_STATUS`` stopped or full and ``IRQ_STATUS[2]`` set (Interface,
section 5.6). The controller takes the capture as done once, with running
ended, the FIFO has been empty (or the memory full) for three clocks with
no write burst under way or being started. The last word has then left
the pad stage and its I/O register. A trigger before done is
ignored, because a start resets the FIFO pointers under the words still
waiting.

The longest delay from the end of a capture to done comes with a full
FIFO. Its 2,044 words take 2,044 clocks in bursts of 8. The drain
crosses at most four row ends of 11 clocks and meets at most three
refreshes of 22 clocks (SDRAM Interface Budget, section 6), and the done
status follows five clocks after the last burst, 2,159 clocks in all.
The interface gives 2,200 clocks (17.6 us). The unit testbench measures
2,142 clocks (``done_after_overflow``).

8.7 Data bus turnaround
-----------------------

The controller keeps the two directions of DQ apart by its own state
machine, so neither depends on host timing. A WRITE is issued no earlier
than 12 clocks after a READ. The burst of 8 at CAS latency 3 holds DQ to
the tenth edge after the READ, and the eleventh clock is left idle for
the SDRAM drivers to turn off (SDRAM Interface Budget, section 3). A
READ is issued no earlier than the clock after the last word of a write
burst, because the idle state takes no decision while a burst is under
way, and the controller's drivers turn off at the edge after that word.
Reads go ahead of the FIFO, so a read-back access made while a capture
drains is answered within the 32 clocks of the host port.

9. Host port
============

The QSPI port runs in mode 0 at up to 15.625 MHz (64 ns, exactly 8 core
clocks) with four data lines, so a byte takes two SCK cycles. The
transactions take the time shown below, plus at least 64 ns with
``qspi_cs_n`` high between transactions.

==========================  =============  ===========
Transaction                 SCK cycles     Time
==========================  =============  ===========
Write, one word             2 + 4 + 8      0.896 us
Write, N words              6 + 8 N
Read, one word              2 + 4 + 8 + 8  1.408 us
Read, N words               14 + 8 N
Read status                 2 + 1 + 2      0.320 us
==========================  =============  ===========

A burst moves 32 bits per 8 SCK cycles, 62.5 Mb/s. The 8 dummy cycles
last 64 core clocks. The address is complete at the last address edge,
which the synchronizer sees within 3 core clocks, and every bus access
ends within 40 core clocks (section 8 of the Unit Interfaces document),
which leaves 21 core clocks before the first data nibble is launched.
The next word is fetched while the current one is shifted out, also in
64 core clocks.

10. Filter masks
================

The masks below are fixed and held. The channel rates are 15.625/10.24
times the symbol rates of 2.56, 1.28 and 0.64 Msym/s, so the symbol rate
is 0.65536 of the output rate and 25 % roll-off fills
1.25 x 0.65536 = 0.82 of it. Everything from 0.59 of the output rate
folds into the passband edge at 0.41.

=======  ========================  ==============  ===========================================
Filter   Passband                  Ripple (p-p)    Rejection
=======  ========================  ==============  ===========================================
Tuner    +-6.25 MHz                at most 0.2 dB  at least 70 dB of everything that folds in
Channel  +-0.41 of output rate     at most 0.1 dB  at least 60 dB from 0.59 of the output rate
=======  ========================  ==============  ===========================================

The measured figures of the quantized filters are in the Filter Masks
document, section 3.

11. Clocks
==========

11.1 GPLL
---------

One GPLL (the lower-left one, next to the reference input) runs from
the 25 MHz reference with internal feedback from CLKOP. The phase
detector runs at 25 MHz (limits 3.125 to 400 MHz) and the VCO at 750 MHz
(limits 400 to 800 MHz). The outputs are set as follows, with the phase
given as CPHASE in VCO cycles.

========  =======  ================  =========  ======================================
Output    Divider  CPHASE            Frequency  Use
========  =======  ================  =========  ======================================
CLKI      1                          25 MHz     ``ref_clk`` on LLC_GPLL0T_IN
CLKFB     10                                    internal, from CLKOP
CLKOP     3        1                 250 MHz    link edge clock, core clock
CLKOS     6        2 (CLKOP + 1)     125 MHz    ``clk_phase_60`` (1.33 ns, 60 degrees)
CLKOS2    8        1                 93.75 MHz  ``clk_engine``
CLKOS3    6        3 (CLKOP + 2)     125 MHz    ``clk_phase_120`` (2.67 ns, 120 degrees)
========  =======  ================  =========  ======================================

All four outputs are in use, so no spare output is left to carry the
core clock in place of the edge clock path. The core clock passes
ECLKBRIDGECS, ECLKSYNCB and CLKDIVF and so arrives later than CLKOP by
a delay ``d`` that nextpnr does not bound, because it has no delay for
those cells. The static CPHASE settings above hold the phase clocks
1.33 and 2.67 ns after CLKOP, and a calibration at power-up moves both
by ``d`` with the dynamic phase inputs (``DPHASE_SOURCE`` "ENABLED"), so
that they lie 1.33 and 2.67 ns after the core clock as seen by the
registers.

The calibration runs after every GPLL lock and before the edge clock
start of section 11.2, while the core is held in reset. The sequencer
starts the edge clock and the core divider for the calibration, steps
CLKOS and CLKOS3 together, then stops the clock and resets the divider
again, so the start of section 11.2 and its divider check run as before
on the trimmed phase clocks. Two readings locate the core edges. The
early reading is a ``clk_phase_60`` toggle seen by both core edges,
which changes when the phase edge passes a core edge less the launch
and setup delay. The late reading is a pair of core toggles, one per
core edge, seen by ``clk_phase_60``, which changes when the phase edge
passes a core edge plus that delay. The calibration steps later until
the early reading changes and then until the late one changes, takes
the middle of the two as the core edge and steps on to a third of a
core half period (8 steps) past it. Both core edges count, so the
position is taken within 4 ns, and the target is chosen from 3 steps
before to 20 steps after the start.

The figures of the calibration are listed below.

==========================================  ================================================
Item                                        Value
==========================================  ================================================
Step                                        1/8 VCO cycle, 166.7 ps, later (PHASEDIR 0)
Step pulse                                  PHASESEL set with the rising edge of PHASESTEP,
                                            PHASESTEP high for one reference clock (40 ns),
                                            PHASESEL held one reference clock after the fall
Rule for the pulse (assumed)                PHASESEL and PHASEDIR stable 5 ns before the
                                            falling edge, PHASESTEP high 5 ns
Step period                                 16 reference clocks (640 ns) for both clocks
Delay ``d`` handled                         -0.5 to 3.4 ns (targets -3 to +20 steps)
Search bound                                30 steps to the early change, then 12 steps to
                                            the late change
Longest calibration                         about 92 step periods, 59 us
Residual against the core clock             -83 to +167 ps
Result of a search past its bound           phase clocks stepped back to the start (48 steps
                                            are one period), ``phase_cal_fail`` set,
                                            latency flagged
Divider check without a decision            core released after 16 reference clocks
Divider check still on the wrong edge       core released after the second slip
Longest divider check                       72 reference clocks (2.88 us) from the edge
                                            clock start
==========================================  ================================================

The rule for the pulse is the note that the Project Trellis ecppll tool
writes for a GPLL with dynamic phase. It has not been checked against
the Lattice sysCLOCK usage guide, and the behavioural GPLL model checks
the pulses against it. The residual comes from the step size alone.
Half the difference between the two reading paths, the skew between the
calibration registers and the phase sample registers and any duty
error of the core clock (when the falling edge is the one found) add to
it and are not bounded. The calibration does not depend on whether a
GPLL reset clears the dynamic phase, because every search starts from
the phase it finds. A failed calibration leaves the phase clocks where
the search started and the start of section 11.2 then runs on them.

With the static setting and a delay above 1.33 ns the two phase clocks
lie on both sides of the core rising edge, so the divider check of
section 11.2 reads neither the right nor the wrong edge. The check is
therefore bounded. Each reading waits at most 16 reference clocks, and
at most two ALIGNWD slips are made. A check without a decision, or one
that still reads the wrong edge after the second slip, releases the core
on the divider edge it has. The start takes 8 reference clocks, each of
the three readings at most 16 and each slip 8, so the core is released at
most 72 reference clocks (2.88 us) after the edge clock starts. A failed
calibration and a check without a decision both set the clock flag of
the latency, which reaches ``STATUS[7]`` (section 5.1 of the Interface
document) before the core reset is released. The host can then read
``STATUS`` and every other register. The ports may stay down in that
state, because the sample points of section 11.4 can be out of order,
and a port that starts does not save its sector (section 11.5). The
fixed latency of section 7 holds only while ``STATUS[7]`` is clear. A PLL
restart (section 12) runs the GPLL lock, the calibration and the divider
check again.

11.2 Domains
------------

The clock domains are listed below.

=================  ==========  ==============================================================  ===========================================
Domain             Frequency   Source                                                          Contents
=================  ==========  ==============================================================  ===========================================
reference          25 MHz      ``ref_clk``                                                     power-up sequencer
link edge          250 MHz     CLKOP, ECLKBRIDGECS, ECLKSYNCB in bank 6 (ECLK1)                ten ODDRX2F
core               125 MHz     CLKDIVF /2 of the link edge clock (left CLKDIV1), primary       time base, tuners, framer, capture, host
engine             93.75 MHz   CLKOS2, primary                                                 bus read side, scheduler, engines
phase 60, 120      125 MHz     CLKOS, CLKOS3, primary                                          SCLK phase samplers in ``adc_port``
ADC A edge         250 MHz     DCO on PCLKT7_1 (N6), ECLKSYNCB in bank 7 (ECLK0)               IDDRX2F of port A
ADC A SCLK         125 MHz     CLKDIVF /2 (left CLKDIV0), primary                              lane assembly, elastic buffer write side
ADC B edge         250 MHz     DCO on PCLKT2_1 (N27), ECLKSYNCB in bank 2 (ECLK0)              IDDRX2F of port B
ADC B SCLK         125 MHz     CLKDIVF /2 (right CLKDIV0), primary                             as port A
=================  ==========  ==============================================================  ===========================================

The left side has two CLKDIVF, and each takes only the edge clocks of
its own index from banks 6 and 7. ADC A in bank 7 holds edge clock 0 and
its divider, so the link needs edge clock 1. nextpnr-ecp5 gives a bank
its edge clock 0 first and gives index 1 on the left only to an edge
clock that comes through an ECLKBRIDGECS, so the link path is CLKOP,
ECLKBRIDGECS (both inputs on CLKOP, select low), ECLKSYNCB. Without the
bridge the packer stops with "failed to route bank 6 ECLK0 to
X0/Y46/CLKDIV0.CLKI".

The link edge clock and the core divider are started once at power-up
by a sequencer on the reference clock, while the core is in reset. It
waits until the GPLL has reported lock for 16 reference cycles, releases
CLKDIVF RST while ECLKSYNCB STOP is still asserted, and releases STOP 4
reference cycles later. CLKDIVF can start on either of two CLKOP edges.
On the right one the rising edges of both phase clocks fall in the first
half of the core period, so a toggle on each phase clock reads the same
at a core falling edge and at the next rising edge. On the wrong one
both read differently. A check in the core domain takes this decision
after 16 consistent core clocks, and the sequencer reads it 8 reference
cycles after STOP is released. On the wrong edge the sequencer pulses
ALIGNWD once and reads the check again 8 reference cycles later, and on
the right edge it releases the core hold. ``rst_core`` then releases
through a three-flop synchronizer on the core clock. A loss of lock
returns the sequencer to its start and asserts ``rst_core``. The link
edge clock is never stopped after the start, because stopping it would
stop the core clock.

11.3 Crossings
--------------

Every crossing is listed below with its mechanism, the bound its routed
delay must meet and the routed maximum of run 009 on seeds 3 and 4. The
rows added with the report and the release 1.0 corrections give the
figures of run 012, in which all 85 crossing rows of seeds 3 and 4 lie
within their bounds. The
routed figure is the longest register-to-register delay of the rows of
that mechanism in the post-route crossing analysis (section 17), which
``flow/summarize_pnr.py`` judges after every full run. A row with no
mechanism fails the run. nextpnr does not time these paths.

.. list-table::
   :header-rows: 1
   :widths: 10 10 18 32 12 18

   * - From
     - To
     - Data
     - Method
     - Bound
     - Routed, seeds 3 and 4
   * - ADC SCLK
     - core
     - 26-bit sample pairs
     - LUT RAM written on SCLK and read at a time-base address 10 core
       clocks later, no data synchronizer (section 4.4)
     - 16 ns
     - 0.57 and 0.57 ns
   * - ADC SCLK
     - core and both phase clocks, both edges of each
     - SCLK edge count
     - 4-bit Gray counter, two flops at each of the six sample points
     - 8 ns, bit skew within the measurement uncertainty of section 7.3
     - 2.51 and 1.73 ns
   * - phase 60, 120
     - core
     - retimed counter samples
     - moved to a core edge at least 2.67 ns after the phase clock edge
     - 8 ns
     - 1.56 and 1.30 ns
   * - core
     - phase 60
     - core toggles for the phase calibration
     - sampled once per step and resolved by the two flops below
     - 8 ns
     - 0.98 and 0.58 ns
   * - core, phase 60
     - reference
     - calibration readings, divider check result
     - two flops, value held for the whole step or check
     - 8 ns
     - 0.74 and 0.53 ns
   * - reference
     - core
     - core reset, calibration failure flag, latency-not-guaranteed flag
     - asynchronous assert and three-flop release, two flops
     - 8 ns
     - 0.90 and 0.77 ns
   * - core
     - ADC SCLK
     - capture reset
     - asynchronous assert, two-flop release on SCLK
     - 8 ns
     - 1.41 and 1.69 ns
   * - core
     - ADC SCLK, ADC edge
     - bit swap and lane slip, IDDRX2F RST, ECLKSYNCB STOP, CLKDIVF
       RST and ALIGNWD
     - held registers, changed only while the edge clock is stopped, in
       steps of 8 core clocks (section 11.5)
     - 8 ns
     - 5.44 and 5.58 ns
   * - GPLL LOCK
     - reference, core
     - lock
     - two flops in each domain
     - 8 ns
     - in the two-flop rows
   * - reference
     - link edge
     - ECLKSYNCB STOP, CLKDIVF RST and ALIGNWD of the core divider
     - changed only while the core is in reset
     - none
     - not a register path
   * - core, reference
     - engine
     - engine reset, also set by the sequencer's core hold
     - asynchronous assert, two-flop release
     - 8 ns
     - 1.11 and 1.96 ns
   * - core
     - engine
     - tuner samples with tags
     - 16-entry LUT-RAM FIFO, Gray write pointer through two flops,
       entries read at least two engine clocks after their write
     - 8 ns for the pointer, 21.33 ns for the entries
     - pointer 0.73 and 1.00 ns, entries 16.03 and 16.50 ns
   * - core
     - engine
     - committed entries, reloads, status read requests
     - toggle-tag handshake, data held while open (section 2.1 of the
       Channel Hand-off and Context Pipeline Protocols document)
     - 8 ns
     - 6.68 and 6.18 ns
   * - core, engine
     - engine, core
     - requests, acknowledges, epoch, tag error toggle, lost report
       record toggle
     - two flops
     - 8 ns
     - 2.67 and 1.73 ns
   * - engine
     - core
     - channel words with time tags
     - per-engine dual-clock block RAM ring, read by time at least 48
       core clocks after the write (section 7.2)
     - none inside the RAM
     - no register path
   * - engine
     - core
     - report block records (section 18.4)
     - 16-entry LUT-RAM FIFO, Gray write and read pointers through two
       flops, records read after the write pointer has crossed
     - 8 ns for the pointers, 16 ns for the records
     - pointers 1.10 and 0.94 ns, records 0.57 and 0.57 ns (run 012)
   * - core
     - reference
     - PLL restart request
     - toggle through two flops, held until the restart starts
     - 8 ns
     - in the two-flop rows
   * - engine
     - core
     - status read data
     - toggle-tag handshake, data held
     - 8 ns
     - 2.23 and 2.49 ns
   * - external
     - core
     - QSPI SCK, CS_N, IO
     - two flops each and edge detection
     - budget of section 15.4
     - 1.5 to 3.8 ns to the first flop
   * - core
     - link edge
     - link words
     - ODDRX2F, both clocks from one CLKDIVF (same source)
     - none
     - not a crossing in nextpnr's model

The QSPI command decode reads the low command nibble from the first IO
flop, one clock before the second flop shows the same sample. This is
safe because the host holds IO stable for at least 24 ns before the
rising SCK edge. The SDRAM runs on the core clock with an
ODDRX1F-forwarded clock (section 15.3).

11.4 Phase measurement
----------------------

The write counter of each port's elastic buffer is a 4-bit Gray counter
in the SCLK domain. The core samples it at six points per core period,
0, 1.33, 2.67, 4, 5.33 and 6.67 ns after the core rising edge, with both
edges of the core clock and of ``clk_phase_60`` and ``clk_phase_120``.
The samples are retimed so that the six of one period reach the core
together. Sector ``s`` means that the SCLK edge lies between point
``s`` and point ``s + 1``, and sector distances are counted around the
ring of six. A reading counts only if it is a clean step pattern, in
which every point reads the count of point 0 or one more, and every
point after one that reads one more does too. Any other reading is
invalid.

The two positions at which CLKDIVF can start lie one ALIGNWD slip
(4 ns) apart, so they always read 3 sectors apart, even with the SCLK
edge at a sample point and some drift. Six points are used rather than
four because four points put the candidates two sectors apart. A
reading one sector from the saved one, which drift across a sector
boundary produces, then has the other candidate one sector away as
well, and the nearest-candidate rule ties.

The points taken on the phase clocks are placed by the calibration of
section 11.1 and carry its residual ``e`` (-83 to +167 ps), and the two
core points do not. The sector widths are therefore as listed below.

======================  ===============  ==================
Sectors                 Width            Range
======================  ===============  ==================
0 and 3                 1.333 ns + e     1.25 to 1.50 ns
1 and 4                 1.333 ns         1.333 ns
2 and 5                 1.333 ns - e     1.17 to 1.42 ns
======================  ===============  ==================

No sector is narrower than 1.17 ns. Without the calibration a core
clock delay of 1.2 ns leaves sectors 0 and 3 at 0.13 ns, and from
1.33 ns on the points are out of order. The ADC unit testbench runs the
start-up and restart tests with core clock delays of 0, 0.6, 1.2 and
1.8 ns in the behavioural models, where the residual is the step size
alone.

The phase watch of section 11.6 accepts a reading within one sector of
the locked one, and the fill synchronizer of section 11.5 follows the
sector that the watch accepts, so one window serves both. A start that
reads sector ``L`` places the SCLK edge in ``L`` widened on each side by
the measurement uncertainty ``u`` of section 7.3, and the watch strikes
only on a reading two sectors away, which needs the edge within ``u`` of
the far side of the neighbouring sector. Every drift smaller than the
narrowest sector less ``2u`` is therefore accepted. The synchronizer
point lies 1.333 ns less the residual beyond the sector boundary at
which it changes edge, so it keeps that distance less ``u`` from every
accepted edge. The window is derived below from the drift of the ADC
clock that the board allows.

========================================================  ==================
Item                                                      Value
========================================================  ==================
Narrowest sector, from the table above                    1.17 ns
Measurement uncertainty ``u`` (assumed, section 7.3)      0.3 ns
Drift always accepted, 1.17 ns less ``2u``                +-0.57 ns
ADC clock drift after the first start (board, assumed)    +-0.5 ns
ADC clock drift rate (board, assumed)                     10 ps/us
Time the edge takes to cross the narrowest sector         117 us
Synchronizer from an accepted edge, 1.333 ns less ``e``   1.16 ns, or 0.86 ns
                                                          with ``u``
========================================================  ==================

A drift that the board allows never takes a port down. A larger one
leaves the window through the phase watch and not through the fill
check, and the restart of section 11.5 keeps the DCO edge.

11.5 Port start-up
------------------

A port starts on the release of ``rst_port`` or ``rst_core`` and again
after every clock return (section 11.6). The steps are listed below.

.. list-table::
   :header-rows: 1
   :widths: 15 15 70

   * - Step
     - Core clocks
     - Action
   * - Stop
     - 8
     - Edge clock stopped (ECLKSYNCB STOP), CLKDIVF and IDDRX2F held in
       reset, bit swap and lane slip latched from ``PORT_CTRL``
   * - Release
     - 8
     - CLKDIVF and IDDRX2F released while the edge clock is stopped
   * - Start
     - 8
     - STOP released
   * - Settle
     - 16
     - SCLK reset released, then a wait
   * - Measure
     - 1 + 34
     - One valid reading gives the sector. The readings of the following
       33 clocks must be valid and within 1 sector of it, and 31 to 33
       SCLK edges must be counted in 32 of them. Otherwise the clock is
       lost. Each check and the decision are made a clock after their
       reading.
   * - Slip
     - 24
     - Only when needed. ALIGNWD pulsed once, then Measure again.
   * - Align
     - 1
     - Sector checked against the restart reference, or saved at the
       first start, read start and synchronizer edge set
   * - Fill
     - 8
     - Start fill recorded
   * - Wait
     - up to 128
     - ``port_up`` rises in the clock in which ``timebase[6:0] = 0``

At the first start after configuration the candidate is kept if its
sector is 0 to 2, the first half of the core period. Otherwise ALIGNWD
is pulsed once and the phase is measured again, where it must read
within 1 sector of the opposite sector. The sector is then saved and is
also the first restart reference. At every later start a measured
sector 2 or more from the restart reference causes one ALIGNWD pulse,
after which the measured sector must be within 1 of the reference, or
the clock is lost. Only configuration clears the saved sector and the
reference, so both survive port and core resets and PLL restarts.

The restart reference starts as the saved sector. While the port is
watched, the reference moves to a sector that the phase watch has
accepted, and no other, for 63 frames (64.5 us). A drift within the rate
of section 11.4 stays longer than that in every sector, so a restart
after a drift lands on the DCO edge that the port had before it. A
restart within 64.5 us of a phase step is taken against the earlier
reference.

A start whose locked sector is 2 or more from the saved one sets
``PORT_STATUS[6]``, which is a drift of 1.5 sectors or more between the
sector centres. The edge is then nearer the position that the other
candidate had at the first start, so a start from configuration would
take the other DCO edge, and the original latency is no longer claimed.
``PORT_STATUS[7]`` and ``STATUS[7]`` follow the bit, which every start
decides again. While the clocks are flagged (section 11.1) a start
neither saves its sector nor moves the reference, because sectors read
on uncalibrated phase clocks do not hold once the clocks are calibrated.

The read start is set so that the word written by the SCLK edge of core
period ``T`` is read at core edge ``T + 10``. An SCLK edge that has
moved across the core rising edge since the first start keeps its read
clock. With a saved sector of 0 and a locked sector of 5 the edge
counts as period ``T + 1``, and with a saved sector of 5 and a locked
sector of 0 as period ``T - 1``. In general a locked sector more than 3
above the saved one counts as ``T + 1`` and one more than 3 below it as
``T - 1``.

The fill is sampled on the core falling edge while the sector is 5, 0
or 1 and on the rising edge otherwise, so the synchronizer keeps the
distance of section 11.4 from the SCLK edge. The start takes the locked
sector, and while the port is watched the choice follows the sector
that the phase watch accepts, two equal readings in a row within one
sector of the locked one. The falling edge reads one count more than the
rising edge while the SCLK edge lies in the first half of the core
period, so a move between sectors 1 and 2 also steps an offset of the
fill by one, and a move between sectors 4 and 5 does not. The fill that
the monitor compares with its start value is thus unchanged, and the
read timing is not touched.

11.6 Lost-clock monitor
-----------------------

The monitor watches a port from the end of its start fill, through the
wait for the frame boundary and while the port is up. It declares the
clock lost on any of the faults below.

=========  ===================================================================
Check      Fault
=========  ===================================================================
Rate       SCLK edges counted over a window of 128 core clocks aligned to
           frames outside 127 to 129, from the first full window
Stop       no new SCLK edge at the core rising sample point on 2 consecutive
           clocks
Phase      a live sector 2 or more from the locked one, or an invalid
           reading, on 2 consecutive clocks
Fill       fill different from its start value on 2 consecutive core
           clocks (also counted as a slip)
=========  ===================================================================

A missed or extra DCO pulse moves the sector by 3 plus or minus 1, so
the phase check always catches it. Two missed or two extra pulses leave
the sector where it was and slip the fill by one word, which the fill
check catches, so ``port_up`` falls within 11 core clocks (88 ns) of the
first such edge and no word captured after that edge leaves as valid.
At most 10 pairs are flagged valid after the edge, all of them captured
before it. These figures come from the behavioural clock models and do
not include the DCO-to-SCLK insertion delay, which adds to them. On a lost clock IDDRX2F RST and the
SCLK reset are asserted asynchronously, ``port_up`` falls and the pairs
go to zero in the next clock, and the edge clock and divider keep
running so that SCLK edges can still be counted. The clock is back after
63 consecutive clean windows (64.5 us), in which the edge count is in
range, no stop is seen and every reading is valid and within 1 sector of
its home value, the first valid reading of the qualification. A stop or
a bad reading restarts the count with a new home value. The start-up of
section 11.5 then runs again.

12. Resets
==========

Every domain reset is active high. The engine, link, port and capture
resets are each held for 64 core clocks after a request through
``RESET`` and after a core reset. A write of ``RESET`` bit 0 restarts
the PLL from the reference-clock sequencer, which takes the core and
with it every domain into reset. The core is released again at most
65 us plus the GPLL lock time later, the longest calibration and
divider check of section 11.1 included (about 20 us in the behavioural
models). ``rst_engine`` is asserted asynchronously and released by two
flops on the engine clock, and the engine bit of ``reset_active`` stays
high until that release has been seen in the core domain through two
more flops. No port accepts a transfer while the logic behind it is in
reset, and the host accesses that complete with error are listed in
section 5.7 of the Interface document. An engine reset is applied only
after the drain, when every accepted commit has been applied, and a
``RESET`` write made while the request is held joins it (section 5.8 of
the Interface document). A status read left open by its time-out does
not hold the reset. The holding registers, acknowledge flops and
synchronizers of the commit and register-read handshakes are outside the
datapath reset of both domains and are cleared by every core reset, at
power-up and on a PLL relock (section 2.1 of the Channel Hand-off and
Context Pipeline Protocols document). The effect of each reset alone is
given below.

.. list-table::
   :header-rows: 1
   :widths: 12 44 44

   * - Domain
     - While in reset
     - After release
   * - core
     - All logic is held and the time base stops. The QSPI slave does not
       drive ``qspi_io``. Raised at power-up, on loss of PLL lock and by a
       PLL restart. The saved SCLK sector and the restart reference of
       each port are kept.
     - Time base and frame number start from 0, the link sends training
       and both ports start. Every configuration count reads 0 and no
       channel is loaded until its first commit.
   * - engine
     - Engines, scheduler, contexts and the bus read side are held.
       Channel words go out as all zeros and count as deadline misses.
     - After a ``RESET`` request the context manager reloads every
       channel, one at a time through the commit hand-off, with its last
       committed entry. The engine reset of a core reset reloads no
       channel. A channel
       never committed is reloaded with the all-zero entry, which is
       disabled. Each reload takes effect at its own group and steps that
       channel's configuration count by one. An output is valid again
       once its window holds only samples written after its reload.
   * - link
     - Framer, scrambler and CRC are held. The lanes send zeros while the
       edge clock and the gearing keep running.
     - Training as in section 3.6 of the Interface document, then normal
       frames with the running frame number. The miss counter restarts
       and the latency is unchanged.
   * - port A or B
     - The port's capture is held and its tuners see the port down, so
       they hold zero state. Zeros flagged port-down go on the bus and
       the port's channels are not valid. The monitor is blanked. Tuner
       commits for the port wait.
     - Start-up and alignment (section 11.5), port up at a frame
       boundary, where the tuners restart and flag their outputs down
       for 32 more indices. The latency is as before and the other port
       is never touched.
   * - capture
     - SDRAM controller and write FIFO are held. A running capture stops
       and the SDRAM is not refreshed, so its contents are lost.
     - SDRAM initialization (precharge all, two refreshes, mode
       register), then idle and not armed.
   * - PLL restart
     - A core reset with a new GPLL lock. The sequencer takes the
       request 2 to 3 reference clocks after the ``RESET`` write, stops
       the edge clock, holds the core and holds GPLL RST for 16
       reference clocks, so every GPLL output stops and every domain is
       held. The host port answers no access.
     - The sequencer runs from its start: GPLL lock, phase calibration
       and the bounded divider check of section 11.1, with ``STATUS[6]``
       and ``STATUS[7]`` decided again. Then as after a core reset.

An engine reset costs every enabled channel the outputs of a fixed run
of frames. Let the reset be taken at the core edge at which the time
base becomes ``r``, the edge at which ``STATUS[9]`` rises. The first
frame lost is ``F0``, the first frame that starts at or after that edge
(the smallest ``F`` with ``128 F >= r``). A channel whose reload applies
at group ``G`` loses frames ``F0`` to ``G + 2`` and carries the reloaded
entry from frame ``G + 3``. In those frames every word of the channel is
all zeros, and every output that its class places in them counts as a
deadline miss unless the frame is sent as training (section 3.6 of the
Interface document). A disabled channel loses nothing. The run follows
from the RTL. ``context_manager`` takes ``rst_engine`` through two flops
and changes its epoch bit at edge ``r + 3``. ``slot_reader`` reads the
slot table of frame ``F`` at the frame start and compares its epoch bit
in the clock that starts at ``timebase = 128 F + 3``, so every table
written before the reset is stale from frame ``F0`` on, and a stale table
answers each word of its frame as missing. After the release the engines
write their tables with the new epoch bit, but a slot is marked loaded
only once its reload has applied. Frame ``F0 - 1`` is sent whole,
because its outputs reached the rings before the reset (section 7.2).

13. Pin and bank plan
=====================

13.1 Banks
----------

The plan uses one bank per source-synchronous interface, so each has
one edge clock. Every LVDS pair sits on an A/B true pair with the A ball
as the P side. The Project Trellis device database lists 28 A/B pairs
per side in this package, and the board's figure of 20 usable pairs per
side (40 in all) is the binding limit. The design uses 26, 18 on the
left and 8 on the right.

=====  ======  =====  ====================================================  ==========
Bank   Side    VCCIO  Use                                                   LVDS pairs
=====  ======  =====  ====================================================  ==========
7      left    2.5 V  ADC A, DCO on PCLKT7_1                                8 inputs
6      left    2.5 V  link, reference clock on LLC_GPLL0T_IN                10 outputs
2      right   2.5 V  ADC B, DCO on PCLKT2_1                                8 inputs
3      right   2.5 V  unused, held as margin                                0
0      top     3.3 V  SDRAM address, bank address and control
1      top     3.3 V  SDRAM data, byte masks and clock
4      bottom  3.3 V  host QSPI and interrupt
8      bottom         configuration, not used by the design
=====  ======  =====  ====================================================  ==========

13.2 Balls
----------

The balls are chosen by ``flow/pin_plan.py`` from the Project Trellis
device database, which also writes ``constraints/butwal_chan.lpf``.
Clock balls are taken by their function. Lanes take the plain pairs
(no PCLK, GPLL or VREF function on either ball) nearest the clock ball,
and the link skips the PIC of the reference input. Single-ended signals
take plain balls in column order. The differential ports are placed as
follows, bit 0 first, with the complement ball after the slash.

================  =====  ======================================================================
Port              Bank   Balls (P/N)
================  =====  ======================================================================
``adc_a_dco``     7      N6/N7
``adc_a_data``    7      K6/K7, H6/H5, L2/L3, K2/J1, H2/H3, F2/E1
``adc_a_ovr``     7      F3/E3
``adc_b_dco``     2      N27/N26
``adc_b_data``    2      K27/K26, H27/H28, L31/L30, K31/J32, H31/H30, F31/E32
``adc_b_ovr``     2      F30/E30
``link_data``     6      AC3/AB2, W2/Y1, AB3/AB4, AD6/AE6, AB5/AB6, Y4/W4, Y7/Y6, T1/U1, R1/T2, N1/P1
================  =====  ======================================================================

Every LVDS input has the on-die 100-ohm termination (``DIFFRESISTOR=100``).
The link outputs are true LVDS drivers, which exist only on A/B pairs of
the left and right banks, and are terminated at the receiver. The
single-ended ports are placed as follows.

=================  =====  ========  ======================================================================
Port               Bank   Standard  Balls, bit 0 first
=================  =====  ========  ======================================================================
``ref_clk``        6      LVCMOS25  AD1
``qspi_sck``       4      LVCMOS33  AM28 (pull-down)
``qspi_cs_n``      4      LVCMOS33  AM29 (pull-up)
``qspi_io``        4      LVCMOS33  AL28, AK28, AK32, AJ32 (pull-up, 8 mA, slow)
``host_irq_n``     4      LVCMOS33  AM30 (open drain)
``sdram_clk``      1      LVCMOS33  C23
``sdram_cke``      0      LVCMOS33  A11
``sdram_cs_n``     0      LVCMOS33  A13
``sdram_ras_n``    0      LVCMOS33  F13
``sdram_cas_n``    0      LVCMOS33  D13
``sdram_we_n``     0      LVCMOS33  B11
``sdram_ba``       0      LVCMOS33  E14, C13
``sdram_a``        0      LVCMOS33  D16, C16, F16, E16, C15, A15, F15, D15, B14, A14, D14, C14, F14
``sdram_dqm``      1      LVCMOS33  A23, B23
``sdram_dq``       1      LVCMOS33  A19, B19, C19, D19, E19, F19, A20, C20, D20, F20, A22, B22, C22, D22, E22, F22
=================  =====  ========  ======================================================================

Every SDRAM pin drives 8 mA with fast slew.

13.3 Constraint file
--------------------

The LPF holds only statements that nextpnr-ecp5 0.11 applies: ``LOCATE
COMP``, ``IOBUF PORT`` and ``FREQUENCY PORT`` or ``NET``. Bank voltages
follow from the I/O standards, because nextpnr ignores a ``BANK``
statement. ``ref_clk``, ``adc_a_dco`` and ``adc_b_dco`` carry port
frequencies, and the nets ``clk_link_edge``, ``clk_core`` and
``clk_engine`` carry net frequencies, so the top level must keep these
net names. nextpnr derives every other clock (the phase clocks and both
SCLKs) from the GPLL and CLKDIVF settings.

``python3 flow/pin_plan.py test`` checks the LPF against the port table
of the Interface document and the rules above, builds a top level with
exactly those ports and the clock primitives of section 11 (GPLL,
ECLKBRIDGECS, ECLKSYNCB, CLKDIVF, DELAYG with IDDRX2F, ODDRX2F and
ODDRX1F), runs yosys and nextpnr-ecp5 on it and compares every placed
I/O cell with the planned ball and attributes.

14. Floorplan
=============

The multipliers of the LFE5U-85F lie in three rows across the full width
of the device (tile rows 10, 34 and 58 of rows 0 at the top to 95 at
the bottom, 52 multipliers each), and the block RAMs in four rows (tile
rows 22, 46, 70 and 82). Each multiplier row holds 13 DSP blocks of four
multipliers, and the cells of a block share four clock lines. nextpnr
moves a second clock in a block to another clock line but still times
every multiplier register from CLK0, so a block that holds two clocks is
timed against the wrong clock (section 17). The floorplan
therefore gives every multiplier row to one clock domain.

``flow/floorplan.py`` runs before placement and constrains the
multipliers and block RAMs as listed below. Logic is not constrained,
because region constraints on logic made the static placer's legaliser
run for more than 20 minutes without finishing, and the heap placer
failed to legalise the capture logic inside a region. The logic of each
unit follows its hard blocks and its I/O. The x ranges are tile columns.

======================  ================================================  =====================
Cells                   Region                                            Sites used
======================  ================================================  =====================
Tuners 0 to 2 (port A)  multiplier row 34, x 1 to 63                      24 of 28
Tuners 3 to 5 (port B)  multiplier row 34, x 63 to 125                    24 of 25
Tuner sine tables       RAM rows 22 and 46 on the side of their port      6 and 6
Engines 0 and 1         multiplier row 10 and RAM row 22, left and right  23 and 23 multipliers
Engines 2 and 3         multiplier row 58 and RAM rows 70 and 82          23 and 23 multipliers
Report unit banks       not constrained (four block RAMs)                 4
Output rings            RAM row 46, x 20 to 106, beside the slot reader   8
SDRAM capture buffer    RAM row 22, x 30 to 100                           2
======================  ================================================  =====================

The ADC capture logic is placed beside banks 7 and 2 by its IDDRX2F
cells, the link framer beside bank 6 by its ODDRX2F cells, and the host
logic and SDRAM controller beside their 3.3 V pins. The placement picture
of every full run, with the constrained rectangles in red, is kept with
its run record.

15. Interface timing budgets
============================

Each budget below takes its device figures from the routed design where
nextpnr gives them and marks every other figure as assumed. The routed
figures come from ``io_timing.json`` of run 009 on seeds 3 and 4
(``flow/post_route.py``). nextpnr 0.11 gives the edge-clock and global
clock nets zero delay and has no clock-to-pad or pad-to-register figure
for the I/O buffers, so every clock skew and buffer delay below is an
assumed figure, and the routed figures cover only the fabric and I/O
logic connections.

15.1 ADC capture
----------------

Each lane runs at 500 Mb/s (2 ns unit interval) with the DCO edge
centred in the data eye. DELAYG in ECLK_CENTERED mode matches the data
delay to the edge clock insertion delay, so the DCO edge stays centred
at IDDRX2F. The window is budgeted below.

=======================================================  ========
Item                                                     ps
=======================================================  ========
Unit interval                                            2000
ADC data-to-DCO skew, plus or minus 150 (assumed)        -300
DCO duty-cycle error, plus or minus 100 (assumed)        -200
Board skew, plus or minus 50 (assumed)                   -100
DCO jitter, plus or minus 50 (assumed)                   -100
IDDRX2F setup and hold, centred clock (assumed)          -600
Margin, split on both sides                              700
=======================================================  ========

The routed design places every lane's DELAYG and IDDRX2F in the I/O
logic of its own pad, so the data path from the pad to the input
register is the dedicated 0.05 ns connection on every lane of both
ports, and the DELAYG is in ECLK_CENTERED mode with DEL_VALUE 0. The
edge clock reaches all seven I/O logic cells of a port from one
ECLKSYNCB, and nextpnr gives that net no delay, so the lane-to-lane
clock skew is the assumed part of the board skew above. The IDDRX2F
outputs reach the gearing registers in 0.6 to 2.7 ns, a path inside the
SCLK domain that nextpnr times (ADC SCLKs at 243.9 to 276.7 MHz in run
009, against 125 MHz).

15.2 Link lane skew
-------------------

All ten lanes leave one bank on one edge clock. The receiver aligns each
lane separately, so the skew only has to stay inside its deskew range.
The budget is held to half a unit interval so that a receiver with one
common phase also works.

=======================================================  ========
Item                                                     ps
=======================================================  ========
ODDRX2F output skew across bank 6 (assumed)              200
Board length mismatch, 10 mm (assumed)                   70
Total lane-to-lane skew                                  270
Limit, half a unit interval                              1000
=======================================================  ========

In the routed design all ten ODDRX2F sit in the I/O logic of their own
pads in bank 6 on edge clock 1 and the core clock, both nets without
delay in nextpnr, so the skew at the pins is the assumed output skew
above. The link words reach the ODDRX2F data inputs from the framer's
output register in 0.55 to 1.87 ns, inside the core clock that nextpnr
times.

15.3 SDRAM
----------

Every SDRAM output leaves a register in the I/O cell of its pin on the
core clock, and so do the tristate controls of the DQ pins, one per pin.
The controller decides each of them two clocks ahead, and a plain pad
stage register between the controller and the I/O cell keeps the command
logic away from the die edge. The SDRAM clock is
forwarded inverted by an ODDRX1F on the core clock, so it rises 4 ns
after the core edge that launches commands and write data. Read data
passes a DELAYG (``DQ_DELAY``, 0 steps) into the input register of its
I/O cell on the core clock, four clocks after the READ command leaves
its register (``READ_LATENCY`` 7, counted from the controller's
decision).

The routed design places every one of these registers in the I/O logic
of its pin, so only the dedicated connection of the I/O cell (0.10 ns,
0.05 ns for the tristate control) lies between a register and its pad,
where the fabric registers of the release had 0.8 to 4.2 ns of routing
at seed 3. The margins are derived in the SDRAM Interface Budget
document with every assumed board and device figure. Commands and write
data keep +1.6 ns of setup and +2.3 ns of hold, and read data +0.2 ns of
setup and +1.0 ns of hold. The read capture stays on the core clock,
because an I/O cell has one clock for its input, output and tristate
registers, and the read margins must be checked again against the
fitted part.

A capture read answers within 30 core clocks of its strobe, against the
32 after which the host port completes the access with error (section
5.7 of the Interface document), because a read goes ahead of a due
refresh. The refresh period is 941 core clocks, so a refresh held back
behind one read still follows the one before within 7.8125 us.

15.4 Host port
--------------

SCK is 64 ns with halves of at least 24 ns (section 4.2 of the Interface
document). The core detects an SCK edge two to three core clocks
(16 to 24 ns) after it, and samples IO in the same clock, when the host
has held IO stable since its falling edge 32 ns earlier. Each read
nibble is launched after the detected rising edge on which the host has
just sampled the previous nibble, so it has a full period to reach the
host.

=========================================================  ========
Item                                                       ns
=========================================================  ========
SCK period, from the host's sampling edge                  64
Edge detection, at most 3 core clocks                      -24
Launch register                                            -8
Output buffer, LVCMOS33 at 8 mA, slow slew (assumed)       -6
Board (assumed)                                            -1
Host setup (assumed)                                       -5
Setup margin at the host                                   20
=========================================================  ========

The nibble changes no earlier than 18 ns after the host's edge (two core
clocks and 2 ns of output delay, assumed), against a host hold time of
2 ns (assumed).

The routed design gives the fabric parts of these paths. SCK, CS_N and
IO reach their first synchronizer flops in 1.5 to 3.8 ns, which only
shifts the sampled edge within the two-to-three-clock detection window.
The read nibble reaches the output pad from its register in 3.8 to
4.6 ns of fabric routing, which comes on top of the items of the table
and leaves a setup margin at the host of 20 - 4.6 = 15.4 ns, with the
output buffer still assumed. The output enable arrives in 0.6 to 0.8 ns.

A nibble launched after the detected falling edge would reach the pin
about 38 ns after that edge, later than the next rising edge 32 ns after
it.

16. Figures checked against the requirements
============================================

Every rate, pair count and table total of the requirements was
recomputed, and all agree: 6 lanes x 2 bits x 250 MS/s = 3 Gb/s per
port, 6 x 15.625 = 93.75 MS/s, 24 x 3.90625 x 32 = 3.0 Gb/s,
2 x 2 x 15.625 x 16 = 1.0 Gb/s, 8 + 10 = 18 and 8 pairs, and the table
totals of 47,800 LUTs, 116 RAMs and 108 multipliers. Two figures needed
a reading:

- The engines run at "three quarters of the sample clock". This holds
  for the 125 MHz tuner clock (93.75 = 0.75 x 125), not for the 250 MHz
  ADC sample clock (0.375). The external 93.75 MHz is kept.
- The usable SDRAM bandwidth of about 1.4 Gb/s is below the 1.96 Gb/s
  that the write plan reaches with the assumed timing (section 8.2). The
  external 1.4 Gb/s is kept as the budget.

The planned image of 51,800 LUTs is larger than the requirements'
estimate of 47,800 because the masks need more arithmetic (section 5).
The device total of 83,640 LUTs is the limit that is held.

17. Crossing analysis
=====================

After routing, ``flow/post_route.py`` runs inside nextpnr-ecp5 and writes
the files below next to the run's report. ``flow/summarize_pnr.py``
judges them. A run is clean only when every file is present, every
crossing row names its mechanism and meets its bound, and every
multiplier keeps its synthesized clock in a DSP block of that clock
alone.

==========================  ================================================================
File                        Content
==========================  ================================================================
``crossings.json``          one row per source clock, sink clock and sink register group
``dsp_clocks.json``         register clocks of every MULT18X18D, routed and synthesized
``clock_delays.json``       routed delay from each PLL output to the register clock pins
``placement.json``          placed cells for the placement picture
``post_route_errors.json``  traceback of a section that failed, whose own file is then absent
==========================  ================================================================

17.1 DSP blocks and their clocks
--------------------------------

The LFE5U-85F has 39 DSP blocks, 13 in each of the multiplier rows 10,
34 and 58, at x0 = 4, 13, 22, 31, 40, 49, 58, 69, 78, 87, 96, 105 and 114.
A block holds four MULT18X18D at x0 + z for z = 0, 1, 4 and 5 and two
ALU54B at z = 3 and 7, and its cells share four clock, four clock-enable
and four reset lines. In nextpnr's routing graph the cells at z 0, 1 and
3 take CLK0 to CLK3 from the CIB tile at x0 + 1, and those at z 4, 5 and 7
from the CIB tile at x0 + 6. A block never spans two rows.

nextpnr-ecp5 0.11 accepts up to four clocks in a block. When routing
starts it renumbers the clock pins of each block so that a clock sits on
the same CLKn for every cell of the block. The first clock keeps CLK0, a
second is moved to CLK1, the moved multiplier's ``REG_*_CLK`` parameters
are renamed to CLK1, and its CLK0 pin is connected to the first clock
although none of its registers uses it. The log shows each move, for
example ``DSP: MULT18X18D 'mult_b0.mult': Connection to CLK0 remapped to
CLK1``. nextpnr's timer takes every MULT18X18D register as clocked from
CLK0, so the registers of a moved multiplier are timed against the other
clock. Their paths within their own domain drop out of both clocks'
figures and appear as cross-domain delays instead. The crossing analysis
of runs 003 and 004 read CLK0 as well, which gave their multiplier rows
between the core and engine clocks.

The test design ``tests/cases/crossing/dsp_two_clocks.v`` has two
registered multipliers on ``clk_a`` (125 MHz) and two on ``clk_b``
(93.75 MHz) with no path between the clocks. It was synthesized with
``synth_ecp5 -nowidelut`` and placed with ``--placer static`` in three
layouts by ``python3 flow/check_crossings.py --dsp-experiment``. The
bitstream is read from the ``--textcfg`` output, where
``MULT18_z.REG_*_CLK`` selects the clock line and the CIB arc
``JCLKn G_HPBXmm00`` feeds it, and the clock on each row line is the
routed net that nextpnr binds to that wire. The results are given below.

==========  ==============================  ==================  ============================  ===================
Layout      Multipliers                     Moved by nextpnr    Bitstream                     nextpnr cross-clock
==========  ==============================  ==================  ============================  ===================
shared      all four in block X4/Y10        mult_b0, mult_b1    own clock, ``clk_b`` on CLK1  3.34 and 1.54 ns
separate    pairs in X4/Y10 and X13/Y10     none                own clock, all on CLK0        none
free        placer's choice, two blocks     mult_a0, mult_a1    own clock, ``clk_a`` on CLK1  1.88 and 3.62 ns
==========  ==============================  ==================  ============================  ===================

In every layout each multiplier's registers run on its own clock in the
bitstream, so a shared block is not a hardware fault. It is a timing
fault, because nextpnr reports paths between the two clocks that the
design does not have and leaves the real ones of the moved multipliers
unconstrained. In the free layout the placer put one multiplier of each
clock into blocks X49/Y34 and X69/Y58 without being forced to.

The same holds for the full design. Run 004 seed 3 was rerun with the
new post-route pass (the netlist of run 004, same options), and its routed configuration is identical to the recorded one
byte for byte. A second run of the same seed added ``--pre-place
flow/dsp_rules.py``. ``python3 flow/check_crossings.py --bitstream RUN``
compares each multiplier's clock select, the CIB arc that feeds it and
the routed clock on that row line with the synthesized netlist. The
figures of both runs are given below.

=========================================  ========================  ============================
Figure, seed 3                             Run 004 placement         With ``flow/dsp_rules.py``
=========================================  ========================  ============================
Multipliers moved to CLK1                  32 (18 tuner, 14 engine)  0
DSP blocks holding two clocks              21                        0
Bitstream clock differing from netlist     0 of 136                  0 of 136
Core clock                                 108.46 MHz                114.09 MHz
Engine clock                               94.32 MHz                 102.39 MHz
nextpnr core to engine, engine to core     6.97 and 8.63 ns          4.93 and 2.06 ns
Router time                                2,066 s                   1,049 s
=========================================  ========================  ============================

The 8.63 ns engine-to-core figure of run 004 ends at input A17 of
``engine_cluster.engine[1].channel_engine.mac_array.lane[1].mult_i.mult``,
an engine multiplier moved to CLK1, so it is an engine path and not a
crossing. Seeds 1, 2 and 4 of run 004 moved 34, 31 and 42 multipliers.

``flow/dsp_rules.py`` is a ``--pre-place`` script that groups the
MULT18X18D and ALU54B cells by the clock of their registers and gives
each clock one rectangle of whole DSP blocks. A clock that needs more
than a row gets adjacent whole rows, and any other clock gets a run of
blocks in one row, widened by the spare blocks. Cells already bound keep
their bels, and their blocks go to their clock first. ``DSP_RULES_ROWS``
can name the rows of a clock (``core_divider=58;CLKOS2=10,34``). A region
of the two rows 10 and 58, which are not adjacent, did not converge with
the static placer at full size, where the multiplier overlap stayed at
16.9 % after 2,286 iterations, and that is why every region is one
rectangle. On the full design the rule put the 88 engine multipliers on
rows 10 and 34 and the 48 tuner multipliers on row 58. That is not the
floorplan of section 14, and the run tests the rule, not a layout.

The floorplan script ``flow/floorplan.py`` puts the tuner multipliers on
row 34 only and the engine multipliers on rows 10 and 58 only. Because a
block lies in one row, this alone keeps every block to one clock, on
three conditions. Every multiplier must be held by a region, which the
name patterns do for all 136. The static placer must respect the
regions, which it did for ``flow/dsp_rules.py``. A boundary between
regions of two different clocks within a row must fall between blocks,
that is between x0 + 7 and the next x0. The boundaries at x = 63 fall
inside block X58, which is harmless only because both sides hold the
same clock. ``flow/dsp_rules.py`` replaces the region of every cell it
constrains, so it must not be run together with the floorplan. The
post-route check confirms the result on every run either way.

17.2 Crossing analysis
----------------------

The analysis walks back from every sequential data pin through LUTs,
carry chains, muxes and LUT-RAM read ports to the registers that launch
the data. It names each register's clock by the cell pin that drives it,
through DCCA, DCSC and ECLKSYNCB (for example
``clock_reset.core_divider.CDIVX``). A path whose source clock differs
from the sink clock joins the row of its sink group, which is the
register name without its bit index. The delay of a path is its routed
net delays plus 0.45 ns per logic level (assumed for speed grade 8). The
register clock of each primitive is taken as follows.

=============  ==================================================================================
Cell           Clock of a pin
=============  ==================================================================================
TRELLIS_FF     CLK
LUT RAM        WCK for the write port, whose read port is combinational
DP16KD         in the 36-bit pseudo dual-port mode CLKB for data out, CEB, OCEB and ADB5 to
               ADB13 and CLKA for the rest, in other modes the port letter of the pin
MULT18X18D     the pin that ``REG_INPUTA_CLK``, ``REG_INPUTB_CLK``, ``REG_INPUTC_CLK`` or
               ``REG_OUTPUT_CLK`` names after nextpnr's renumbering, and an unregistered output
               passes on the clocks of its registered inputs
IOLOGIC        CLK
=============  ==================================================================================

A dual-clock DP16KD gets a row of its own with zero delay, because its
crossing lies inside the array. Each row must match one mechanism of the
table in ``flow/summarize_pnr.py`` by its sink group, every source group
and its logic levels, and a row that matches none fails the summary. Its
bound is unchanged, the faster of the two periods, or two sink periods
for data read from a LUT RAM. The mechanisms, taken from the RTL, are
listed below.

========================================  ============================================================================
Mechanism                                 Sink groups
========================================  ============================================================================
Gray-coded pointer                        ``tuner_bus.write_gray_meta`` and ``sense.point0_a`` to ``point5_a``, no logic
phase-clock retiming                      ``sense.point1_c`` to ``point5_c`` and ``clock_reset.rise_60`` and its kin
reset synchronizer                        core, engine and SCLK reset pipes from ``core_hold``, ``domain_hold``,
                                          ``capture_reset``
two-flop synchronizer                     any ``*_meta`` and the ``*_sync`` pairs of ``clock_reset``, no logic
handshake                                 ``apply_*`` of each engine, ``read_hold`` and ``stat_data``
LUT-RAM ring read two clocks after write  tuner bus ``fill_*``, ``hand_good``, ``next_index``, ``state``, ``flush_count``,
                                          ``read_binary``
LUT-RAM ring read ten clocks after write  ``adc_port_*.read_data``
block RAM ring read by time tag           ``output_ring.*_half.ram``
quasi-static configuration                ``capture.word`` from ``lane_slip_held`` and ``bit_swap_held``, and the
                                          IDDRX2F resets
========================================  ============================================================================

The crossings file of run 004 seed 3 carries
the old rows with one example source each, and it gives 67 rows with a
mechanism and 18 without. Fourteen of those are the multiplier rows
(``mac_array.level1_i`` and ``level1_q``, ``channel_mixer.shifted_i`` and
``shifted_q``, ``gain_stage.out_q`` and ``power_sample`` of the engines,
``droop.sum``, ``halfband.sum_0`` to ``sum_2`` and the four
``mixer.mix_*`` of the tuners). Four are ``output_ring`` rows from the
old DP16KD rule, which gave DOA to the write clock and DIB to the read
clock in the pseudo dual-port mode. On the rerun of the same routed
design the new pass gives 69 rows, all with a mechanism and within their
bounds. The 67 rows common to both agree in bits, delay and levels, the
16 artifact rows are gone and the two dual-clock ring rows are new.

The DSP clock check compares the clock of every MULT18X18D register
group with the synthesized netlist, read from ``SYNTH_JSON`` or else
from nextpnr's own ``--json`` argument and flattened through kept
hierarchies. It also requires the routed wire of each used CLKn pin to
carry the net on that pin, and it fails a block that holds two clocks
and a multiplier whose registers left CLK0. Every finding is printed as
``DSP CLOCK FAULT`` and fails the summary, and so does a missing
netlist.

17.3 Clock insertion delays
---------------------------

For every PLL output the pass follows the clock through ECLKBRIDGECS,
ECLKSYNCB, TRELLIS_ECLKBUF, CLKDIVF, DCCA and DCSC to the register clock
pins and sums nextpnr's routed net delays. The figures of the rerun of
run 004 seed 3 are given below. Minimum and maximum are equal in every
group (136 sense-point registers on the core clock, 32 on each phase
clock, 24 sampled port registers and 24 sampled tuner-bus registers).

==============  =========================  ==========================================  =========
Clock           PLL output                 Path                                        Routed
==============  =========================  ==========================================  =========
core            CLKOP                      ECLKBRIDGECS, ECLKSYNCB, ECLKBUF, CLKDIVF,  0.55 ns
                                           DCCA, global
phase 60        CLKOS                      DCCA, global                                0.15 ns
phase 120       CLKOS3                     DCCA, global                                0.15 ns
engine          CLKOS2                     DCCA, global                                0.15 ns
==============  =========================  ==========================================  =========

The core figure is made of 0.15 ns to the bridge, 0.05 ns to ECLKSYNCB,
0.20 ns to the edge-clock buffer, 0.00 ns to CLKDIVF and 0.15 ns to the
DCCA. nextpnr 0.11 has no delay for ECLKBRIDGECS, ECLKSYNCB,
TRELLIS_ECLKBUF and CLKDIVF and gives DCCA zero, and the global nets
from the DCCA to the registers have zero route delay in its model. The
figures therefore hold only the routed segments up to the DCCA inputs,
the same at every register, and the 0.40 ns by which the core clock
trails the phase clocks here is a lower bound. Neither the extra delay
of the core clock nor any register-to-register skew can be bounded from
nextpnr, so the 0.4 ns margin of section 11.1 and the 1.2 ns limit of
design review C1 still need data-sheet figures for the edge-clock cells
or a measurement at power-up.

17.4 What the analysis does not see
-----------------------------------

The following are outside the analysis and are not checked by it.

- The path inside a registered MULT18X18D from its input to its output
  registers, which nextpnr does not time either (section 3.1).
- Timing inside a block RAM or LUT RAM between write and read. The ring
  rows carry no delay, and their safety rests on the addressing of
  sections 4.2 to 4.4 and on the age checks of section 17.6.
- Whether a mechanism is used correctly. A row is named by register
  names, sources and logic levels, so a Gray counter that steps two bits
  at once, data that changes while its handshake is open, or two
  separately synchronized bits that are used together are not found
  here. The testbench checks of section 17.6 find them in simulation.
- The clock edge. Rows are kept per clock, so a transfer from one edge
  of a clock to the other edge of the same clock is no crossing here,
  and nextpnr times it.
- Hold at a crossing, paths from input pins, which have no clock, and
  ALU54B registers, which the design does not use and which fail the
  DSP clock check if they appear.
- Delays beyond nextpnr's model, as given above, and the 0.45 ns per
  level, which is an assumed figure.

17.5 Commands and results
-------------------------

The commands below were run on the netlist of run 004, the test designs
of ``tests/cases/crossing`` and ``tests/cases/hold_violation``, and the
committed constraints.

=====================================================  =========================================================
Command                                                Result
=====================================================  =========================================================
``python3 flow/check_crossings.py --selftest``         6 of 6 cases as expected, about 100 s
``python3 flow/check_crossings.py --dsp-experiment``   the three layouts above, about 80 s
summary of the recorded run 004 seed 3                 fails on 18 rows without a mechanism, the core clock and
                                                       the missing DSP and delay files
rerun of seed 3, then ``flow/summarize_pnr.py``        fails on the core clock and 53 DSP clock findings
seed 3 with ``flow/dsp_rules.py``, then the summary    fails on the core clock only
``flow/check_crossings.py --bitstream`` on both runs   0 of 136 multipliers differ from the netlist
``python3 flow/summarize_pnr.py --selftest``           the hold case fails with 1 hold violation, 2 ERROR lines
                                                       and nextpnr status 1, about 2 s
``python3 flow/check_clocks.py --selftest``            the constraints pass, and an engine clock of 75 MHz, a
                                                       dropped core clock and an unparsed statement fail
=====================================================  =========================================================

The self-test runs six small designs through the post-route pass and the
summary. The unsynchronized crossing of ``crossing_unsynchronized.v`` must fail with
``crossing status_b: NO MECHANISM`` and its synchronized form must pass.
The shared DSP block must fail and the separate blocks must pass, the
separate blocks compared with a netlist of swapped multiplier clocks
must fail, and a free placement under ``flow/dsp_rules.py`` must pass.
With the mechanism table bypassed the self-test reported the
unsynchronized case as wrong and exited with an error, a planted
exception in the clock delay section left ``post_route_errors.json`` and
failed the summary, and a changed clock select in a copied configuration
failed the bitstream check. No multiplier was moved to another clock line
in any floorplanned full run (runs 006 and 007).

The summary of a full-design run also fails on any hold violation or
ERROR line in the nextpnr log, on a non-zero exit status of place, route
and pack, on a missing bitstream and on a clock constraint in
``report.json`` that differs from section 11.2 by more than 0.1 %.
``flow/check_clocks.py`` holds every FREQUENCY statement of the LPF to
the same figures. The hold case launches from a clock taken through a LUT,
which reaches its register about 3 ns before the global clock reaches the
next one.

17.6 Testbench assertions
-------------------------

The crossing analysis shows that every crossing has a mechanism, but not
that the mechanism is used as intended. The testbench therefore checks
the protocol of every mechanism while the cases run. The checks are
written in ``tests/tb/crossing_checks.sv`` and bound to the RTL top level
by hierarchical name in ``tests/tb/crossing_monitor.sv``, which ``tb_top``
instances in every top-level case and in the four-state run. The ADC
unit testbench binds the port and clock checks to its twelve ports in
``tests/unit/adc_port/crossing_adc_ports.sv``, because it sets the bit
swap or lane slip of several ports at every start and runs the phase
calibration at other core clock delays. The loop-back and netlist builds
have no such names and leave the checks out.

A failed check is a testbench error, so the case fails, and the first
three failures of each check are printed with their time. At the end of
every run each check prints ``crossing NAME: N checked, M failed``, with
the shortest measured time where it measures one. Values that are still
unknown in the four-state run are not checked. The checks and their
rules are listed below.

====================  ====================================================================
Check                 Rule
====================  ====================================================================
``gray``              A Gray pointer or counter that crosses changes at most one bit per
                      clock of its own domain. The tuner-bus pointer may jump in its core
                      reset, while the engine reset holds the reader.
``phase_samples``     The six values that the SCLK phase decode uses in a core clock are
                      the counts sampled at the six points of the core period that started
                      four clocks earlier, in the order of section 11.4.
``phase_step``        A reading taken as valid is a clean step pattern (section 11.4),
                      and its sector is the position of the step.
``retiming``          A sample point register of a phase clock changes no sooner than
                      2.5 ns before and after the core edge that takes it. This is the
                      2.67 ns of section 11.3 less the largest calibration residual of
                      section 11.1. It is not checked in a core reset or after a failed
                      calibration, where section 11.1 gives no margin.
``calibration_hold``  The early and late readings hold still from reference clock 11 of
                      each calibration step to the decision at clock 15, and from clock 8
                      of the calibration start to its reading at clock 11.
``divider_check``     The two divider check results are never set together, and one is
                      set no sooner than two reference clocks after the other was cleared.
``reset_sync``        The core, engine and SCLK resets are set with their hold and released
                      on a rising edge of their own clock, no sooner than three, two and
                      two edges after the hold was released.
``reset_only``        STOP, RST and ALIGNWD of the core divider and the calibration failure
                      flag change only in a reference clock in which the core is held.
``held_settings``     The bit swap and lane slip of a port change only in a core clock in
                      which its SCLK logic is in reset.
``start_order``       The CLKDIVF and IDDRX2F resets of a port are released only after its
                      edge clock has been stopped for 8 core clocks, the edge clock starts
                      8 core clocks after both releases, and ALIGNWD is pulsed only while
                      the port is down.
``elastic_age``       A pair presented while the port is up was read from the elastic
                      buffer 70.7 ns or more after its write (section 4.4).
``entry_age``         Every tuner-bus entry that the reader takes was written in the lap of
                      the read pointer and before the second engine edge ahead of the one
                      that takes it, so it has waited two engine clocks or more.
``handshake``         The slot, entry and count of a commit transfer and the channel of a
                      status read hold from the request toggle until the acknowledge is
                      seen in the core. The status word holds from its acknowledge toggle
                      until the core toggles the request again.
``level``             A request, acknowledge, epoch, tag error toggle, engine reset or
                      core reset that crosses through two flops holds each level for two
                      destination periods or more (16 ns into the core, 21.33 ns into the
                      engine clock). The PLL lock holds for two reference periods.
``ring_age``          A ring word or frame table word that the slot reader uses was written
                      48 core clocks or more before its read (section 7.2). A tagged table
                      word without a loaded slot has no effect and is not counted as used.
``host_timing``       The host keeps the pin timing of section 4.2 of the Interface
                      document. SCK stays high and low for 24 ns each, CS_N falls 24 ns
                      before the first rising SCK edge, rises 24 ns after the last falling
                      one and stays high for 64 ns, and IO driven by the host stays still
                      from 24 ns before to 24 ns after each rising SCK edge.
``host_nibble``       The nibble that the slave takes at a detected rising SCK edge is the
                      one at the pins on that edge.
``host_turnaround``   The host and the slave never drive ``qspi_io`` at once. The
                      testbench host releases IO at the rising SCK edge after its last
                      nibble, the latest point of section 4.1 of the Interface document.
====================  ====================================================================

The rows of the crossing list of section 11.3 are numbered below in
their order and mapped to the checks that cover them.

===  ========================================================  =============================================
Row  Crossing                                                  Checks
===  ========================================================  =============================================
1    ADC SCLK to core, sample pairs                            ``elastic_age``
2    ADC SCLK to core and phase clocks, SCLK edge count        ``gray``, ``phase_samples``, ``phase_step``
3    phase 60, 120 to core, retimed samples                    ``retiming``
4    core to phase 60, calibration toggles                     ``calibration_hold``
5    core, phase 60 to reference, readings and check result    ``calibration_hold``, ``divider_check``
6    reference to core, core reset and calibration flag        ``reset_sync``, ``reset_only``
7    core to ADC SCLK, capture reset                           ``reset_sync``
8    core to ADC SCLK and edge, held port controls             ``held_settings``, ``start_order``
9    GPLL LOCK to reference and core                           ``level``
10   reference to link edge, core divider controls             ``reset_only``
11   core to engine, engine reset                              ``reset_sync``, ``level``
12   core to engine, tuner samples                             ``gray``, ``entry_age``
13   core to engine, commits, reloads, status read requests    ``handshake``
14   core and engine, requests, acknowledges, epoch, tag       ``level``
15   engine to core, channel words                             ``ring_age``
16   engine to core, status read data                          ``handshake``
17   external to core, QSPI SCK, CS_N and IO                   ``host_timing``, ``host_nibble``,
                                                               ``host_turnaround``
18   core to link edge, link words                             none
===  ========================================================  =============================================

Row 18 has no check, because both clocks of the ODDRX2F come from one
CLKDIVF and the link checker compares every word. Some rows are covered
in part only. In row 3 the ``rise_60`` and ``fall_60`` registers of the
divider check and the calibration take the phase clocks near the core
edges by design, so only their results are checked (rows 4 and 5). In
row 17 the nibbles that the slave drives are covered by the budget of
section 15.4 and not checked. In row 15 a word overwritten before its
read fails its tag and is sent as missing, which the link checker counts,
so ``ring_age`` sees used words only. Row 9 is a level from the PLL
model, and its check only shows that no lock change is shorter than two
reference clocks. The calibration never fails in the top-level cases,
so the calibration flag of ``reset_only`` changes only in the restart run
of the ADC unit testbench, which also changes the bit swap or lane slip
of three of its ports at every start.

The behavioural models have no metastability, so every reading of the
six sample points is a clean step and ``phase_step`` can only fail on a
faulty decode. The checks follow the names of the RTL, and a renamed
register stops the testbench build rather than the check.

``python3 tests/crossing_faults.py`` plants one misuse per fault in a
copy of the RTL under ``build/xmon/fault<n>``, builds the testbench on the
copy and runs one case. A fault is caught when its check fails more
often than on the unchanged design in the same run, and the script fails
if any fault is not caught, does not apply or does not build. The faults
are listed below, each with the check that must catch it.

=====  ==============================================================  ====================  =============
Fault  Misuse                                                          Check                 Run
=====  ==============================================================  ====================  =============
F1     ADC write counter stepped in binary                             ``gray``              full_mixed
F2     tuner-bus write pointer sent in binary                          ``gray``              full_mixed
F3     sample point 1 decoded a clock early                            ``phase_samples``     full_mixed
F4     step rule dropped, with point 1 a clock early                   ``phase_step``        ADC unit
F5     edge between points 1 and 2 decoded as sector 2                 ``phase_step``        ADC unit
F6     sample point 1 taken by the core rising edge                    ``retiming``          full_mixed
F7     CLKOS phase step moved into the read window                     ``calibration_hold``  full_mixed
F8     divider check results set together                              ``divider_check``     full_mixed
F9     engine reset released after one flop                            ``reset_sync``        full_mixed
F10    core divider ALIGNWD pulsed while the core runs                 ``reset_only``        full_mixed
F11    bit swap latched at the end of Settle                           ``held_settings``     ADC unit
F12    ADC edge clock started in the clock of the divider release      ``start_order``       full_mixed
F13    elastic buffer read one clock early                             ``elastic_age``       full_mixed
F14    tuner-bus write pointer used after one flop                     ``entry_age``         full_mixed
F15    commit transfer closed before its acknowledge                   ``handshake``         full_mixed
F16    status word reloaded in every engine clock                      ``handshake``         protocol_p2
F17    engine epoch sent as a one-clock pulse                          ``level``             reset_domains
F18    tuner output 45 core clocks later (``TUNER_DELAY`` 100)         ``ring_age``          full_mixed
F19    host nibble taken at the falling SCK edge                       ``host_nibble``       full_mixed
F20    host SCK at 25 MHz (20 ns halves) in a copy of the stimulus     ``host_timing``       full_mixed
F21    host releases IO 30 ns after the turnaround edge (stimulus)     ``host_turnaround``   full_mixed
=====  ==============================================================  ====================  =============

F4 needs two changes, because without metastability no reading is
unclean unless a sample point is also misplaced. F18 leaves the link
words unchanged, since the output still reaches the ring before its
read, so only ``ring_age`` finds it.

The results on the design are given below.

=========================================  ==========================================================
Command                                    Result
=========================================  ==========================================================
``sh tests/run_tb.sh``                     every check passes in every CI case
``sh tests/run_tb.sh --icarus``            every check passes
ADC unit testbench at core clock delays    every check passes, also in the runs with the longer
of 0, 0.6, 1.2 and 1.8 ns                  ECLKSYNCB synchronizer and the PLL restart
``python3 tests/crossing_faults.py``       21 of 21 faults caught in 940 s, two builds at a time (run 013)
=========================================  ==========================================================

The shortest times measured in the CI top-level cases are listed below
against their rules.

=================  ==========================  ============================
Check              Rule                        Shortest
=================  ==========================  ============================
``elastic_age``    70.7 ns                     76.3 ns (74.5 ns in the ADC
                                               unit testbench)
``entry_age``      two engine clocks, 21.3 ns  26.7 ns
``ring_age``       48 core clocks, 384 ns      389.3 ns (48.7 core clocks)
``retiming``       2.5 ns                      2.50 ns
``level``          16 ns and 21.33 ns          512 ns
=================  ==========================  ============================

``entry_age`` finds a misuse of the tuner-bus FIFO after a loss of PLL
lock. The engine clock runs again from the relock, but the core clock
stays stopped until the phase calibration starts the edge clock, 0.84 us
later in core_reset_host. Neither ``rst_engine`` nor the power-up reset
of the engine cluster can assert in that time, because both come from
core-clock registers (``domain_hold[0]`` of ``clock_reset`` and the
cluster's copy of ``rst_core_early``). The bus reader, still in its run
state, takes one entry per engine clock from a FIFO whose writer has
stopped and reaches entries of the previous lap (write pointer 12 taken
as read pointer 28 in core_reset_host, 6 as 22 in latency and
reset_release). Its tag check then flushes the bus, and the engines are
reset at the first core edges. No word reaches the link, which is
stopped with the core clock and then held in reset.

18. Power and ingress report
============================

The host can read the input power and the ingress floor of every channel
over an interval that it sets, so the headend can watch channel levels
and narrowband ingress without asking the demodulator. Each engine
forms a power sample for every output slot of its channels and sums
them over blocks of 16 output slots. At the end of each block it hands a
block record to the engine cluster, which merges the records of the four
engines into one dual-clock FIFO to the core domain. The report unit in
the core domain accumulates the records of each channel over the
interval, keeps the floor and the peak of the block means and publishes
a snapshot of all 24 channels at the end of every interval. The link
frame and the pins are not changed.

18.1 Power sample
-----------------

The power sample is taken from the filter output before the AGC gain,
at the fixed scale that the gain stage applies for gain codes 0 to 3.
With the 43-bit filter outputs ``acc_i`` and ``acc_q`` of section 5 of
the Datapath Arithmetic document and the class number ``d`` (0 for A, 1
for B, 2 for C), the engine forms

.. code-block:: text

   r_i = sat18(((acc_i >>> (16 + d)) + 1) >>> 1)
   r_q = sat18(((acc_q >>> (16 + d)) + 1) >>> 1)
   pw  = floor(r_i^2 / 16) + floor(r_q^2 / 16)

where ``sat18`` saturates to the signed 18-bit range. The gain code
does not enter ``pw``, so an AGC step does not move the report. The
largest sample is ``2 x 2^34 / 16 = 2^31`` (both parts at -131,072), so
``pw`` is an unsigned 32-bit number.

An output slot is counted when all of the following hold, and only then.
The channel's entry is loaded and enabled, the window completes an
output, and the output's valid flag (bit 1 of the link data word of
section 3.3 of the Interface document) is set as the engine writes it.
The entry is the one the output was built from, so the last output
before a retune counts under the old entry's enable. Outputs of a port
that is down, of an incomplete window and of the first windows after a
retune or a reload are therefore not counted. A deadline miss in the
core, which does not occur in a correct design, does not change the
count.

The squares take one multiplier per engine, added beside the two AGC
multipliers, in two consecutive clocks of the output's window. The AGC
multipliers are free in two of the four clocks of each window, but
steering a third pair of operands to them costs more LUTs than the
engine growth limit of section 18.8 leaves. This raises the multipliers
to 23 per engine and 140 in the design.

18.2 Blocks
-----------

A block is 16 output slots of the channel's class. Blocks are aligned to
the number of the frame that carries the output on the link, which is
``G + 3`` for the outputs of group ``G`` (section 7.1). A block of class
A covers frames ``4m`` to ``4m + 3``, class B frames ``8m`` to
``8m + 7`` and class C frames ``16m`` to ``16m + 15``. The output slot
that ends a block is the last of its class in frame ``F`` with
``F mod 2^(2 + d) = 2^(2 + d) - 1``. That is quarter 3 in class A,
quarter 2 in class B and quarter 0 in class C. An output slot is a
window that completes an output. The windows of the last old group that
a change to a longer class leaves without an output (section 3.3 of the
Channel Hand-off and Context Pipeline Protocols document) are no output
slots, so they neither count nor end a block.

Each engine keeps per slot a block sum of 36 bits, a valid count of 5
bits and two flags. At every output slot the sum grows by ``pw`` and the
count by one if the output is counted. At the slot that ends a block the
engine pushes one block record, counted or not, and clears the sum, the
count and the flags. The largest block sum is ``16 x 2^31 = 2^35``, so
36 bits never wrap. The block record is given below.

=========  =====  ===============================================================
Bits       Width  Field
=========  =====  ===============================================================
[63:59]    5      channel, ``4 x slot + engine``
[58:43]    16     group ``G`` of the output slot that ends the block, modulo 2^16
[42]       1      retuned, the block was restarted by an entry taking effect
[41]       1      port down, an output slot of an enabled entry in the block had
                  its newest sample flagged port-down
[40:36]    5      valid count, 0 to 16
[35:0]     36     block sum
=========  =====  ===============================================================

A record is pushed for every slot that ends a block, whether the slot's
entry is loaded or enabled or not. A slot that has never been loaded
runs as class A, so it pushes a record with a zero count every four
frames. At full class A load all 24 channels end their blocks in the
same frame, which gives 24 records in quarter 3 of one group, at most
one record per engine in each four-clock window.

18.3 Retune, reload and engine reset in the engine
--------------------------------------------------

An entry takes effect at the MAC write-back of the first window after
the frame boundary that completes an output (section 7.3). The output
of that window was built from the old entry and is counted in the old
block. If that slot ends a block, the record is pushed first and the
entry then takes effect, in that order, and the record carries the old
block. Otherwise the partial block is discarded. In both cases the next
block starts empty with the retuned flag set, and it ends at the next
block end of the new class. A reload after an engine reset is an entry
taking effect and is handled the same way. Neighbouring slots are not
touched.

An engine reset clears every block sum, count and flag of that engine,
and the engine pushes no record while it is in reset. A record pushed
before the reset still enters the FIFO. For a reset whose first lost
frame is ``F0`` (section 12), block ends in groups ``F0 - 3`` to
``F0 - 1`` may push their records, and from group ``F0`` on none does
until the reload. The report unit marks the loss with its own flag
(section 18.5).

18.4 Record FIFO
----------------

The engine cluster merges the four engines' records in a fixed order.
Engine ``e`` writes its record into the FIFO in clock ``e`` of the
window after the one in which it was pushed, so four records of one
window enter in four clocks and no record waits. The FIFO is 16 words of
64 bits in LUT RAM, written on the engine clock and read on the core
clock, with Gray pointers and two-flop synchronizers (crossing list of
section 11.3). The core reads one record per core clock, and a read of
``REPORT_COUNT`` holds the FIFO for one clock (section 18.6). The engines
write at most one record per engine clock, 24 in a burst, and the core
reads at 125 MHz, so the fill stays below 8 (16 is kept). A write that
finds the FIFO full is dropped and counted in ``REPORT_ERRORS``.

18.5 Intervals
--------------

An interval is ``2^k`` frames, ``k`` from 4 to 16 (16.4 us to 67.1 ms),
set for every channel at once in ``REPORT_CTRL``. Intervals are aligned
to frame numbers that are multiples of ``2^k``, and the frame numbering
is that of the ``FRAME`` register and the link header, which starts at
zero at the release of the core reset. A record belongs to the interval
that holds its carrying frame ``F = G + 3``. The record carries ``G``
modulo 2^16, so the report unit takes for ``F`` the frame number within
2^15 frames of the current one that equals ``G + 3`` modulo 2^16.
Because ``k`` is at least 4 and a block is at most 16 frames long, a
block never straddles an interval.

A change of ``k`` takes effect at the next frame number that is a
multiple of ``2^max(old k, new k)``, so every interval is ``2^k`` frames
long and aligned. From ``k = 4`` to 6 in frame 1000 the intervals are
992 to 1007 and 1008 to 1023 with ``k = 4``, then 1024 to 1087 with
``k = 6``. The frame that takes the change is always after the frame
of the write, so a write in frame 1024 takes effect at 1088 in that
example. A later write before that frame replaces the pending value,
and the maximum is taken with the ``k`` in force. ``k`` is 4 after a
core reset, and intervals 0 and 1 (frames 0 to 15 and 16 to 31) are
open from the release, so the engine reset of power-up or of a core
reset flags both.

The report unit keeps three banks of per-channel state, because the
records of an interval are still arriving when those of the next one
begin (the last records of an interval leave the engines about three
frames before the core's frame counter reaches the boundary). For each
channel and interval a bank holds the values below.

============  =====  ==============================================================
Value         Width  Update by a record of the channel
============  =====  ==============================================================
count         19     plus the record's valid count
sum           50     plus the record's block sum
floor         32     smallest block mean of the complete blocks
peak          32     largest block mean of the complete blocks
flags         3      retuned and port down ORed in, complete block seen
============  =====  ==============================================================

A block is complete when its valid count is 16, and its mean is its sum
divided by 16, truncated to 32 bits. The count reaches at most
``4 x 2^16 = 2^18`` outputs (class A over the longest interval), and
the sum at most ``2^18 x 2^31 = 2^49``, so 19 and 50 bits never wrap.

Block ends of one channel are at least four groups apart, and a block
record is pushed in the window of quarter 0, 1 or 3 of the frame after
its group, for class A, B and C. Two records of one channel are
therefore at least 3.25 frames apart. The report unit reads a channel's
values from block RAM and writes them back four core clocks later, so
the update needs no bypass. A simulation check in the report unit
requires three frames between records of one channel.

A bank is cleared when it is given to a new interval, by marking each
channel empty, so the first record of a channel writes its values
instead of adding to them.

The interval that ends before frame ``B`` is closed in the first core
clock of frame ``B + 1``, and a record taken from the FIFO from that
clock on is late for it. Its last records come from group ``B - 4``,
which the engines finish before the link reads it in frame ``B - 1``
(section 7.2), and they cross the FIFO in a few core clocks, so one
frame of margin is left. Records of the interval after the next one
start at group ``B + 2^k - 3`` at the earliest, at least 13 frames
later, so the closed bank is free to be reused. A record that arrives
for a closed interval, or for an interval more than one ahead of the
open one, is dropped and counted in ``REPORT_ERRORS``. This does not
occur in a correct design.

The engine reset flag of an interval is set when the core sees the
engine domain in reset (``STATUS[9]``) in any core clock in which the
interval's bank is open, or in the 8 frames (1,024 core clocks) after
the first clock in which the release is seen. ``STATUS[9]`` is taken
through one register. A bank is open from the publish that gives it to
its interval (section 18.6) to the close of the interval. The 8 frames
cover the reload of every channel, which section 5.8 of the Interface
document bounds, and the three frames until the first reloaded output is
carried.

18.6 Snapshot
-------------

Once the last update of the closed bank has been written, the report
unit publishes the closed bank as the snapshot, steps the 16-bit
sequence number, records the interval's first frame and ``k`` in
``REPORT_STATUS`` and ``REPORT_FRAME``, and sets ``IRQ_STATUS[4]``.
``REPORT_STATUS`` shows the new snapshot from core clock
``128 (B + 1) + 7``. The sequence number steps from 65,535 to 1, so that
0 keeps its meaning. The bank of the previous snapshot is then given to
the interval after the next one. While ``REPORT_CTRL`` hold is set at
the close, the close publishes nothing. The closed bank is given to the
interval after the next one and the interval is counted in
``REPORT_DROPPED``, so the snapshot under the host's sweep does not
change.

The report unit takes every host request through an input register,
because the host registers and the bank RAMs lie far apart on the die,
so it receives a request in the clock after the host port's strobe. A
register value is read in that clock.

A channel's figures are read through a latch. A read of the channel's
first report word copies all of the channel's snapshot values and the
snapshot's sequence number into the latch in one core clock, the third
after the one in which the report unit receives the read, and the
channel's other report words return the latch. A read of those words
for another channel than the one latched completes with error status
and returns zero. A latch read and a publish in the same core clock
give the old snapshot, and the latched sequence number tells which one
was read. A channel that received no record in the interval reads zero
in every value and in the retuned and port-down flags, with the
no-complete-block flag set and the engine reset flag of the interval.
After a core reset no channel is latched, so the other report words of
every channel complete with error until the first word of one is read.

18.7 Resets and lost clocks
---------------------------

The report is affected by the domain resets as listed below.

==================  ================================================================
Event               Effect on the report
==================  ================================================================
core reset          every bank, the snapshot, the latch, the sequence number, the
                    counters and ``REPORT_CTRL`` cleared to their reset values
engine reset        no records from the engines, the engine reset flag set on the
                    open intervals (section 18.5), the report registers stay readable
link, port or       none in the report unit; a lost or restarting port makes its
capture reset       channels' outputs not valid, so they are not counted and their
                    blocks carry the port-down flag
retune              only the channel retuned, section 18.3
change of ``k``     section 18.5; no interval is cut short
==================  ================================================================

18.8 Engine growth
------------------

The later change must grow each channel engine by less than a tenth. The
baseline is the synthesized ``channel_engine`` module of release 1.0
(``flow/synth.tcl`` on commit 31b12da), recorded in run 011. Every cell
type below must stay under 110 % of its baseline, and the check runs on
every synthesis in CI.

==================  ========
Cell                Baseline
==================  ========
LUT4                2,371
CCU2C               795
TRELLIS_DPR16X4     97
TRELLIS_FF          3,591
DP16KD              17
MULT18X18D          22
==================  ========

The multiplier of section 18.1 gives 23 of 22 (104.5 %). The block
sums take nine LUT-RAM cells (36 bits by 16), which is 106 of 97
(109.3 %), so the count and the flags of the six slots are flip-flops.
