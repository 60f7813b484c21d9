.. ---------------------------------------------------------------
.. interface.rst    Ports, link frame, host protocol, registers
.. ---------------------------------------------------------------

==========================================
butwal-chan Interface
==========================================

1. Top-level ports
==================

Every differential pair is named by its true (P) pin. The complement pin
is implied by the LVDS I/O standard. Ball assignments are in the pin and
bank plan of the specification and in ``constraints/butwal_chan.lpf``.

The top level ``butwal_chan_top`` has the following ports.

=================  =====  =====  ========  ===================================
Port               Dir    Width  Standard  Function
=================  =====  =====  ========  ===================================
``ref_clk``        in     1      LVCMOS25  25 MHz board reference
``adc_a_dco``      in     1      LVDS      ADC A data clock, 250 MHz
``adc_a_data``     in     6      LVDS      ADC A data lanes, 500 Mb/s
``adc_a_ovr``      in     1      LVDS      ADC A overrange, 500 Mb/s
``adc_b_dco``      in     1      LVDS      ADC B data clock, 250 MHz
``adc_b_data``     in     6      LVDS      ADC B data lanes, 500 Mb/s
``adc_b_ovr``      in     1      LVDS      ADC B overrange, 500 Mb/s
``link_data``      out    10     LVDS      link lanes, 500 Mb/s
``qspi_sck``       in     1      LVCMOS33  host serial clock, up to 15.625 MHz
``qspi_cs_n``      in     1      LVCMOS33  host chip select
``qspi_io``        inout  4      LVCMOS33  host quad data
``host_irq_n``     out    1      LVCMOS33  interrupt, active low, open drain
``sdram_clk``      out    1      LVCMOS33  SDRAM clock, 125 MHz
``sdram_cke``      out    1      LVCMOS33  SDRAM clock enable
``sdram_cs_n``     out    1      LVCMOS33  SDRAM chip select
``sdram_ras_n``    out    1      LVCMOS33  SDRAM row strobe
``sdram_cas_n``    out    1      LVCMOS33  SDRAM column strobe
``sdram_we_n``     out    1      LVCMOS33  SDRAM write enable
``sdram_ba``       out    2      LVCMOS33  SDRAM bank address
``sdram_a``        out    13     LVCMOS33  SDRAM address
``sdram_dqm``      out    2      LVCMOS33  SDRAM byte masks
``sdram_dq``       inout  16     LVCMOS33  SDRAM data
=================  =====  =====  ========  ===================================

2. ADC inputs
=============

Each ADC sends 12-bit two's complement samples at 250 MS/s. Lane ``l``
carries sample bit ``2l + 1`` in the bit time centred on the rising edge
of the DCO and bit ``2l`` in the bit time centred on the following
falling edge, so one sample takes one DCO period. The overrange lane
carries the sample's overrange flag in both bit times, and the flag
taken is the OR of the two. A board constant in ``PORT_CTRL`` swaps the
two bits of every lane for an ADC that sends them the other way.

3. Link
=======

3.1 Lanes
---------

The link sends one 40-bit word per core clock on ten lanes at 500 Mb/s.
Lane ``l`` carries bits ``4l + 3`` down to ``4l`` of every word, most
significant bit first, so a word takes 8 ns on the wire. No lane carries
a clock. The receiver runs from the same clock synthesizer and finds each
lane's sampling phase and word boundary from the training pattern and the
sync words.

3.2 Frame
---------

A frame is 128 words (1.024 us) in four quarters of 32 words. Word ``w``
of quarter ``q`` is laid out as follows.

=========  ====================  ====================================================
Word       Name                  Content
=========  ====================  ====================================================
0          ``SYNC``              ``40'hEE_EEEE_EEEE``, never scrambled
1          ``FRAME``             ``[39:38]`` quarter, ``[37:8]`` frame number, ``[7:0]`` zero
2          ``STATUS``            ``[39]`` port B up, ``[38]`` port A up, ``[37]`` capture running, ``[36:32]`` zero, ``[31:0]`` deadline misses since link reset
3          ``CCOUNT0``           channel configuration counts 0 to 7, channel 0 in ``[3:0]``, ``[39:32]`` zero
4          ``CCOUNT1``           channels 8 to 15
5          ``CCOUNT2``           channels 16 to 23
6          ``TCOUNT``            tuner configuration counts, tuner 0 in ``[3:0]``, ``[39:24]`` zero
7          ``CRC``               ``[31:0]`` CRC, ``[39:32]`` zero
8 to 31    ``CH0`` to ``CH23``   channel ``w - 8``
=========  ====================  ====================================================

