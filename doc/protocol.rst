.. ---------------------------------------------------------------
.. protocol.rst    Channel hand-off and context pipeline protocols
.. ---------------------------------------------------------------

===============================================
Channel hand-off and context pipeline protocols
===============================================

1. Overview
===========

Two protocols of the channelizer carry ordering rules that the engines and
the context manager depend on. The first moves committed channel entries
from the host register file through the context manager in the core
domain (125 MHz) to the channel engines (93.75 MHz), and carries register
reads of engine status back. The second is the set of read-modify-write
pipelines inside each channel engine, which read a slot's context from
four stores and write it back some clocks later, together with the path of
the power report's block records into the report unit. Both are
model-checked with rumur against the RTL as built (``host_regs``,
``context_manager``, ``channel_engine`` and ``clock_reset``). The block
store and the report unit are modelled from section 18 of the
Specification, at the stages of section 3.2, which the engine must use.
The rules below are the contract for those units, and the cases of
section 7 are directed cases for the top-level testbench.

2. Commit and register read hand-off
====================================

2.1 Handshakes
--------------

Each crossing is a request and acknowledge handshake with a one-bit toggle
tag. The requester inverts its request flop after loading its holding
registers, and the responder echoes the tag by copying the synchronized
request into its acknowledge flop. A transfer is open from the request
toggle until the requester sees an acknowledge equal to its request tag.
The holding registers are not written while a transfer is open.

The following flops are outside the engine reset. They are cleared only
by the core reset at power-up or PLL relock, in the engine domain through
its synchronized copy.

=================================  ========  =========================================
Flop                               Domain    Use
=================================  ========  =========================================
commit request tag                 core      toggles once per commit transfer
commit holding registers           core      slot, entry, configuration count
commit request synchronizer        engine    two flops
commit acknowledge tag             engine    echoes the request tag
commit acknowledge synchronizer    core      two flops
read request tag                   core      toggles once per read
read channel register              core      channel of the open read
read request synchronizer          engine    two flops
read acknowledge tag               engine    echoes the request tag
read data holding register         engine    gain code and power estimate
read acknowledge synchronizer      core      two flops
=================================  ========  =========================================

A synchronizer cleared while the far flop is set would deliver a false
toggle after the reset (seeded copies ``handoff_engine_sync_in_reset``
and ``handoff_core_sync_in_reset``).

The context manager keeps an open flag for each engine's commit transfer
and one for the status read. An acknowledge that arrives while the flag
is clear is ignored.

The commit offer and the status read between ``host_regs`` and the
context manager are in the core domain, and they carry tags as well.
``host_regs`` withdraws an offer that has no answer after 32 core clocks
during a held engine reset, and the same count ends a status read on the
bus, although the context manager always answers first. The context
manager answers every offer and every status strobe exactly once, under
the tag that came with it, and ``host_regs`` takes an answer only under
the tag of its open request. The tags are listed below, and sections 5.7
and 5.8 of the Interface document give their rules.

=============  ======  ===========================================================
Tag            Bits    Why the width is enough
=============  ======  ===========================================================
status read    1       every strobe is answered by the 26th clock, inside the
                       32-clock bus time-out, and only one is passed on at a time
offer          6       comes round again no sooner than 286 core clocks after the
                       strobe of a withdrawn offer
sequence bit   1       per channel, repeats only when the same entry is offered
                       again
=============  ======  ===========================================================

The context manager answers a status strobe with error if the engine has
not acknowledged the read 24 clocks after the strobe. The read then
stays open on the crossing, because its request is on its way to the
engine and a new toggle could not be told from it, and the late
acknowledge closes it without an answer. The engine answers every
request it sees while its clock runs, so the read always closes. A
strobe that needs the engine while a read is open is answered with error
and leaves that read open, and a ``CHAN_MISSES`` strobe, which needs no
engine read, is answered either way. An answer that needs no engine read
waits one clock in the context manager, so it never meets the answer of
a closing read or of a time-out.

2.2 Commits
-----------

