# Release run 4, grade 8

Commit 4cc7a64, `make release GRADE=8 PYTHON=/usr/bin/python3` in a fresh
clone with no `build/` folder and a new, empty HOME, 46.2 min of wall time
on 15 cores beside the grade 7 seeds of run m8. The release passed: 69
rows, 68 PASS, 1 FAIL, 0 MISSING. The failure is clk_dp on seed 3, which
the closure row counts and which does not gate it.

The netlist is the one of run m8 (runs/pnr-g8-20.md), commit 329b1c9, whose
RTL, constraints and scripts equal those of 4cc7a64, and each seed routed to
the same figures as there.

![placement, seed 1](img/release-g8-4.png)

## Timing

| Clock | Target MHz | Seed 1 (committed) | Seed 2 | Seed 3 | Seed 4 |
| --- | --- | --- | --- | --- | --- |
| clk_dp | 120.00 | 132.14 | 128.07 | 111.43 | 129.89 |
| clk_sram | 133.33 | 158.25 | 149.05 | 163.85 | 151.06 |
| clk_bridge | 100.00 | 124.91 | 108.67 | 124.35 | 127.84 |
| clk_ctrl | 50.00 | 78.57 | 95.68 | 90.70 | 101.33 |
| clk_link_q | 120.00 | 312.89 | 322.79 | 316.06 | 322.79 |
| word clocks, lowest | 120.02 | 205.55 | 202.59 | 208.07 | 181.72 |

Seeds 1, 2 and 4 meet every clock, and nextpnr exited with 0 on them,
without any allow-fail or allow-unconstrained option. Seed 3 routes and
exits with 1 for clk_dp. Its four missing inputs, from
`scripts/setup_paths.py` on run m8, lie in one link's training compare:

| Seed | Inputs missing clk_dp | Worst | Where |
| --- | --- | --- | --- |
| 3 | 4 | -0.641 ns | link 1 control, lane history through the training compare to its enables |

## Other checks

| Check | Result | Figure |
| --- | --- | --- |
| Synthesis | PASS | 19,908 LUT4, 5,665 CCU2C, 47,509 FF, 114 DP16KD, 84 MULT18X18D, 5.3 min |
| Bitstream, seeds 1 to 4 | PASS | 1,273,404 to 1,280,075 bytes |
| Routed crossings, seeds 1 to 4 | PASS | 38 groups bounded, 0 unknown, 0 failed on each |
| Hold, seeds 1 to 4 | PASS | 101,019 register inputs in 17 clock pairs; thinnest 0.006 to 0.009 ns, a `cfg_cdc` capture between clk_sram and clk_ctrl; 0.063 ns within clk_dp |
| `enc_ref` sampled as data | PASS | 0.98 to 1.14 ns from PLL A, 2.78 ns of setup slack (seed 1) |
| I/O register placement, seeds 1 to 4 | PASS | thinnest bridge margin the bottom edge's input setup, 0.18 ns |
| Full-length frame with I/Q readback | PASS | 589,832 words bit-exact, of which 524,288 I/Q readback words |
| Three full-size frames, 125 us, 2 ms host pause, AVG_WEIGHT 8 | PASS | 196,632 words bit-exact, no frame dropped |
| SRAM receive-window load | PASS | worst 68.3%, average 50.2% (limit 70%) |
| Line coverage, FOLD 3 | PASS | 98.8% (2,816 of 2,849 points), 30 cases |
| Line coverage, FOLD 2 | PASS | 98.9% (2,843 of 2,876 points), 30 cases |
| Netlist smoke test | PASS | 201 checks |
| Four-state run (Icarus) | PASS | 201 checks, no unknown control output |
| Murphi models | PASS | 877,964 and 61,218 states |
| `make test` | PASS | 103 passed, 0 failed, 0 known failures, 31.6 min at two jobs |

## Not checked

Hold rests on the assumed clock tree skews of `scripts/hold_report.py`
(0.2 ns on one clock, 0.4 ns between two outputs of one PLL), so its 6 ps
is a figure of that assumption. The SRAM margins come from the pin and
bank plan, not from the routed cells. Grade 7 has no release run.
