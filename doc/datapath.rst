.. ---------------------------------------------------------------
.. datapath.rst    Bit-exact arithmetic of the signal path
.. ---------------------------------------------------------------

==========================================
butwal-chan Datapath Arithmetic
==========================================

1. Conventions
==============

Every value in the signal path is a two's complement integer. The model
in ``model/`` and the RTL implement the operations below exactly, so
every link word can be compared bit for bit.

The following operators are used throughout.

========================  ==================================================
Operator                  Meaning
========================  ==================================================
``a >> n``                arithmetic shift right, which is floor(a / 2^n)
``rnd(a, n)``             ``(a + 2^(n-1)) >> n``, rounding half up
``satB(a)``               clamp to [-2^(B-1), 2^(B-1) - 1]
``wrapB(a)``              a modulo 2^B, read back as a signed B-bit value
``C(6, k)``               binomial coefficient
========================  ==================================================

The core time base ``T`` counts core clocks (125 MHz) from the release of
the core reset, starting at 0. A frame is 128 core clocks, so frame ``F``
starts at ``T = 128 F``. The tuner time index ``k`` counts tuner output
samples (15.625 MS/s), and a group ``G`` is the 16 indices
``16 G`` to ``16 G + 15``, which is one frame of tuner output.

2. Sample source
================

Each port presents one sample pair per core clock. Pair ``T`` holds ADC
samples ``x[2T]`` and ``x[2T+1]``, 12-bit two's complement, the even one
older. The capture unit places a given ADC clock edge on the same ``T``
after every port start, so the mapping from ADC pin to ``T`` is a
constant of the design (see the specification, fixed latency).

While a port is down its pairs are zero and flagged port-down.

3. Numerically controlled oscillators
=====================================

Tuners and channel mixers share one sine table. The quarter-wave table
``Q[r]``, ``r = 0 .. 1023``, holds

    Q[r] = round(131071 * sin(2 pi (r + 0.5) / 4096))

as 17-bit unsigned values and is committed as ``coef/nco_quarter.hex``.
A 12-bit phase index ``j`` with quadrant ``j[11:10]`` and offset
``r = j[9:0]`` gives

=========  ===============
Quadrant   sin(j)
=========  ===============
0          ``+Q[r]``
1          ``+Q[1023 - r]``
2          ``-Q[r]``
3          ``-Q[1023 - r]``
=========  ===============

and ``cos(j) = sin((j + 1024) mod 4096)``. Both are 18-bit signed with a
peak of 131071. The index of a 32-bit phase ``p`` is ``j = p >> 20``
(the top 12 bits).

4. Wideband tuner
=================

4.1 Mixer
---------

A tuner's frequency tuning word ``W`` (32 bits) takes effect at a frame
boundary ``T0 = 128 F0`` (section 7). Sample ``n`` of the port, with
``n >= 2 T0``, is mixed with phase

    p(n) = ((n - 2 T0) * W) mod 2^32

and the two products are

    mi[n] = (x[n] * cos(j)) >> 12
    mq[n] = (x[n] * (-sin(j))) >> 12

Both fit 17 bits, in [-65536, 65535]. A real tone at frequency
``W / 2^32 * 250 MHz`` is moved to DC.

4.2 Front section
-----------------

One output per core clock, for ``T`` of the same port:

    y1[T] = sum over k = 0..6 of C(6, k) * m[2T + 1 - k]
    g[T]  = y1[T] >> 5

``g`` fits 18 bits. I and Q are processed alike.

4.3 CIC decimator
-----------------

Six integrators run every core clock in 30-bit wrap-around arithmetic:
``I1[T] = wrap30(I1[T-1] + g[T])`` and
``Ik[T] = wrap30(Ik[T-1] + I(k-1)[T])`` for k = 2..6, each stage using
the value its predecessor produced in the same clock. At every ``T``
with ``T mod 4 = 3`` the decimated value ``v[i] = I6[T]``, with
``i = (T - 3) / 4``, enters six combs with differential delay one:
``c1[i] = wrap30(v[i] - v[i-1])``, ``ck[i] = wrap30(c(k-1)[i] - c(k-1)[i-1])``.
The CIC output is

    h[i] = c6[i] >> 13

which fits 17 bits. All integrator and comb states are zero after reset.

4.4 Half-band decimator
-----------------------

The 47-tap half-band ``hb[0..46]`` has 18-bit signed coefficients with a
DC sum of 2^18, a centre tap ``hb[23] = 2^17`` and zero at every other
even offset from the centre. It is committed as ``coef/tuner_halfband.hex``.
The centre tap does not fit 18 bits, so it is applied as a shift and its
entry in the file (0x20000, the low 18 bits) is not used.
Output ``u[k]`` is taken at ``i = 2k + 1``, that is at ``T = 8k + 7``:

    u[k] = sat17(rnd(sum over i = 0..46 of hb[i] * h[2k + 1 - i], 18))

4.5 Droop compensator
---------------------

The 7-tap symmetric compensator ``dc[0..6]`` has 18-bit signed
coefficients with a DC sum of 2^16 (``coef/tuner_droop.hex``). The tuner
output is

    t[k] = sat16(rnd(sum over i = 0..6 of dc[i] * u[k - i], 17))

so a full-scale real tone at the tuner frequency gives a complex output
of about 16384. Samples ``h`` and ``u`` before the first reset are zero.

5. Channel engine
=================