A write of ``CHAN_COMMIT`` copies the entry of each selected channel into
the host's hand-off store and marks the channel queued. A channel that is
already queued, pending or sent is refused with error status and its
hand-off entry is left as it was. The commit sender of ``host_regs``
offers one queued channel at a time to the context manager. The context
manager registers the offer and, in the next clock, takes it if the
engine is up and the channel is neither pending nor sent. It writes the
entry into its own channel table, sets the channel pending and steps its
configuration count. An offer whose sequence bit equals the one the
context manager last took for the channel repeats an entry already in
the table, and it is accepted without a write. The answer carries the
offer's tag and is registered by the sender three clocks after the
offer. Only an accept under the tag of the open offer clears the queued
flag, so a refused entry is offered again.

The context manager launches one transfer at a time per engine, from a
pending channel, with the table entry and the count. The engine loads the
transfer into its apply register at clock 90 of a frame, writes it at the
next frame boundary as described in section 3.3, and toggles the
acknowledge once the AGC part has been written. The acknowledge closes the
transfer and clears the channel's sent flag. Every accepted commit is
therefore applied exactly once and in order, and the host can tell from
the status of each write whether it will take effect.

The per-channel flags are listed below. ``CHAN_STATUS[4]`` is set while
any of them is set, except the reload flag.

===========  ===================  ==================================  =================================
Flag         Unit                 Set                                 Cleared
===========  ===================  ==================================  =================================
queued       ``host_regs``        commit accepted by the host         offer accepted
pending      ``context_manager``  offer taken, or reload              transfer launched
sent         ``context_manager``  transfer launched                   acknowledge seen in the core
reloading    ``context_manager``  reload                              transfer closed, nothing pending
===========  ===================  ==================================  =================================

The engine reset leaves the hand-off store, the channel table and the
counts untouched. The core reset clears the counts and marks every table
entry unwritten, and a channel not committed since then is sent as the
all-zero entry. The engine carries the count into the frame header from
the mixer part of the apply on.

2.3 Engine reset
----------------

A write of ``RESET`` bit 1 sets the reset hold. From then on every status
read and ``CHAN_COMMIT`` write completes with error status, while the
sender keeps offering queued channels and the context manager keeps
launching and closing transfers. The engine reset is asserted only when
all of the following hold:

* no offer is open and no commit copy is running,
* no channel is queued, pending or sent,
* the engines are out of reset and the reloads of an earlier engine reset
  have closed, and the request did not go out in the clock before.

Every commit accepted before the ``RESET`` write is therefore applied
before the reset. A second write while the hold is set joins it, and a
write from the clock in which the request goes out, during an engine
reset or during its reloads gets a reset and reloads of its own. The
hold lasts until the drain ends, which is at least the next frame
boundary when a commit is queued or pending.

No status read waits for its answer when the ``RESET`` write is taken,
because ``host_regs`` takes one access at a time. A read left open on
the crossing by its time-out does not hold the reset. Its acknowledge
may come during the reset or after it and is dropped, since no read
waits for it, and no new read opens until it has come.

The sender withdraws an offer that is still open when its wait counter
reaches 32 during the hold. The context manager answers every offer two
clocks after it is made, so that count is never reached, and no offer is
withdrawn (the hand-off model asserts this). The length of the hold is set
by the drain alone, not by the counter. Should an answer still come after
the withdrawal, its tag no longer matches and it is dropped. The entry
stays queued and is offered again with the same sequence bit, so if the
context manager had taken it, the new offer is accepted as a repeat and
the entry is applied once.

``clock_reset`` asserts ``rst_engine`` at once and holds it for 64 core
clocks, and the engine clock releases it through two flops. The engine
bit of ``reset_active`` stays set until the release has been seen in the
core domain through two more flops. The context manager has its own
two-flop synchronizer of ``rst_engine``, which clears its engine-up flag
at the reset and sets it again at the release. The 64-clock hold is far
longer than either synchronizer, so both core views see the reset before
it is released.

