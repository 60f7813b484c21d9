# 014 Release run with the mended summary at commit 183a76a

`make release` was run from a clean checkout of commit 183a76a. Against
run 013 it carries one RTL change, the capture start that acts on a stop
or a `CAP_CTRL` write taken in its own clock (design review E20), and
the mended release checks: the summary counts the hold and ERROR lines
that nextpnr-ecp5 0.11 writes, requires the recorded exit status 0 of
place, route and pack and a bitstream, and holds the clock constraints of
`report.json` to the clock table (E21, E22). `flow/release.py` also
requires `make pnr` to pass. Seed 3 is the committed seed, chosen before
the run, and each seed ran under the 90-minute limit. The machine was
new to this project: nextpnr-0.11.1 (binary SHA-256 a64ba329...e01a4, the
same binary as runs 010 to 013), Yosys 0.69, glibc 2.41, AMD EPYC.

| Figure | Seed 3 (committed) | Seed 1 | Seed 2 | Seed 4 |
|---|---|---|---|---|
| core, 125 MHz | 128.37 MHz | 136.24 MHz | 123.99 MHz, missed | 137.67 MHz |
| engine, 93.75 MHz | 104.47 MHz | 106.86 MHz | 98.45 MHz | 103.26 MHz |
| worst core path, slack | 0.21 ns, capture start | 0.66 ns, port B sector | -0.065 ns, capture start | 0.74 ns, port A sector |
| worst engine path, slack | 1.10 ns, MAC coefficient select | 1.31 ns, tuner-bus flush count | 0.51 ns, MAC coefficient select | 0.98 ns, MAC coefficient select |
| hold violations, ERROR lines | 0, 0 | 0, 0 | 0, 1 | 0, 0 |
| place-and-route status, bitstream | 0, packed | 0, packed | 1, none | 0, packed |
| crossing rows | 85 in 11 mechanisms, all within bounds | the same | the same | the same |
| multipliers off their netlist clock | 0 of 140 | 0 of 140 | 0 of 140 | 0 of 140 |
| router1 time | 1,724 s | 1,572 s | 2,258 s | 1,584 s |

    release: seed 2 ended after 61.9 minutes, make pnr status 2
    ERROR: Max frequency for clock                '$glbnet$clk_core': 123.99 MHz (FAIL at 125.00 MHz)
    Info: Program finished normally.
      problem: 1 ERROR lines in the log
      problem: place and route ended with status 1
    release: 4 seeds in 62.0 minutes, clean: 3 1 4

The committed seed 3 and seeds 1 and 4 met every clock and hold with
their crossings in bounds and no multiplier off its clock, so the
release rule is met. Seed 2 missed the core clock by 65 ps. Its log
still ends with "Program finished normally", which is why the summary
now reads the exit status and the ERROR lines. Every seed routed well
inside the limit, with no router1 stall like those of run 013.

The worst core path of seeds 3 and 2 is new in this run. The stop decode
that the capture start now waits for (capture bus address and data, six
logic levels) meets the start condition and the trigger clear:

    host_regs.cap_bus_address_TRELLIS_FF_Q_7.Q -> sdram_capture.full_LUT4_B_C_LUT4_Z_D_LUT4_Z_1.A
      -> capture_start_LUT4_Z_D_LUT4_Z_D_LUT4_Z -> capture_start_LUT4_Z_D_LUT4_Z -> capture_start_LUT4_Z
      -> full_TRELLIS_FF_Q_LSR_LUT4_Z -> sdram_capture.triggered_TRELLIS_FF_Q.LSR    slack -0.065 ns

The next core path of seed 2 has 0.59 ns of slack. The change that
followed registers the stop decode in `host_regs` with the bus strobe
(run 015). The placement picture is that of seed 3.

| Seed | Run 013 core / engine | Run 014 core / engine |
|---|---|---|
| 3 | not routed | 128.37 / 104.47 MHz |
| 1 | not routed | 136.24 / 106.86 MHz |
| 2 | 127.68 / 104.68 MHz | 123.99 / 98.45 MHz (missed) |
| 4 | 131.63 / 105.70 MHz | 137.67 / 103.26 MHz |

## Other runs at 183a76a

| Run | Result |
|---|---|
| `make tb-full` | 46 of 46 full-length cases, four-state run, netlist run on the yosys block RAM rule pass; the nextpnr rule is the listed miss |
| `make coverage` | 96.1 % of `rtl/` lines (3,024 of 3,148) |
| `make crossings` | stopped at the self-test, 3 of 6 cases wrong: the mended summary held the small test designs to the full design's clocks, status and bitstream. Fixed in c2527a9 (the self-test then gave 6 of 6), and rerun later |
| commit groups | `tests/commit_groups.py` on the full-length `retune_offsets` case gives the switch clocks of datapath section 7 |

The link checker's change for the capture start case (the tuners of a
capture from the last `CAP_CTRL` write before its start clock) came
after this `make tb-full`, so its capture cases ran with the earlier
rule.