5.1 Mixer
---------

Channel ``c`` takes ``t[k]`` of its selected tuner. Its entry, applied
at group ``G0`` (section 7), sets the phase of index ``k >= 16 G0`` to

    p(k) = ((k - 16 G0) * Wc) mod 2^32

and the 17-bit mixer output is

    sI[k] = sat17(rnd(tI * cos(j) + tQ * sin(j), 17))
    sQ[k] = sat17(rnd(tQ * cos(j) - tI * sin(j), 17))

A channel at ``Wc / 2^32 * 15.625 MHz`` above its tuner frequency is
moved to DC.

5.2 Decimating filter
---------------------

Class A, B and C have decimation ``D`` of 4, 8 and 16, ``L = 16 D`` taps
and coefficient scale ``S`` of 18, 19 and 20 bits. Each filter
``b[0..L-1]`` is symmetric, 18-bit signed, with a DC sum of 2^S, and is
committed as ``coef/channel_a.hex``, ``channel_b.hex`` and
``channel_c.hex``. An output is produced for every index ``k`` with
``k mod D = D - 1``:

    acc = sum over i = 0..L/2-1 of b[i] * (s[k - i] + s[k - L + 1 + i])

for I and Q alike. The pre-added pair fits 18 bits and ``acc`` fits 43.

5.3 Gain stage
--------------

The 6-bit gain code ``g`` gives a gain of 2^(g/4), with exponent
``e = g >> 2`` and mantissa ``M`` from the table below.

===========  ===========
``g & 3``    ``M``
===========  ===========
0            65536
1            77936
2            92682
3            110218
===========  ===========

For I and Q alike:

    w   = sat18(rnd(acc * 2^e, S - 1))
    out = sat16(rnd(w * M, 18))

The product ``acc * 2^e`` needs 58 bits before the rounding. At gain code
0 the output is half the mixer sample, so gain code 4 gives unity gain
from tuner output to channel output.

5.4 Validity
------------

An output is valid when all ``L`` samples of its window come from the
current entry and were flagged port-up, and the engine has not been
reset since the first of them was written. An output that is not valid
is sent with I and Q equal to zero. The port-up flag of an output is the
flag of its newest sample.

5.5 Power estimate and gain control
-----------------------------------

Each valid output updates the channel's 32-bit power estimate:

    pw = outI^2 + outQ^2
    P  = P - (P >> 4) + (pw >> 4)

The gain code is updated once per group, after the last output of the
group, and only if that group produced a valid output and the entry does
not hold the gain:

=======================  =================================
Condition                Action
=======================  =================================
``P > 83886080``         ``g = g - 1``, not below 0
``P < 53477376``         ``g = g + 1``, not above 63
otherwise                no change
=======================  =================================

A disabled entry updates ``P`` and ``g`` like an enabled one. The
thresholds are 0x05000000 and 0x03300000. Their ratio of 1.96 dB is
wider than one gain step of 1.505 dB, to avoid a limit cycle. An entry
loads ``g`` from its initial gain code and sets ``P = 0x04180000``. The
gain code of an output is the code in force when it was computed.

6. Capture words
================

A capture of tuners ``a`` and ``b`` that starts in frame ``Fs`` writes,
for every index ``k >= 16 Fs``, four 16-bit words at SDRAM word address
``4 (k - 16 Fs)``: ``tI`` of ``a``, ``tQ`` of ``a``, ``tI`` of ``b`` and
``tQ`` of ``b``, in that order.

7. Configuration timing
=======================

A tuner entry committed by the host takes effect at the next frame
boundary ``T0 = 128 F0`` at which the tuner is not being reset. The
header of frame ``F0`` is the first to show the tuner's new
configuration count.

A channel entry takes effect for the samples of group ``G0`` and every
later group, in the mixer and in the filter and gain stage alike. The
outputs of group ``G`` are carried in frame ``G + 3`` for every class,
and the header of frame ``G0 + 3`` is the first to show the channel's
new configuration count. Every apply increments the count, including the
reload of every channel after an engine reset requested through
``RESET``. The engine reset of a core reset reloads no channel, so every
count reads 0 until the channel's first commit.

Let ``e`` be the core clock of frame ``F`` that first samples the last
rising SCK edge of the ``CHAN_COMMIT`` write (section 4.2 of the
Interface document). A commit of the single channel ``c``, with no
commit or reload of its engine queued, pending or being applied, takes
effect at ``G0 = F`` for ``e <= 58 - c`` and at ``G0 = F + 1`` for
``e >= 59 - c``. In every other case ``G0`` lies from ``F`` to
``F + 1 + 2n``, where ``n`` is the number of commits and reloads of the
same engine that apply in groups ``F`` to ``G0 - 1``. An engine takes
its pending channels lowest number first.

A tuner uses a tuning word of zero until its first apply. While a port
is down its three tuners are held with zero state and put zero samples
flagged port-down on the bus. Tuner output ``k`` is flagged port-up only
if pair ``8k + 7`` was up and the settling rule below is met. A port that
is up at ``T = 0`` counts as a return in frame 0, and a port that comes
up between frame boundaries starts its tuners at the next boundary. When the port comes back at
frame boundary ``Tr = 128 Fr``, the tuners restart from zero state at
``Tr`` with their phase reset as in section 4.1, and their outputs stay
zero and flagged port-down for ``k < 16 Fr + 32`` while the filters
settle.