The engine reset clears the engine contexts and the apply register. When
the context manager sees the release of an engine reset requested through
``RESET``, it sets the reload flag of every channel and reloads each one
through the normal commit transfer, with its table entry. Every apply, reloads included, steps the channel's
configuration count by one. The context manager does not depend on the
drain for its counts. A channel whose commit is still pending at the
release carries the reload in that commit. A channel whose transfer is
open at the release is sent once more after that transfer closes,
because its mixer part, and with it the new count, may have been applied
before the reset.

The status responder of the engine is outside the engine reset and
answers every request. The context manager returns error status for a
read made while its engine-up flag is clear, or open when it saw the
reset.

2.4 Core resets
---------------

The core reset at power-up or PLL relock clears every flop of
section 2.1 and starts the engine reset as well. The engine reset of a
core reset reloads no channel, so every configuration count reads 0 and
no channel is loaded until its first commit. The core reset is outside
the models.

The contract also allows a core datapath reset of the context manager's
transfer sequencer and the requesters' open flags, which drains like the
engine reset and causes no reload. The RTL has no such reset and no
register requests one. Its rules stay in the hand-off model, so that a
design that adds one is checked against the same properties.

3. Engine context pipelines
===========================

3.1 Calendar
------------

The calendar is the same in every engine. Clocks are numbered 0 to 95
from the frame boundary. The mixer pipeline starts slot s in round r at
clock 6r + s. The MAC pipeline starts the window of slot s in quarter q at
clock 24q + 4s. A class A output takes one window, class B the windows of
quarters 0 and 1 or 2 and 3, and class C the four windows of a frame. A
window in quarter q uses input samples written up to the end of quarter
q - 1.

3.2 Stores and stages
---------------------

The stage numbers below are counted from the clock in which the slot's
read address is presented to its store. Each store is LUT RAM read into a
register, so no block RAM sits on a read-modify-write loop. A write
presented in clock n is seen by a read presented in clock n + 1 or later.
Each store has one write port, which only its own pipeline drives. No
store has a bypass and no pipeline stalls. Partial sums stay in the MAC
array and are written there at the end of each window.

The AGC state has a store of its own. Its gain code is read at X0 with
the MAC context, scales the window's output in the gain stage and goes
into the channel word. The power sample of the registered multipliers is
ready only at X21, so the whole state is read again at X21 and written at
X22. Only a window that completes an output writes the AGC state.

The block store holds each slot's block sum, valid count and flags of
the power report (section 18.2 of the Specification). The sum is in LUT
RAM and the count and flags are flip-flops, and all three are read at
X21 and written at X22, where the power sample of the window's output is
added. The window that completes the output ``16G + 15`` of its class
pushes the block record in the same write-back when its frame ends a
block, and the block restarts empty.

The stores are listed below. The latest stage is the last write stage
at which the next read of the slot, 6 clocks later in the mixer and 24
clocks later in the other stores, still sees the write, and for the MAC
and block stores also the last at which the AGC part does not overtake it
(section 3.3).

========  ===========================  ===================  =====  ======  ======
Store     Contents                     Read stage           Write  Latest  Margin
========  ===========================  ===================  =====  ======  ======
mixer     class, valid run, tuner      M0 (clock 6r + s)    M4     M5      1
          select, increment, phase
MAC       class, empty partial sum     X0 (clock 24q + 4s)  X16    X22     6
AGC       hold, group valid, power     X0 (gain code),      X22    X23     1
          estimate, gain code          X21 (all)
block     block sum, valid count,      X21                  X22    X22     0
          retuned and port-down flags
========  ===========================  ===================  =====  ======  ======

The context is available to logic from stage 2 in both pipelines. The MAC
stages between X2 and X16 are free for the FIR datapath.

3.3 Retune writes
-----------------

The engine loads its apply register at clock 90 of a frame when a commit
transfer is open and the register is empty. The entry is then written at
the next frame boundary as follows.