The frame number counts from 0 at the release of the core reset and wraps
at 2^30. Words 2 to 6 are the same in all four quarters of a frame. The
port flags and the capture flag are sampled in the clock in which
``timebase = 128 F`` and the tuner counts one clock later. A port that
comes up at the boundary of frame ``Fr`` is shown up in the header of
frame ``Fr``. The channel
configuration counts and the miss count are taken just before word 0 of
the frame is built, so the miss count of ``STATUS`` covers the earlier
frames since the link reset.

3.3 Channel words
-----------------

A channel word carries one output sample.

===========  ============
Bits         Field
===========  ============
``[39:24]``  I
``[23:8]``   Q
``[7:2]``    gain code
``[1]``      valid
``[0]``      port up
===========  ============

The outputs of group ``G`` (tuner indices ``16G`` to ``16G + 15``) are
carried in frame ``G + 3``. The table below gives the quarter that
carries each output.

=======  ===================================  =========
Class    Output (newest index ``k``)          Quarter
=======  ===================================  =========
A        ``16G + 4q + 3``                     ``q``
B        ``16G + 8h + 7``                     ``2h``
C        ``16G + 15``                         0
=======  ===================================  =========

A channel word with no output in its quarter, or of a disabled channel,
is all zeros. So is the word of an output that a change to a shorter
class leaves out (section 3.3 of the Channel Hand-off and Context
Pipeline Protocols document), and such a word is not counted as a
deadline miss. An output that is not valid (section 5.4 of the datapath
arithmetic) carries zero I and Q with its gain code and port flag. Any
other output that the framer does not find in time is sent as all zeros
and counted as a deadline miss.

3.4 Scrambler
-------------

Words 1 to 31 of every quarter are scrambled by XOR with a PRBS23
sequence (x^23 + x^18 + 1). The 23-bit state ``s`` is set to all ones
before word 1 of quarter 0 of every frame. For each scrambled word the
generator runs 40 steps, each producing ``b = s[22] ^ s[17]`` and then
``s = {s[21:0], b}``. The first bit produced is XORed into bit 39. The
state does not advance during the sync words.

3.5 CRC
-------

The CRC is CRC-32 with polynomial 0x04C11DB7, initial value 0xFFFFFFFF,
no reflection and no final XOR. It is computed on the unscrambled words,
40 bits each, most significant bit first. The CRC sent in word 7 of a
quarter covers words 8 to 31 of the previous quarter followed by words 1
to 6 of its own quarter. The register is set to the initial value before
word 8 of every quarter and after every link reset. Training words are
covered as sent, like any other word, so the first CRC after training
covers words 8 to 31 of the last training quarter and words 1 to 6 of
its own quarter.

3.6 Training
------------

During training every word other than ``SYNC`` is ``40'hAA_AAAA_AAAA``,
unscrambled, which is a 1010 pattern on every lane. After a link reset
the lanes send 70 zero words (section 3.7). The rest of that frame is
then sent as training, followed by 16 full training frames. A write of
``LINK_CTRL.TRAIN`` gives 16 training frames from the next frame
boundary. The frame number still counts during training, no channel
word is requested and no deadline miss is counted. A receiver that
restarts on its own can lock to the sync words, which repeat every
256 ns, or ask the host for training.

3.7 Link reset
--------------

A link reset holds ``rst_link`` high for 64 core clocks, from the clock
edge at which ``clock_reset`` takes the request (edge ``R``). The zero
words on ``link_word`` follow from the framer's registers as shown below
(section 7 of the Unit Interfaces document).

=====================================================  ==============
Event                                                  Core edge
=====================================================  ==============
``rst_link`` rises                                     ``R``
first edge that samples the reset, ``link_word`` 0     ``R + 1``
last edge that samples the reset                       ``R + 64``
first word issued after the release                    ``R + 65``
that word reaches ``link_word``                        ``R + 71``
=====================================================  ==============

``link_word`` is therefore zero after edges ``R + 1`` to ``R + 70``, that
is for 64 + ``FRAMER_DELAY`` - 1 = 70 words. The zeros start one clock
after the reset rises, because ``link_word`` is a register, and end
``FRAMER_DELAY`` = 7 clocks after the release. The ODDRX2F lanes are not
reset by the link reset and delay every word by the same 28 ns, so the
pins carry exactly 70 zero words, the first one 28 ns after edge
``R + 1``. The word after them is never zero: it is ``SYNC``, a training
word or a scrambled word.

4. Host port
============

4.1 Protocol
------------

