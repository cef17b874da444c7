# Release run g7-2, grade 7: commit 82c5966, passed with clk_link a stated miss

`make rebuild-all` from a fresh clone of commit 82c5966 with no `build/`
folder and an empty HOME (`PYTHON=/usr/bin/python3`), the grade 7 half,
after the grade 8 half passed (runs/release-g8-9.md). The netlist and
floorplan are those of exploration run g7q, and every clock figure repeats
it exactly (runs/pnr-g7-12.md). The four seeds are the committed seed 4 and
seeds 3, 9 and 12, chosen from that run's twelve. 26.8 minutes.

![placement, seed 4](img/release-g7-2.png)

| Seed | clk_link (120) | clk_dp (80) | clk_sram (133.33) | clk_bridge (100) | clk_ctrl (50) | clk_link_q (120) | every clock but clk_link |
| --- | --- | --- | --- | --- | --- | --- | --- |
| 4 (committed) | 118.92 | 98.02 | 153.19 | 108.96 | 80.49 | 150.20 | yes |
| 3 | 116.31 | 90.83 | 141.42 | 108.60 | 85.46 | 170.07 | yes |
| 9 | 115.66 | 105.21 | 152.56 | 103.31 | 86.70 | 160.93 | yes |
| 12 | 114.80 | 108.48 | 146.28 | 109.09 | 73.96 | 214.87 | yes |

The word clocks meet at 142.37 MHz or more (120.02).

```
77 rows: 69 PASS, 0 FAIL, 0 MISSING, 4 INFO, 4 MISS (stated). Release PASSED: 0 gating rows not passed; stated misses: clk_link.
```

The four MISS rows are clk_link on each seed, listed in `STATED_MISSES` of
`scripts/release_report.py` with README known issue 1, and they do not
gate. Every other clock gates: run on release run g7-1's logs (commit
b56f88f), the same report fails the closure row because clk_bridge missed
on that run's committed seed while seed 2 met every clock but clk_link.

| Check | Figure |
| --- | --- |
| synthesis | 19,971 LUT4, 6,791 CCU2C, 56,072 FF, 146 DP16KD, 116 MULT18X18D, 2.9 min |
| hold, every seed | 114,333 register inputs in 20 clock pairs, none negative; thinnest 0.038, 0.028, 0.038 and 0.028 ns at the assumed skews |
| hold at 0.3 and 0.4 ns (information) | seed 4: 19 inputs, worst -0.056 ns; 895 inputs, worst -0.156 ns |
| routed crossings | 45 groups bounded, 0 unknown, every seed |
| I/O placement and routed budgets | every seed; thinnest bridge input setup 0.07 ns on the bottom edge |
| bitstream | packs on every seed |
| full-length frame at FOLD 2 | 589,832 words bit-exact (524,288 I/Q readback words), 19.2 min |
| three full-size frames at FOLD 2, 2 ms host pause | 196,632 words bit-exact, no frame dropped; SRAM window worst 68.2%, average 50.2% (70%) |
| line coverage | 99.0% at FOLD 2, 99.2% at FOLD 3, 44 cases each |
| netlist smoke (grade 7 netlist), four-state at FOLD 2 | 201 checks each, no unknown control output |
| Murphi models | 877,964 and 61,218 states |
| `make test` | 127 passed, 0 failed, 18.5 min at two jobs |

Against release run g7-1 (runs/release-g7-1.md): every seed routed, none
stood in the legaliser (the word toggle's samples are free,
runs/legalise-g7-1.md); clk_bridge meets on all four seeds (94.41 and
102.90 MHz before) with the transmit stage and the pad-side RD_N history;
clk_link rose from 113.83 and 104.19 MHz to 114.80 to 118.92 MHz with the
sweep clear and the `phase_zero_next` LUT held beside PLL A.