* The mixer part replaces the write-back of the slot's round 15 visit.
  That visit reads at clock 90 + s and writes at clock 94 + s, which is
  clock 94 or 95 of the old frame for slots 0 and 1 and clock 0 to 3 of
  the new frame for slots 2 to 5. Every input sample of the new frame is
  therefore mixed with the new entry, and every sample of the old frame
  with the old one.
* The window decode at X1 marks the window that takes the rest of the
  entry. It is the first window of the slot, decoded after the mixer part
  has been written, that completes an output under the old class. That
  is the window of quarter 0 for an old class A, quarter 1 for class B
  and quarter 3 for class C. The output of the last group of old samples
  is thus finished with the old gain and class.
* The MAC part replaces that window's MAC write-back at X16, with the
  new class and the partial sum marked empty. A window that reads an
  empty partial sum and does not start a group of the new class does
  nothing.
* The AGC part replaces that window's AGC write-back at X22, with the
  entry's hold flag and initial gain code, the start power estimate and
  the group marked not valid.
* The block part comes in the block write-back of the same window at
  X22. The window's output is first added to the old block, the block is
  pushed if the window's frame ends a block, and the block then restarts
  empty with the retuned flag set. A block that does not end there is
  dropped. No other slot's block is written.
* The apply register is emptied, and the commit acknowledge toggled, at
  the AGC write.

The following table gives, for each change of class, the first output
group of the new entry and the number of outputs that are missing. Frame
f + 1 is the first frame whose samples use the new entry. The missing
outputs are the earliest outputs of the new class in frame f + 1, so they
all belong to the first group of the new entry, and their slots are sent
as section 3.3 of the Interface document gives. An engine reset leaves
every slot in class A, so a reload has no missing outputs.

=========  =========  ==================================  ==================
Old class  New class  First new output (samples of)       Missing outputs
=========  =========  ==================================  ==================
A          A          quarter 0 of frame f + 1            none
A          B          quarters 0 and 1 of frame f + 1     none
A          C          frame f + 1                         none
B          A          quarter 1 of frame f + 1            1
B          B          quarters 0 and 1 of frame f + 1     none
B          C          frame f + 1                         none
C          A          quarter 3 of frame f + 1            3
C          B          quarters 2 and 3 of frame f + 1     1
C          C          frame f + 1                         none
=========  =========  ==================================  ==================

A retune taken by the first window decoded after the mixer part,
completing or not, also passes every check of the pipeline model (run by
hand, 784,320 states), but it drops the last old output of class B and C
channels, so the completing window is used.

4. Models
=========

4.1 Hand-off model
------------------

The hand-off model ``protocol/handoff.m`` contains two channels on one
engine, entry values from a set of two, and one rule per event. The
events are a host commit of either value to either channel, a host status
read, the context manager's time-out of a status read, an offer of the
commit sender, each core clock of an open offer, a launch by the context
manager, a frame boundary in the engine, the ``RESET`` write, the
assertion and release of the engine reset, the steps of the core
datapath reset, and the delivery of each synchronized level to the far
domain. The delay of each synchronizer is the free choice of
when its delivery fires, so every signal has at most one change in
flight. A change that the receiving state does not expect is an error.
Refused host accesses leave the state unchanged and are not events. A
commit entry carries a sequence number for checking only.

The model follows the RTL timing in three places, which are rules of the
model rather than free choices:

* The context manager takes or refuses an offer one clock after it is
  made (``TAKE_CLOCK``). The sender registers that answer a clock later
  and acts on it in the clock after, three clocks after the strobe. The
  wait counter counts those clocks.
* The engine reset is released only after the host's and the context
  manager's synchronizers have both seen it.
* The context manager's time-out of a status read comes before the
  32-clock bus time-out of ``host_regs``, so the bus time-out is not an
  event, and the ``RESET`` write is taken only while no status read waits
  for its answer, because ``host_regs`` takes one access at a time. The
  time-out itself may come at any point while the read waits, which
  covers an engine that answers late.

The model checks the following properties.