The host port is a QSPI slave in mode 0 (SCK idle low, data sampled on
the rising edge). Every phase uses all four data lines, most significant
nibble first. A transaction starts when ``qspi_cs_n`` falls and ends when
it rises.

The following commands are defined.

=========  ================  ==============================================================
Command    Name              Sequence after the command byte
=========  ================  ==============================================================
``0x02``   write             16-bit word address, then 32-bit data words
``0x0B``   read              16-bit word address, 8 dummy cycles, then 32-bit data words
``0x05``   read status       one turnaround cycle, then one status byte
=========  ================  ==============================================================

A command byte other than these is ignored to the end of the transaction
and does not set the error bit. The address increments after every data
word. A write word is performed when its last nibble arrives. A read
word is fetched during the dummy cycles, and the next one while the
current one is shifted out. The host holds the last address nibble, or
the last command nibble for ``0x05``, for the hold time of section 4.2
and must release ``qspi_io`` no later than the next rising SCK edge.
The slave drives ``qspi_io`` from the core clock after it detects that
edge, at least 16 ns after it, to the end of the transaction, so a host
that releases at the edge itself still leaves 16 ns for its turn-off
and the board. A burst read fetches up to two words
ahead, so a burst that ends one or two words before ``CAP_READ_DATA``
advances the read-back address once more than the words it returns.

The status byte reports the previous transaction. Bit 0 is an error (an
access to a unit in reset or a late reply as in section 5.7, a refused
commit or an unmapped address), and bit 1 a write that was dropped
because ``qspi_cs_n`` rose inside a word.

4.2 Timing
----------

SCK, CS_N and IO are sampled by the core clock through two-flop
synchronizers. Each read nibble is launched on the core clock after the
detected rising edge of SCK, the edge on which the host has just sampled
the previous nibble, so the nibble has a full SCK period to reach the
host. SCK must stay high and low for at least 24 ns each. IO driven by
the host must be stable from 24 ns before to 24 ns after each rising
SCK edge. CS_N must fall at least 24 ns before the first rising SCK
edge, rise at least 24 ns after the last falling SCK edge, and stay high
for at least 64 ns between transactions, so that the synchronizers see
every CS_N edge apart from the SCK edges.

The slave takes IO at the first core edge that sees SCK high, which is
at most one core clock after the SCK edge, or two when the SCK flop
resolves late. SCK and IO reach their first flops with up to 2.3 ns of
routing skew (section 15.4 of the Specification), so the
nibble must hold for 18.3 ns after the edge, and the 24 ns of hold keep
5.7 ns of that for the board.

5. Registers
============

Registers are 32 bits wide at word addresses. Reserved bits read as zero.
Writes to read-only registers are ignored without error. The access
types are R (read only), RW, W1P (write 1 to pulse) and W1C (write 1 to
clear).

Every register reads a defined value from the release of the core
reset. The Reset column gives it, where live means a value that follows
the design from the first clock. A value marked (configuration) is set
when the device is configured and is kept through core resets.

5.1 Global
----------

The global registers are listed below.

=========  ===============  ====  ================================================================  ==============
Address    Name             Type  Fields                                                            Reset
=========  ===============  ====  ================================================================  ==============
0x0000     ``ID``           R     ``0x42574348``                                                    ``0x42574348``
0x0001     ``VERSION``      R     design version                                                    design version
0x0002     ``RESET``        W1P   [0] PLL restart, [1] engine, [2] link, [3] port A, [4] port B,    0
                                  [5] capture
0x0003     ``STATUS``       R     [0] PLL lock, [1] port A up, [2] port B up, [3] engines ready,    live
                                  [4] link training, [5] capture running, [6] phase clock
                                  calibration failed, [7] latency not guaranteed, [13:9] domains
                                  in reset, same order as ``RESET``
0x0004     ``FRAME``        R     current frame number                                              0, then live
0x0005     ``IRQ_STATUS``   W1C   [0] port A lost, [1] port B lost, [2] capture done, [3] deadline  0
                                  miss, [4] report published
0x0006     ``IRQ_ENABLE``   RW    same bits as ``IRQ_STATUS``                                       0
=========  ===============  ====  ================================================================  ==============

``STATUS[6]`` is set when the phase clock calibration of section 11.1 of
the Specification ended past its search bound. ``STATUS[7]`` is set while
the latency of either port is not guaranteed, which is ``PORT_STATUS[7]``
of port A or of port B (section 5.2). It covers a failed calibration, a
core divider check that ended at its bound without a decision, and a
port start 2 or more sectors from the port's saved sector. The fixed
latency of section 7 of the Specification holds only while
``STATUS[7]`` is clear. The two clock causes are decided before the core
reset is released and hold until the calibration after the next GPLL
lock, so the host can read ``STATUS`` and every other register even when
they are set. The ports may then stay down.

