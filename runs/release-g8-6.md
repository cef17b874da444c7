# Release run 6, grade 8

Commit 6c0cbe4, `make release GRADE=8 PYTHON=/usr/bin/python3` in a fresh
clone with no `build/` folder and a new, empty HOME, 29.5 min of wall time
on 15 cores. The release passed: 69 rows, 68 PASS, 1 FAIL, 0 MISSING. The
failure is clk_dp on seed 3, which the closure row counts and which does
not gate it.

The netlist equals that of release run 5 and run g8e (19,963 LUT4, 5,665
CCU2C, 47,557 FF, 114 DP16KD, 84 MULT18X18D); commit 6c0cbe4 changed only a
simulation check. Each seed routed to the same figures as there.

![placement, seed 1](img/release-g8-6.png)

## Timing

| Clock | Target MHz | Seed 1 (committed) | Seed 2 | Seed 3 | Seed 4 |
| --- | --- | --- | --- | --- | --- |
| clk_dp | 120.00 | 128.70 | 131.65 | 108.32 | 123.58 |
| clk_sram | 133.33 | 167.08 | 153.63 | 144.36 | 157.38 |
| clk_bridge | 100.00 | 118.37 | 140.15 | 132.26 | 127.10 |
| clk_ctrl | 50.00 | 94.19 | 90.51 | 79.56 | 97.48 |
| clk_link_q | 120.00 | 346.98 | 320.72 | 311.72 | 321.75 |
| word clocks, lowest | 120.02 | 200.28 | 212.18 | 193.39 | 224.16 |

Seeds 1, 2 and 4 meet every clock, and nextpnr exited with 0 on them,
without any allow-fail or allow-unconstrained option. Seed 3 routes and
exits with 1 for clk_dp: 15 inputs from one chain's datapath reset copy to
its low-pass registers, routed 8.55 ns (-0.899 ns, runs/pnr-g8-22.md).

## Other checks

| Check | Result | Figure |
| --- | --- | --- |
| Synthesis | PASS | 3.1 min |
| Bitstream, seeds 1 to 4 | PASS | 1,279,240 to 1,281,651 bytes |
| Routed crossings, seeds 1 to 4 | PASS | 38 groups bounded, 0 unknown, 0 failed on each |
| Hold, seeds 1 to 4 | PASS | 101,101 register inputs in 17 clock pairs; thinnest 0.002 ns (seed 1), a `cfg_cdc` capture between clk_sram and clk_ctrl; 0.063 ns within clk_dp |
| `enc_ref` sampled as data | PASS | 0.79 to 0.92 ns from PLL A, 2.99 ns of setup slack (seed 1) |
| I/O register placement, seeds 1 to 4 | PASS | thinnest bridge margin the bottom edge's input setup, 0.18 ns |
| Full-length frame with I/Q readback | PASS | 589,832 words bit-exact, of which 524,288 I/Q readback words |
| Three full-size frames, 125 us, 2 ms host pause, AVG_WEIGHT 8 | PASS | 196,632 words bit-exact, no frame dropped |
| SRAM receive-window load | PASS | worst 68.3%, average 50.2% (limit 70%) |
| Line coverage, FOLD 3 | PASS | 98.9% (2,840 of 2,873 points), 30 cases |
| Line coverage, FOLD 2 | PASS | 98.9% (2,883 of 2,916 points), 30 cases |
| Netlist smoke test | PASS | 201 checks |
| Four-state run (Icarus) | PASS | 201 checks, no unknown control output |
| Murphi models | PASS | 877,964 and 61,218 states |
| `make test` | PASS | 105 passed, 0 failed, 0 known failures, 20.8 min at two jobs |

## Not checked

Hold rests on the assumed clock tree skews of `scripts/hold_report.py`
(0.2 ns on one clock, 0.4 ns between two outputs of one PLL), so its 2 ps
is a figure of that assumption. The SRAM margins come from the pin and
bank plan, not from the routed cells. Grade 7 has no release run.