=================================================================  ===============================
Property                                                           Kind
=================================================================  ===============================
applied entry is the host's last commit, unless a newer one waits  assertion at every apply
no entry applied twice or out of order                             assertion at every apply
configuration count steps by one per apply                         assertion at every apply
engine applies only an open transfer                               assertion at every apply
acknowledge completes only an applied transfer                     assertion at every close
read returns the data of its own request                           assertion at every read
read data taken in reset never returned with good status           assertion at every read
no transfer or read opens while the engine is in reset             assertion at every launch, read
no unexpected request or acknowledge                               assertion at every delivery
no offer withdrawn unanswered                                      assertion at every offer clock
no engine reset while a status read waits for its answer           assertion at every reset
engine holds only the last applied entry                           invariant
accepted commit never lost                                         invariant
at most one commit ahead of the engine                             invariant
no transfer open or read waiting across a reset, and no read       invariant
open across a core datapath reset
no commit queued or pending across an engine reset                 invariant
every commit and read completes, its crossing closes and both      liveness (always reachable)
domains return to up
drain, time-out and reload paths reached                           seven cover properties
=================================================================  ===============================

The cover properties make the run fail unless each of these states is
reached: a commit queued, a transfer open and a read left open by its
time-out while an engine reset waits, such a read open in the engine
reset, a ``RESET`` write during an engine reset, a reload transfer open
and an offer refused. The two time-out covers count as reached in
``handoff_core``, which has no time-outs.

The model leaves out the following.

* The frame boundary is a free event, and the apply of the mixer, MAC and
  AGC parts is one step. Section 4.2 covers the timing inside the frame.
* One handshake serves the two channels. The four engines have separate
  handshakes that meet only in the context manager's launch order, which
  the model leaves free, as it leaves free the order in which the sender
  picks queued channels.
* A ``CHAN_COMMIT`` write selects one channel, and its copy into the
  hand-off store is one step.
* The sequence number is counted modulo 3 and the configuration count
  modulo 3 instead of 16. At most two entries of a channel are live at a
  time, so the smaller modulus still exposes a skipped, repeated or stale
  entry.
* The core reset at power-up or PLL relock, QSPI framing, the dummy-cycle
  count of reads, and the status reads of ``CHAN_MISSES``, which the
  context manager answers without the engine.
* The tags of section 2.1. Every offer is answered at its own clock and
  every status strobe exactly once before the bus time-out, so no answer
  can meet another request in the model. Late offer answers, which need a
  fault in the core domain, are checked by the host and engine unit
  testbenches and by the top-level case ``late_answers``, and the host
  unit testbench measures how soon the tag of a withdrawn offer comes
  round.
* The 24-clock count of the status read time-out and the bus time-out of
  ``host_regs`` (see the timing rules above).
* An engine that never answers a status request. The model's engine
  answers every request it sees, as the RTL's does while the engine clock
  runs. The top-level case ``status_no_answer`` holds the engine's answer
  back with a testbench force across an engine reset and the reads after
  it.
* The time-outs together with the core datapath reset, which the command
  runs as two models (section 5).

The model has two switches, ``TIME_OUTS`` for the status read time-out
and ``CORE_RESETS`` for the core datapath reset. With both set it
explores 8,054,236 states in 292 s with no error (run by hand), too
close to the limit for the command, which therefore runs ``handoff``
with the time-outs and ``handoff_core`` with the core datapath reset.
The seeded copies take the file with both set.

4.2 Pipeline model
------------------

The pipeline model ``protocol/pipeline.m`` advances one engine clock per
step and keeps the full calendar (6 slots, 96 clocks). Slots 0, 2 and 5
carry context values, and the other three slots take part only in the
count of writes per store and clock. The model has the four stores of
section 3.2, each read and written at its stages, and the window record
that carries the decode of X1 to the MAC write at X16 and the AGC and
block writes at X22. Within a clock every read and the window decode see
the stores and the apply register as the clock began, and every write
lands at its end. A context value is the generation of the entry it came
from, so the model can tell the old entry from the new one. The class of
each tracked slot is chosen freely at the start, and a free input commits
a retune with any class to any tracked slot in any clock when the apply
register is empty.