A write of 1 to ``RESET`` bit 1 to 5 resets that domain alone, as given
in section 12 of the Specification. An engine reset is held back while
commits or an engine status read are open (section 5.8). A write of 1 to
bit 0 restarts the PLL, which is a core reset with a new GPLL lock, phase
calibration and divider check. The write completes normally, and the
host port is held from within 0.12 us of it until the core is released
again (section 12 of the Specification). Meanwhile it does not drive
``qspi_io``, so a read returns no data. The host polls ``ID`` or
``STATUS`` until they answer and then finds every register as after a
core reset, with the link training and both ports starting. ``STATUS[8]``
belongs to bit 0 and reads 0, since the host port is held for the whole
restart.

5.2 ADC ports
-------------

Port A is at 0x0100 and port B at 0x0140.

=========  ===================  ====  ==========================================================  ==================
Offset     Name                 Type  Fields                                                      Reset
=========  ===================  ====  ==========================================================  ==================
0x00       ``PORT_CTRL``        RW    [0] bit swap, [1] pattern check, [13:2] lane slip, 2 bits   0
                                      per lane (lanes 0 to 5)
0x01       ``PORT_STATUS``      R     start-up and monitor state, bits listed below               [7] live, others 0
0x02       ``PORT_PHASE``       R     [2:0] live sector, [3] live valid, [6:4] locked sector,     [3:0] live, [11:8]
                                      [10:8] saved sector, [11] saved valid, [14:12] sector       0 (configuration),
                                      before slip, [23:16] start count                            others 0
0x03       ``OVR_COUNT``        R     pairs with an overrange flag                                0
0x04       ``SLIP_COUNT``       R     elastic-buffer slips (fill changes)                         0
0x05       ``LOST_COUNT``       R     lost-clock events and failed start-up measurements          0
0x06       ``PATTERN_ERRORS``   R     pattern check errors                                        0
=========  ===================  ====  ==========================================================  ==================

The bit swap and lane slip fields are taken at the start of every port
start-up (section 11.5 of the Specification), so a change applies at the
next port reset or clock return. A lane slip of ``s`` takes that lane
``s`` bit times older than the others. The pattern check expects a 12-bit ramp, in which the
odd sample of each pair is the even one plus 1 and the even sample is
the previous odd one plus 1, modulo 4096, and counts every pair that
breaks it while the port is up.

The ``PORT_STATUS`` bits are defined as follows.

=======  ===================  ===============================================================
Bit      Name                 Meaning
=======  ===================  ===============================================================
[0]      up                   ``port_up``
[1]      clock lost           the clock is lost and the monitor is qualifying its return
[2]      aligned              start-up done, waiting for the frame boundary or up
[3]      pairing              the last start pulsed ALIGNWD
[4]      synchronizer edge    the fill is sampled on the core falling edge
[6]      drifted              the last start locked 2 or more sectors from the saved sector
[7]      latency unsure       latency not guaranteed: bit 6, or a failed phase calibration or
                              divider check (``STATUS[7]``)
[11:8]   start fill           fill recorded at the last start
=======  ===================  ===============================================================

The sectors of ``PORT_PHASE`` are those of section 11.4 of the
Specification. The live sector is the current reading, the locked sector
the one taken at the last start, and the sector before slip the first
measurement of the last start. The start count counts completed starts
modulo 256.

The start fill, the synchronizer edge, the drifted bit, the locked
sector, the sector before slip and the start count clear on a core
reset and keep the values of the last start through a port reset, until
the next start replaces them. The synchronizer edge also follows the
accepted sector while the port is watched (section 11.5 of the
Specification). The pairing bit clears at the start of every start-up,
and the saved sector and its valid bit clear only on configuration, as
does the restart reference that every later start is taken against.
Bit 7 follows the clock flag at once and bit 6 from the next start. A
start made while the clock flag is set does not save its sector.

``OVR_COUNT``, ``SLIP_COUNT`` and ``LOST_COUNT`` clear only on a core
reset. ``PATTERN_ERRORS`` also clears on a reset of its port.

