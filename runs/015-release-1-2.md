# 015 Release 1.2 at commit 3dea5e1

`make release` was run from a clean checkout of commit 3dea5e1, whose
tree is that of commit 0bc9eb7 on main less the run 014 record. It adds
one change to run 014: `host_regs` registers the capture stop
decode with the bus strobe, so the capture start condition takes one
registered bit instead of a six-level decode of the bus address and
data. The release checks are those of run 014 (hold and ERROR lines,
exit status, bitstream, clock constraints). Seed 3 is the committed
seed, chosen before the run, with the 90-minute limit per seed, on the
machine of run 014 (nextpnr-0.11.1, binary SHA-256 a64ba329...e01a4,
Yosys 0.69, AMD EPYC).

| Figure | Seed 3 (committed) | Seed 1 | Seed 2 | Seed 4 |
|---|---|---|---|---|
| core, 125 MHz | 141.22 MHz | 131.86 MHz | 126.76 MHz | 134.37 MHz |
| engine, 93.75 MHz | 106.53 MHz | 106.56 MHz | 110.40 MHz | 99.20 MHz |
| worst core path, slack | 0.90 ns, tuner-bus FIFO write | 0.35 ns, tuner-bus FIFO write | 0.01 ns, tuner-bus FIFO write | 0.56 ns, record FIFO read enable |
| worst engine path, slack | 1.28 ns, MAC coefficient select | 1.28 ns, tuner-bus flush count | 1.61 ns, block power sum | 0.59 ns, MAC coefficient select |
| hold violations, ERROR lines | 0, 0 | 0, 0 | 0, 0 | 0, 0 |
| place-and-route status, bitstream | 0, packed | 0, packed | 0, packed | 0, packed |
| crossing rows | 85 in 11 mechanisms, all within bounds | the same | the same | the same |
| multipliers off their netlist clock | 0 of 140 | 0 of 140 | 0 of 140 | 0 of 140 |
| router1 time | 1,605 s | 1,839 s | 2,529 s | 2,623 s |

    Info: Max frequency for clock              '$glbnet$clk_engine': 106.53 MHz (PASS at 93.76 MHz)
    Info: Max frequency for clock                '$glbnet$clk_core': 141.22 MHz (PASS at 125.00 MHz)
    crossing clock_reset.core_divider.CDIVX -> clock_reset.gpll.CLKOS2 engine_cluster.read_hold: 38 bits, max 6.35 ns of 8.00, skew 0.81 ns, 5 levels, handshake  ok
    DSP clocks: 140 multipliers against build/synth/butwal_chan.json (SYNTH_JSON), 0 problems
    release: 4 seeds in 69.3 minutes, clean: 3 1 2 4

Every seed met every clock and hold with its crossings in bounds, no
multiplier off its clock and a packed bitstream, and the committed seed
has 0.90 ns of core slack. The capture start left the worst paths of
every seed. The tuner-bus FIFO write (three levels from the send tuner
select into the LUT RAM write data) now leads on three seeds, with
0.01 ns on seed 2. Placed, the design takes 50,999 TRELLIS_COMB and
51,337 TRELLIS_FF of 83,640, 94 DP16KD and 140 MULT18X18D.

| Seed | Run 014 core / engine | Run 015 core / engine |
|---|---|---|
| 3 | 128.37 / 104.47 MHz | 141.22 / 106.53 MHz |
| 1 | 136.24 / 106.86 MHz | 131.86 / 106.56 MHz |
| 2 | 123.99 / 98.45 MHz (missed) | 126.76 / 110.40 MHz |
| 4 | 137.67 / 103.26 MHz | 134.37 / 99.20 MHz |

## Other runs at 3dea5e1

| Run | Result |
|---|---|
| `make tb-full` | 47 of 47 full-length cases, `capture_start_clock` among them; 2,017 full-load mixed frames at 1.750 Gb/s and 2,028 class A frames at 3.000 Gb/s, every word equal; capture 1.001 Gb/s, 2,848 words read back equal; four-state run passes; netlist run passes `full_class_a` on the yosys block RAM rule and misses on the nextpnr rule, the listed miss |
| `make coverage` | 96.1 % of `rtl/` lines (3,027 of 3,151) |
| `make crossings` | self-test 6 of 6 cases as expected, the DSP block experiment as before, 21 of 21 planted crossing misuses caught in 1,189 s |
| host register pair out of context, 167 MHz | 178.00, 173.28 and 174.79 MHz on seeds 1 to 3, where the same flow on the `host_regs` of run 013 gives 166.03, 162.05 and 160.18 MHz on this machine. The limiting path is still the address decode into the tuner registers (5.77 ns on seed 2), so the gain is a placement outcome of the added register, not a shorter path |

Not run at this commit: `capture_full` (last run at ab7061f), `make
model` (no protocol change since run 013) and `make ooc` for the tuner,
engine and report unit, whose RTL did not change.