A block is seen as the generation of the entry whose outputs it holds
and, for slot 2, a block number that steps at every push or drop. The
frame number that decides a block end is not modelled. Instead every
window that completes an output ``16G + 15`` may end a block or not, as
a free choice, which covers every alignment of a retune to the block
ends. The engine reset is a free input in any clock while no commit is
open, as the drain of section 2.3 gives. It clears the contexts to class
A with an empty partial sum, drops every block and empties the
pipelines, and it lasts 24 clocks, longer than any pipeline. A reload is
then a commit like any other.

The report unit part follows each pushed record through the merge FIFO
and the crossing (8 engine clocks, assumed) to the read of its report
word and its write 3 clocks later (assumed). An interval boundary is a free input at any frame start.
Pushing windows from then on belong to the next interval, and the
interval closes at the end of the next frame, which is earlier than the
close of section 18.5 of the Specification as the engine sees it. The
close publishes the bank of the open interval, and a free host read
copies a channel's snapshot word into the latch in any clock.

The model checks the following properties.

==============================================  ===========================
Property                                        Kind
==============================================  ===========================
no context read before its write-back landed,   assertion at every read
in each of the four stores
no write-back without a read                    assertion at every write
one write per store and clock                   assertion every clock
no stale write-back over a retune               assertion at every write
mixer entry constant within a frame             assertion at every read
group uses samples and MAC part of one entry    assertion at every window
output scaled with the gain of its own entry    assertion at every output
MAC, AGC and block parts land while the apply   assertion at every apply
register is full                                write
a push carries the block of the window's own    assertion at every push
entry, the old one in a retune window
no block pushed twice or lost                   assertion at every push and
                                                drop
no record pushed while the slot's last one is   assertion at every push
in flight
no record read or written for a closed          assertion at every record
interval                                        read and write
one report word write per clock                 assertion every clock
snapshot copy never races an update             assertion at every copy
mixer, MAC and AGC parts agree outside a        invariant
retune
a block holds its own entry outside a retune,   invariant
so a retune leaves its neighbours alone
every retune is applied                         liveness (always reachable)
mixer part written with the MAC part, and with  two cover properties
the AGC part, still to come
a retune window that ends a block, a record in  three cover properties
flight at an interval boundary and through an
engine reset
==============================================  ===========================

Both parts together do not finish inside the limit, so the command of
section 5 runs them as two models. ``pipeline`` has the retunes and the
engine reset and pushes records without following them. ``pipeline_report``
is the same file with the records followed into the report unit and no
retunes. A push of a retune window takes the same path as any other, and
the combined model passed when run by hand (section 5).

The model leaves out the following.

* Slots 1, 3 and 4 carry no values. Their timing differs from a tracked
  neighbour only by a constant offset, and slots 0, 2 and 5 include the
  first slot, the first slot whose mixer retune write falls after the
  boundary, and the last slot.
* Context contents other than the generation, class and empty flag
  (phase values, run length, gain steps, power estimates, hold flag). The
  partial sum is tracked by its generation inside the MAC context, and a
  block by its generation and number. Block sums, counts, flags, power
  samples and the report values are checked by the bit-exact model
  instead (Bit-Exact Model document, section 5).
* Block numbers of slots 0 and 5. They would multiply the states by four.
  A block of one of them lost by a neighbour's retune is still seen by the
  invariant when the generations differ.
* The delay-line and flag writes of the mixer and the taps read in each
  MAC window. The rule of section 3.1 that a window uses samples up to the
  end of the previous quarter is assumed. It holds for slot 0 only if the
  sample of its round 3 visit (read at clock 18) is in the delay line
  before the window reads its newest tap (from clock 24). After an engine
  reset the delay line is taken as holding samples of the entry in
  force, because the validity flag marks the windows that reach back
  past the reset.
* The status read port of the AGC store, the commit hand-off around the
  engine reset (section 4.1), and the windows that run while the engine
  is in reset, whose write-backs after the release write the stores back
  unchanged.