A clock fault takes the port down before any word written after it is
flagged valid. The lost-clock monitor compares the elastic-buffer fill
with its start value in every core clock and declares the clock lost
after two differing readings in a row. Two missing or two extra DCO
pulses, which slip the buffer by one word and leave the SCLK phase
unchanged, are caught this way, and a single missing or extra pulse is
caught by the phase watch or the fill, whichever comes first. A fill
change also counts in ``SLIP_COUNT``. The bounds are given below for one
or two missing or extra DCO pulses, counted from the first missing or
extra DCO edge at the pins.

==========================================================  ====================
Quantity                                                    Bound
==========================================================  ====================
``port_up`` low                                             within 11 core
                                                            clocks (88 ns)
pairs presented with ``port_up`` high after that edge       at most 10
pairs among them captured after that edge                   none
==========================================================  ====================

The pairs are read 10 core clocks after they are written (section 4.4 of
the Specification), so the at most 10 pairs that leave after the fault
were all captured before it. The figures come from the behavioural
models, which leave out the insertion delay of the edge clock path
between the DCO pin and SCLK. In silicon that delay adds to the 88 ns.
It moves the write of every pair and the monitor's reading of the fill
alike, so it does not let a pair captured after the fault out as valid.

5.3 Tuners
----------

Tuner ``t`` (0 to 5, tuners 0 to 2 on port A) is at ``0x0200 + 0x10 t``.

=========  ===============  ====  ===========================================  =====
Offset     Name             Type  Fields                                       Reset
=========  ===============  ====  ===========================================  =====
0x00       ``TUNER_FTW``    RW    frequency tuning word                        0
0x01       ``TUNER_COUNT``  R     [3:0] configuration count                    0
=========  ===============  ====  ===========================================  =====

``TUNER_COMMIT`` at 0x02F0 (W1P) takes a mask of tuners, bit ``t`` for
tuner ``t``. It copies the ``TUNER_FTW`` of each tuner in its mask at once,
and the tuner loads the copy at the next frame boundary at which its port
is not in reset (``RESET``), so a later write applies at the next commit.
A port that
is down from a lost clock does not hold the commit back. Its tuners load
the word at that boundary, step the count and zero the phase when the
port restarts.

5.4 Channels
------------

Channel ``c`` (0 to 23) is at ``0x0400 + 0x10 c``. The entry registers
are a shadow that the engines see only after a commit.

=========  ====================  ====  ==========================================================  =================
Offset     Name                  Type  Fields                                                      Reset
=========  ====================  ====  ==========================================================  =================
0x00       ``CHAN_FTW``          RW    phase increment                                             0 (configuration)
0x01       ``CHAN_CONFIG``       RW    [2:0] tuner, [5:4] class (0 A, 1 B, 2 C), [8] enable,       0 (configuration)
                                       [9] hold gain, [21:16] initial gain code
0x02       ``CHAN_STATUS``       R     [3:0] configuration count, [4] commit pending, [13:8] gain  0
                                       code
0x03       ``CHAN_MISSES``       R     deadline misses                                             0
0x04       ``CHAN_POWER``        R     power estimate, 0 until the channel's first apply           0
=========  ====================  ====  ==========================================================  =================

The channel shadows are LUT RAM, which configuration loads with zeros
and a core reset leaves alone. The engine cluster also has the registers
below at fixed addresses.

=========  ====================  ====  ==========================================================  =====
Address    Name                  Type  Fields                                                      Reset
=========  ====================  ====  ==========================================================  =====
0x05F0     ``CHAN_COMMIT``       W1P   [23:0] channel mask                                         0
0x05F1     ``TAG_ERRORS``        R     [15:0] tuner-bus tag errors since core reset, saturating    0
                                       at 65,535
=========  ====================  ====  ==========================================================  =====

``CHAN_COMMIT`` takes a mask of channels. A commit copies
each selected entry into the hand-off register at once, so later writes
to the shadow affect only the next commit. Each channel of the mask is
handled on its own: a channel whose previous commit or reload is still
pending (section 5.8), or any channel while the engines are in reset, is
refused and sets the error bit of the status byte, and the other channels
of the mask are committed.
An accepted commit is never lost. If the engines refuse the hand-off, the
entry is kept and offered again, and ``CHAN_STATUS[4]`` stays set until
the engine has taken it.

The bus reader of the engines checks the index and tuner tag of every
tuner-bus entry. An entry with a wrong tag flushes the bus for 24 engine
clocks and counts one error in ``TAG_ERRORS``. The count clears only on a
core reset, is not touched by an engine reset and stays readable while
the engines are in reset.

5.5 Link
--------

The link registers are listed below.

