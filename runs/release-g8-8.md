# Release run 8, grade 8: commit b56f88f, passed with every seed

`make rebuild-all` from a fresh clone of commit b56f88f with no `build/`
folder and an empty HOME (`PYTHON=/usr/bin/python3`), the grade 8 half. The
netlist is that of exploration run g8j (runs/pnr-g8-23.md), so its figures
repeat exactly. 33.4 minutes.

![placement, seed 1](img/release-g8-8.png)

| Seed | clk_dp (120) | clk_sram (133.33) | clk_bridge (100) | clk_ctrl (50) | clk_link_q (120) | every clock |
| --- | --- | --- | --- | --- | --- | --- |
| 1 (committed) | 127.29 | 142.47 | 114.74 | 91.95 | 266.81 | yes |
| 2 | 121.43 | 174.92 | 119.69 | 90.04 | 242.72 | yes |
| 3 | 124.39 | 173.64 | 105.35 | 94.06 | 270.12 | yes |
| 4 | 127.53 | 173.22 | 114.17 | 91.00 | 292.06 | yes |

```
73 rows: 69 PASS, 0 FAIL, 0 MISSING, 4 INFO. Release PASSED: 0 gating rows not passed.
```

| Check | Figure |
| --- | --- |
| synthesis | 20,318 LUT4, 5,729 CCU2C, 48,322 FF, 114 DP16KD, 84 MULT18X18D |
| hold, seeds 1 to 4 | 101,794 register inputs in 17 clock pairs, none negative; thinnest 4 ps (seeds 1 to 3) at the assumed skews |
| hold at 0.3 and 0.4 ns (information) | seed 1: 4 inputs, worst -0.037 ns; 3,078 inputs, worst -0.137 ns |
| routed crossings | 38 groups bounded, 0 unknown, every seed |
| I/O placement and routed budgets | every seed; thinnest bridge input setup 0.18 ns on the bottom edge |
| bitstream | packs on every seed |
| full-length frame | 589,832 words bit-exact (524,288 I/Q readback words), 20.9 min |
| three full-size frames, 2 ms host pause | 196,632 words bit-exact; SRAM window worst 68.3%, average 50.2% (70%) |
| line coverage | 99.2% at FOLD 3, 99.0% at FOLD 2, 44 cases each |
| netlist smoke, four-state | 201 checks each, no unknown control output |
| Murphi models | 877,964 and 61,218 states |
| `make test` | 126 passed, 0 failed, 25.3 min at two jobs |

The four INFO rows are the hold tables at larger skews (clock and reset
plan, Hold). Against release run 7 (runs/release-g8-7.md) only the link
control's sweep step changed, and the seed-1 miss there (two single long
routes, 0.06 ns) does not recur. clk_dp is 1 to 6% above its clock on the
four seeds, less than the third that each unit keeps out of context.