* The record FIFO's depth, the order of the four engines in the merge,
  the core clock of the report unit (its stages are counted in engine
  clocks), the bank clear, the interval length and the change of ``k``.
  Records already pushed reach the report unit through an engine reset.

5. Runs
=======

The models, every seeded copy and the margin copies are run by the
following command, which fails on any reported error, a cover property
not reached, a run that ends undecided or a run past 300 s.

.. code-block:: sh

   make -C protocol

The models are compiled by rumur with two verifier threads and by the C
compiler with ``-O2 -mcx16``. The following table gives the states
explored and run times of the models, from one run of the command above
with two jobs in parallel (``make -j2``), which took 264 s in all.

===============  ==========  =============  ==========  =========
Model            States      Rules fired    Time        Result
===============  ==========  =============  ==========  =========
handoff          4,027,692   14,328,834     76 s        no error
handoff_core     3,042,460   10,254,828     94 s        no error
pipeline         1,780,488   4,876,632      44 s        no error
pipeline_report  44,292      226,724        below 1 s   no error
===============  ==========  =============  ==========  =========

Each margin copy moves one write-back of the pipeline model to its latest
stage of section 3.2 and must pass. The following table gives them.

======================  ===========  ==========  ========  =========
Copy                    Write-back   States      Time      Result
======================  ===========  ==========  ========  =========
pipeline_mix_wb_5       mixer at M5  1,780,488   41 s      no error
pipeline_mac_wb_22      MAC at X22   1,782,288   42 s      no error
pipeline_agc_wb_23      AGC at X23   1,779,240   45 s      no error
======================  ===========  ==========  ========  =========

A MAC write-back at X23 is still seen by the next read, but it fails on
"mixer, MAC and AGC parts agree outside a retune", because the AGC part
has emptied the apply register a clock earlier. A block write-back at X23
fails for the same reason on "block holds its own entry outside a
retune", so the block store has no margin (section 3.2). The pipeline
model with both the retunes and the report unit explored 8,674,656 states
in 259 s with no error, too close to the limit for the command. These
three were run by hand and are not part of the command.

6. Seeded faults
================

Each seeded copy is its model with one patch from ``protocol/seeded``
applied, and it must stop on the error named in the patch. The copies run
on one verifier thread so that the reported error is the same on every
run. The following table lists them.

=================================  ======================================  ====================================================  ======
Copy                               Fault                                   Reported error                                        States
=================================  ======================================  ====================================================  ======
handoff_ack_in_reset               acknowledge flops in the engine reset   unexpected read acknowledge                           667
handoff_core_sync_in_reset         acknowledge synchronizers in the core   unexpected read acknowledge                           673
                                   datapath reset
handoff_engine_sync_in_reset       request synchronizers in the engine     read request while one is open                        639
                                   reset
handoff_early_release              context manager takes the engine as up  no commit waits across an engine reset                272
                                   when the 64-clock hold ends
handoff_no_drain                   reset asserted without the drain        no commit waits across an engine reset                33
handoff_drain_drops_queued         queued commits dropped by the           accepted commit lost                                  9
                                   ``RESET`` write
handoff_timeout_closes_read        status read closed on the crossing by   read request while one is open                        155
                                   its time-out
pipeline_mixer_wb_late             mixer write-back at M6                  mixer context read before its write-back landed       36
pipeline_mac_wb_late               MAC write-back at X24                   MAC context read before its write-back landed         36
pipeline_agc_wb_late               AGC write-back at X24                   AGC state read before its write-back landed           36
pipeline_mac_retune_at_boundary    MAC part decided at the first MAC       group mixes mixer and MAC parts                       72,589
                                   write-back after the mixer part
pipeline_mixer_retune_round0       mixer part at the round 0 write-back    mixer entry changed inside a frame                    60,936
pipeline_block_wb_late             block write-back at X45                 block state read before its write-back landed         7,416
pipeline_block_push_after_apply    retune applied to the block before      push carries another entry's block                    74,291
                                   the push in the same write-back