=========  ===================  ====  ==========================================  =====
Address    Name                 Type  Fields                                      Reset
=========  ===================  ====  ==========================================  =====
0x0800     ``LINK_CTRL``        W1P   [0] train                                   0
0x0801     ``LINK_STATUS``      R     [0] training, [1] in reset                  live
0x0802     ``LINK_MISSES``      R     deadline misses since link reset            0
=========  ===================  ====  ==========================================  =====

5.6 Capture
-----------

The capture registers are listed below.

=========  ===================  ====  ================================================================  ==============
Address    Name                 Type  Fields                                                            Reset
=========  ===================  ====  ================================================================  ==============
0x0900     ``CAP_CTRL``         RW    [2:0] first tuner, [6:4] second tuner, [8] arm                    ``0x00000010``
0x0901     ``CAP_COMMAND``      W1P   [0] trigger, [1] stop                                             0
0x0902     ``CAP_STATUS``       R     [0] armed, [1] running, [2] full, [3] stopped, [4] overflow,      live
                                      [5] SDRAM ready
0x0903     ``CAP_START_FRAME``  R     frame in which the capture started                                0
0x0904     ``CAP_WORDS``        R     16-bit words written                                              0
0x0905     ``CAP_READ_ADDR``    RW    [23:1] read-back word address, [0] reads 0                        0
0x0906     ``CAP_READ_DATA``    R     word at the address in [15:0], the next one in [31:16], then the  SDRAM contents
                                      address advances by 2
=========  ===================  ====  ================================================================  ==============

A trigger while armed starts the capture at the next frame boundary at
which the SDRAM is ready (``CAP_STATUS[5]``). A capture ends at the stop
command or when the memory is full. ``CAP_STATUS[1]`` clears at once, and
the samples still in the write FIFO are then written to the SDRAM. Only
when the last of them is in the SDRAM is the capture done, which sets
``CAP_STATUS[3]`` (stopped) or ``CAP_STATUS[2]`` (full) and raises
``IRQ_STATUS[2]``. Done follows the end of a capture by at most 2,200
core clocks (17.6 us), the drain of a full FIFO, as long as the host
makes no read-back access before it. ``CAP_WORDS`` is final once the
capture is done. A trigger is ignored until then, and the capture stays
armed.

Read-back is allowed once the capture is no longer running, and a read of
``CAP_READ_DATA`` during a capture completes with error status. Until the
capture is done, a read-back returns captured data only for the words
below the value that ``CAP_WORDS`` showed before it. Such an access is
served ahead of the FIFO and delays done by the time it takes. Addresses
0x0980 to 0x09FF return the pairs at ``CAP_READ_ADDR + 2i`` for alias ``i``
without moving the read-back address, so one burst read of 128 words
returns 256 16-bit words and the fetch-ahead of the host port has no side
effect. The host then advances ``CAP_READ_ADDR`` by 256. Reading the whole
memory takes 65,536 such bursts, about 4.4 s at 15.625 MHz. A write to an
alias is ignored. A read of ``CAP_READ_DATA`` also completes with error status
while the SDRAM is being initialized, which takes 100 us after power-up
and 40 core clocks after the release of a capture reset.

``CAP_CTRL`` resets to tuners 0 and 1, not armed, and ``CAP_READ_ADDR``
to 0. The tuner selection is taken when a capture starts, so a write to
``CAP_CTRL`` during a capture applies to the next one. A stop between the
trigger and the start cancels the trigger and leaves the capture armed.
The armed bit clears when the capture starts. In the clock in which a
capture starts, a stop still cancels the trigger, and a ``CAP_CTRL`` write
is taken after the start, so its tuners and arm bit apply to the next
capture. A trigger in that clock has no further effect. A write of 3 to ``CAP_COMMAND`` takes each bit on the state
before the write: an armed, idle capture is triggered and the stop does
nothing, a trigger that waits for its start is cancelled, and a running
capture stops. A capture that stops with
an odd number of samples in its FIFO writes the last one as a half burst
with the upper four words masked.

5.7 Accesses during a domain reset
----------------------------------

An access to a register whose logic is in reset completes at once with
the error bit of the status byte. A read then returns zero and a write
has no effect. A domain counts as in reset while its bit of
``STATUS[13:9]`` is set, which for the engines lasts until their own
release has been seen in the core domain. An engine reset requested by
``RESET`` first waits as section 5.8 gives, and engine accesses complete
with error from the request on. The accesses that complete with error
are listed below.

==============  ===================================================================
Reset           Accesses with error
==============  ===================================================================
core            none, the host port itself is held
engine          ``CHAN_STATUS``, ``CHAN_MISSES`` and ``CHAN_POWER`` of every
                channel, writes of ``CHAN_COMMIT``
