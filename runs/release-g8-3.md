# Release run 3, grade 8

Commit 953144b, `make release GRADE=8 PYTHON=/usr/bin/python3` in a fresh
clone with no `build/` folder and a new, empty HOME, 47.6 min of wall time
on 15 cores. The release passed: 69 rows, 67 PASS, 2 FAIL, 0 MISSING, and
the two failures are clk_dp on seeds 1 and 2, which the closure row counts
and which do not gate it. The run shared the machine with a `make test`
and the place and route of run m7, so its times are longer than those of
release run 2 (25.6 min).

The synthesized netlist is byte for byte the one of run m6
(runs/pnr-g8-18.md), and each seed routed to the same figures as there.

![placement, seed 4](img/release-g8-3.png)

## Timing

| Clock | Target MHz | Seed 1 | Seed 2 | Seed 3 | Seed 4 (committed) |
| --- | --- | --- | --- | --- | --- |
| clk_dp | 120.00 | 105.78 | 113.12 | 121.55 | 127.81 |
| clk_sram | 133.33 | 161.73 | 156.89 | 154.68 | 146.65 |
| clk_bridge | 100.00 | 118.81 | 126.06 | 132.91 | 114.57 |
| clk_ctrl | 50.00 | 93.20 | 94.57 | 93.39 | 93.21 |
| clk_link_q | 120.00 | 368.19 | 364.43 | 323.42 | 307.69 |
| word clocks, lowest | 120.02 | 191.24 | 201.21 | 215.89 | 210.17 |

Seeds 3 and 4 meet every clock, and nextpnr exited with 0 on them, without
any allow-fail or allow-unconstrained option. Seeds 1 and 2 route and exit
with 1 for clk_dp. Their misses, from `scripts/setup_paths.py` on run m6,
which routed the same netlist to the same result, all lie in the links'
alignment control:

| Seed | Inputs missing clk_dp | Worst | Where |
| --- | --- | --- | --- |
| 1 | 15 | -1.121 ns | link 2 control, state to its enables |
| 2 | 5 | -0.507 ns | link 2 control, timer marks to its enables |

## Other checks

| Check | Result | Figure |
| --- | --- | --- |
| Synthesis | PASS | 19,993 LUT4, 5,678 CCU2C, 47,331 FF, 114 DP16KD, 84 MULT18X18D, 5.0 min |
| Bitstream, seeds 1 to 4 | PASS | 1,276,701 to 1,280,536 bytes |
| Routed crossings, seeds 1 to 4 | PASS | 38 groups bounded, 0 unknown, 0 failed on each |
| Hold, seeds 1 to 4 | PASS | 100,815 register inputs in 17 clock pairs; thinnest 0.002 to 0.004 ns, a `cfg_cdc` capture between clk_sram and clk_ctrl; 0.063 ns within clk_dp |
| `enc_ref` sampled as data | PASS | 1.15 to 1.34 ns from PLL A, 2.58 ns of setup slack (seed 4) |
| I/O register placement, seeds 1 to 4 | PASS | thinnest bridge margin the bottom edge's input setup, 0.18 ns |
| Full-length frame with I/Q readback | PASS | 589,832 words bit-exact, of which 524,288 I/Q readback words |
| Three full-size frames, 125 us, 2 ms host pause, AVG_WEIGHT 8 | PASS | 196,632 words bit-exact, no frame dropped |
| SRAM receive-window load | PASS | worst 68.3%, average 50.2% (limit 70%) |
| Line coverage, FOLD 3 | PASS | 98.3% (2,836 of 2,885 points), 30 cases |
| Line coverage, FOLD 2 | PASS | 98.3% (2,853 of 2,902 points), 30 cases |
| Netlist smoke test | PASS | 201 checks |
| Four-state run (Icarus) | PASS | 201 checks, no unknown control output |
| Murphi models | PASS | 877,964 and 61,218 states |
| `make test` | PASS | 103 passed, 0 failed, 0 known failures, 32.7 min at two jobs |

Every top-level case now runs at FOLD 2 as well, so the FOLD 2 coverage row
passes for the first time.

## Not checked

Hold rests on the assumed clock tree skews of `scripts/hold_report.py`
(0.2 ns on one clock, 0.4 ns between two outputs of one PLL), so its 2 ps
is a figure of that assumption. The SRAM margins come from the pin and
bank plan, not from the routed cells. Grade 7 has no release run.