pipeline_block_apply_neighbour     retune also restarts the next tracked   invariant "block holds its own entry outside a        74,290
                                   slot's block                            retune"
pipeline_block_kept_by_reset       engine reset leaves the blocks          block pushed twice or lost                            94,462
pipeline_report_close_early        interval closed at its boundary, two    snapshot copy races an update                         551
                                   frames early
=================================  ======================================  ====================================================  ======

The mixer and AGC copies write one clock past their latest stage of
section 3.2. The MAC copy writes in the clock of the next read, as it did
before the AGC store was split, and so does the block copy. An AGC
write-back at X23, one clock after the RTL's X22, passes (section 5).

The other block copies each meet one check of section 4.2. A block
pushed after the retune carries the new entry, a neighbour restarted by
another slot's retune no longer holds its own entry, and a block kept
through an engine reset is pushed although the reset dropped it. The
report copy runs the report unit part with the close at the boundary
frame instead of the end of the frame after it. The records of the last
windows of the old interval are then still on their way when the bank is
published, and a snapshot copy meets them.

In ``handoff_early_release`` the reload sets every channel pending while
the engine is still in reset. ``handoff_no_drain`` was also run by hand
with both drain invariants removed. It then fails on "commit offer
withdrawn unanswered", because the reset can fall into an open offer.
With that assertion removed as well it fails on "commit opened while the
engine is in reset". In ``handoff_timeout_closes_read`` the time-out
also closes the read on the crossing, so the next read toggles the
request while the engine has not yet taken the first one. Keeping the
timed-out read open until its acknowledge is what rules this out.

7. Testbench cases
==================

Each counterexample above is a directed case of the top-level testbench.
Channel 8 is engine 0, slot 2. The following table gives the cases.

====  =====================================================  =========================================================
Id    Stimulus                                               Expected outcome
====  =====================================================  =========================================================
P1    Commit channel 0, then request an engine reset in      The reset waits for the acknowledge. Commits meanwhile
      the same frame, before the boundary.                   get error status. After the release the count has
                                                             stepped once for the apply and once for the reload.
P2    Engine status read, then an engine reset, then a       The read returns data taken after the release with good
      read in the first clock after the release.             status, or error status before it. Never the old data.
P3    Commit and read, core datapath reset after both        Each new access completes only on its own acknowledge.
      close, then a commit and a read in the first clock     The commit closes after its apply with the count
      after the release.                                     stepped once, and the read returns its own data.
P4    Engine status read, engine reset, no further access.   The engine answers no request after the release. The
                                                             acknowledge toggles once per request.
P5    Host read and commit in every clock between the        Every access gets error status until the engine's
      engine reset release and the reported release.         release is seen. No request reaches the engine in reset.
P6    Retune channel 8 in class A to a new NCO and gain      The output from quarter 3 samples of the old frame
      at full load.                                          (window in quarter 0) uses the old gain and class.
P7    Retune any channel at full load.                       The first sample of the new frame is mixed with the new
                                                             NCO and the last sample of the old frame with the old.
P8    Full load, all classes, one frame.                     Assertion: no slot's mixer context is read between its
                                                             read and write-back (M0 to M4).
P9    Full load, all classes, one frame.                     Assertion: no slot's MAC context is read between its
                                                             read and write-back (X0 to X16).
P10   Retune one slot through each change of class           Missing outputs and the first new output
      in the table of section 3.3.                           follow that table, and the count steps in the frame
                                                             of the first new output.
P11   Full load, all classes, one frame, with a retune of    Assertion: no slot's AGC state is read between its
      channel 8.                                             read and write-back (X0 to X22).
P12   Commit channels 0, 4 and 8 (all on engine 0) in one    The reset waits until all three are applied. Engine
      write, then request an engine reset in the next        accesses meanwhile get error status. After the release
      write.                                                 each channel carries its committed entry, and each count
                                                             has stepped once for the apply and once for the reload.
====  =====================================================  =========================================================