link            ``LINK_CTRL``, ``LINK_MISSES``
port A or B     every register of that port's block (0x0100 to 0x013F or
                0x0140 to 0x017F)
capture         every address from 0x0900 to 0x09FF
==============  ===================================================================

The global registers, ``LINK_STATUS`` (which shows the link reset in
bit 1), the channel shadows (``CHAN_FTW``, ``CHAN_CONFIG``),
``TAG_ERRORS``, the tuner registers and the report registers (section
5.9) stay accessible in every domain reset. A capture access that is not
answered within 32 core clocks also completes with error.

An engine status read is answered by the context manager no later than
26 core clocks after ``host_regs`` passes it on, well inside the
32-clock bus time-out. A running engine answers ``CHAN_STATUS`` and
``CHAN_POWER`` about seven core clocks after ``host_regs`` passes the
read on. If the engine has not answered 24 clocks after the read reached
the context manager, the read completes with error and stays open in the
context manager until the engine answers, because the request is still
on its way to the engine and the handshake cannot carry a second one.
The late answer then closes it without returning data. Meanwhile every
``CHAN_STATUS`` and ``CHAN_POWER`` read completes with error at once,
``CHAN_MISSES``, which needs no engine read, is answered as usual, and
an engine reset is not held back. The first read after the late answer
returns its own data. The engine answers every request it sees while the
engine clock runs, and the engine reset does not touch that handshake,
so an answer stays away only while the engine clock is stopped or the
handshake is faulty. Each status read also carries a toggle tag that its
answer echoes, and ``host_regs`` takes only an answer under the tag of
the open read.

5.8 Engine reset
----------------

A write of 1 to ``RESET`` bit 1 is held in ``host_regs`` until every
condition below is met, and the request then goes to ``clock_reset`` in
the next clock. The reset itself lasts as section 12 of the
Specification gives.

- The copy of a ``CHAN_COMMIT`` has finished.
- No accepted commit is queued, offered or pending in the engines, so
  every commit accepted before the reset is applied before it.
- The engines are out of reset and loaded (``STATUS[3]``).

A status read never holds the request. ``host_regs`` takes one access at
a time, so every status read has completed when the ``RESET`` write is
taken, and a read left open by its time-out (section 5.7) is not waited
for.

A write of 1 to ``RESET`` bit 1 made while an earlier request is held
joins that request, so both writes are served by one engine reset and
one set of reloads. A write made in the clock in which the held request
goes to ``clock_reset`` or later, which includes every write while
``STATUS[9]`` is set or the reloads are running, is held in turn until
the engines are out of reset and loaded, and then gives a reset and
reloads of its own. Every write is thus followed by an engine reset that
is taken after it, and two writes give two resets only when the first
reset was taken before the second write.

An offer that is not answered is withdrawn after a bounded time.
Counted from the core clock edge at which ``host_regs`` performs the
``RESET`` write, an offer open at that edge is answered or withdrawn by
the 32nd edge after it. Every offer made while the request is held is
answered or withdrawn by the 32nd edge after the one that opens it. The
counter runs only while the request is held and an offer is open, and
32 is its last count, so no later answer stretches the bound. A
withdrawn entry stays queued and is offered again, and the request
stays held until the entry is taken. The context manager answers every
offer within two core clocks, so an offer is withdrawn only if it fails.
An accepted commit stays pending until its engine acknowledges the
transfer, so an engine that stops acknowledging holds the request until
a core reset.

An answer that comes after its offer was withdrawn is ignored, and the
entry is applied once. The offer and its answer carry the fields below.

==================  ====================  ===============================================
Field               Direction             Use
==================  ====================  ===============================================
offer tag, 6 bits   to context manager    steps with every offer
answer tag          to ``host_regs``      the offer tag, echoed with accept or refuse
sequence bit        to context manager    per channel, steps with every ``CHAN_COMMIT``
                                          copy of the channel
==================  ====================  ===============================================

``host_regs`` takes an answer only under the tag of the open offer, so a
late answer is dropped, also when it lands while a later offer is open.
A late answer belongs to an offer that was withdrawn after 32 clocks, the
next offer opens no sooner than three clocks after a withdrawal, and
every offer takes at least four core clocks. The tag of a withdrawn offer
therefore comes round no sooner than 286 core clocks (2.29 us) after the
clock of its strobe, and an answer that ``host_regs`` registers before
then is never taken for the answer of another offer. The context manager
answers every offer two clocks after its strobe, so an answer comes late
only in a fault.
The context manager keeps the sequence bit of the last entry it took for
each channel. When the withdrawn entry is offered again with the same
sequence bit after the context manager had taken it, the offer is
accepted without a second write, so the entry and its configuration
count step are applied once.

