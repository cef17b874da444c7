# Release run 9, grade 8: commit 82c5966, passed with every seed

`make rebuild-all` from a fresh clone of commit 82c5966 with no `build/`
folder and an empty HOME (`PYTHON=/usr/bin/python3`), the grade 8 half. The
netlist and floorplan are those of exploration run g8p (runs/pnr-g7-12.md),
and every clock figure repeats it exactly. 28.8 minutes.

![placement, seed 1](img/release-g8-9.png)

| Seed | clk_dp (120) | clk_sram (133.33) | clk_bridge (100) | clk_ctrl (50) | clk_link_q (120) | every clock |
| --- | --- | --- | --- | --- | --- | --- |
| 1 (committed) | 134.68 | 168.83 | 120.90 | 99.34 | 313.68 | yes |
| 2 | 136.71 | 168.66 | 121.21 | 89.02 | 300.84 | yes |
| 3 | 126.12 | 162.79 | 125.36 | 92.12 | 342.94 | yes |
| 4 | 130.14 | 158.40 | 113.20 | 90.54 | 352.86 | yes |

```
73 rows: 69 PASS, 0 FAIL, 0 MISSING, 4 INFO, 0 MISS (stated). Release PASSED: 0 gating rows not passed.
```

| Check | Figure |
| --- | --- |
| synthesis | 20,344 LUT4, 5,728 CCU2C, 48,359 FF, 114 DP16KD, 84 MULT18X18D, 2.1 min |
| hold, seeds 1 to 4 | 101,869 register inputs in 17 clock pairs, none negative; thinnest 0.063, 0.002, 0.002 and 0.004 ns at the assumed skews |
| hold at 0.3 and 0.4 ns (information) | seed 1: 8 inputs, worst -0.037 ns; 3,128 inputs, worst -0.137 ns |
| routed crossings | 38 groups bounded, 0 unknown, every seed |
| I/O placement and routed budgets | every seed; thinnest bridge input setup 0.18 ns on the bottom edge |
| bitstream | packs on every seed |
| full-length frame | 589,832 words bit-exact (524,288 I/Q readback words), 18.3 min |
| three full-size frames, 2 ms host pause | 196,632 words bit-exact; SRAM window worst 68.3%, average 50.2% (70%) |
| line coverage | 99.2% at FOLD 3, 99.0% at FOLD 2, 44 cases each |
| netlist smoke, four-state | 201 checks each, no unknown control output |
| Murphi models | 877,964 and 61,218 states |
| `make test` | 127 passed, 0 failed, 22.6 min at two jobs |

Against release run 8 (commit b56f88f, runs/release-g8-8.md) the link
control clears its sweep registers from a register, the bridge engine has a
transmit stage and takes its read history from the pad-side RD_N stage, and
the floorplan no longer holds the word toggle's samples. clk_dp gained 1.7
to 15.3 MHz on the four seeds (5 to 14% above its clock), and clk_bridge
reaches 113.20 to 125.36 MHz (105.35 to 119.69 before). The four INFO rows are the hold tables at larger skews (clock and
reset plan, Hold).