When the context manager sees the release, it reloads every channel as
section 12 of the Specification gives. The reload marks every channel
pending at the end of that clock, and each channel stays pending until
its engine has acknowledged its reload. ``CHAN_STATUS[4]`` reads 1
meanwhile, and a commit of the channel in that time is refused.
``STATUS[9]`` and the context manager take the release through separate
two-flop synchronizers, which clear in the same clock or a clock apart.
A commit looked up in the first clock (or the first two) in which the
engines count as out of reset can therefore come before the reload has
marked its channel, and it is then accepted. Such a commit is offered
only after the channel's reload has been acknowledged, so it is applied
at a later group than the reload. The reload carries the entry committed
before the reset, and the reload and the commit each step the
configuration count by one.

5.9 Power and ingress report
----------------------------

The report of section 18 of the Specification has the global registers
below.

=========  ==================  ====  ===============================================================  ==============
Address    Name                Type  Fields                                                           Reset
=========  ==================  ====  ===============================================================  ==============
0x0A00     ``REPORT_CTRL``     RW    [4:0] interval exponent ``k``, [8] hold                          ``0x00000004``
0x0A01     ``REPORT_STATUS``   R     [15:0] snapshot sequence number, [20:16] ``k`` of the            ``0x04000000``
                                     snapshot, [28:24] ``k`` in force, [31] hold taken at the
                                     last close
0x0A02     ``REPORT_FRAME``    R     first frame of the snapshot's interval                           0
0x0A03     ``REPORT_DROPPED``  R     [15:0] intervals closed during a hold, saturating                0
0x0A04     ``REPORT_ERRORS``   R     [15:0] records for a closed or distant interval, [31:16]         0
                                     records lost at a full FIFO, both saturating
=========  ==================  ====  ===============================================================  ==============

A write of ``k`` below 4 sets 4 and above 16 sets 16, and the register
reads back the value set. The new ``k`` takes effect as section 18.5 of
the Specification gives, and ``REPORT_STATUS[28:24]`` shows it from the
fourth core clock (``128 F + 3``) of the first frame ``F`` of its first
interval. The hold bit applies from the next
close. The sequence number steps from 65,535 to 1. Sequence number 0 means that no snapshot has been published since
the core reset, and every channel then reads zero with bit 27 of its
first word clear.

Channel ``c`` (0 to 23) has its report words at ``0x0A40 + 0x08 c``.

======  ====================  ====  ===================================================================
Offset  Name                  Type  Fields
======  ====================  ====  ===================================================================
0x00    ``REPORT_COUNT``      R     [18:0] counted outputs, [24] retuned, [25] port down,
                                    [26] engine reset, [27] no complete block; latches the channel
0x01    ``REPORT_SUM_LOW``    R     sum of the power samples, bits [31:0]
0x02    ``REPORT_SUM_HIGH``   R     [17:0] sum bits [49:32]
0x03    ``REPORT_FLOOR``      R     smallest block mean of the complete blocks, 0 if none
0x04    ``REPORT_PEAK``       R     largest block mean of the complete blocks, 0 if none
0x05    ``REPORT_SEQUENCE``   R     [15:0] sequence number of the snapshot latched
======  ====================  ====  ===================================================================

Every report word resets to 0. Offsets 0x06 and 0x07 read zero without
error, latched or not. A read
of ``REPORT_COUNT`` copies the channel's values and the sequence number
of the snapshot into a latch in one core clock, and offsets 0x01 to
0x05 return the latch. A read of offsets 0x01 to 0x05 of a channel that
is not the one latched completes with error status and returns zero, and
after a core reset no channel is latched. A latch and a publish in the same core clock give the old snapshot.

One burst read of offsets 0x00 to 0x05 therefore returns one channel's
figures from one interval. Because a burst fetches up to two words
ahead, a burst that ends at offset 0x06 or 0x07 latches the next channel
once more than it reads, which does no harm beyond replacing the latch. The mean power
of the interval is the sum divided by the count, and the floor and the
peak are means over 16 counted outputs. Power is in units of the square
of the gain code 0 output scale over 16 (section 18.1 of the
Specification).

The report registers are in the core domain. They stay readable in an
engine, link, port or capture reset, and a core reset returns them to
their reset values. ``IRQ_STATUS[4]`` is set at every publish and
cleared by writing 1, and ``IRQ_ENABLE[4]`` passes it to ``host_irq_n``.

