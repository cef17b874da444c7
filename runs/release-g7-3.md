# Release run g7-3, grade 7: commit bb4c084, passed with every clock met

`make rebuild-all` from a fresh clone of commit bb4c084 with no `build/`
folder and an empty HOME (`PYTHON=/usr/bin/python3`), the grade 7 half,
after the grade 8 half passed (runs/release-g8-10.md). The netlist and
floorplan are those of exploration run g7s, and every clock figure repeats
it exactly (runs/pnr-g7-13.md). The four seeds are the committed seed 1,
seeds 13 and 18, which also meet every clock, and seed 7, the best
clk_link of the rest. No clock is a stated miss. 27.3 minutes.

![placement, seed 1](img/release-g7-3.png)

| Seed | clk_link (120) | clk_dp (80) | clk_sram (133.33) | clk_bridge (100) | clk_ctrl (50) | clk_link_q (120) | every clock |
| --- | --- | --- | --- | --- | --- | --- | --- |
| 1 (committed) | 124.86 | 96.02 | 144.61 | 103.99 | 83.70 | 182.48 | yes |
| 13 | 120.57 | 107.64 | 135.78 | 110.22 | 82.47 | 155.52 | yes |
| 18 | 120.74 | 101.41 | 149.86 | 102.88 | 80.74 | 178.89 | yes |
| 7 | 126.15 | 107.96 | 147.47 | **97.07** | 95.33 | 143.06 | no, clk_bridge by 0.30 ns |

The word clocks meet on every seed, 148.32 MHz lowest (seed 1).

```
77 rows: 72 PASS, 1 FAIL, 0 MISSING, 4 INFO, 0 MISS (stated). Release PASSED: 0 gating rows not passed.
```

The FAIL row is seed 7's clk_bridge, which gates only through the closure
row ("committed seed 1 meets; other seeds meeting every clock: 13, 18").

| Check | Figure |
| --- | --- |
| disk space, programs, modules | 23 found |
| synthesis | 20,238 LUT4, 6,823 CCU2C, 56,332 FF, 146 DP16KD, 116 MULT18X18D, 2.5 min |
| hold, every seed | 114,597 register inputs in 20 clock pairs, none negative; thinnest 0.038, 0.028, 0.044 and 0.038 ns at the assumed skews |
| hold at 0.3 and 0.4 ns (information) | seed 1: 28 inputs, worst -0.062 ns; 1,015 inputs, worst -0.162 ns |
| routed crossings | 45 groups bounded, 0 unknown, every seed |
| I/O placement and routed budgets | every seed; thinnest bridge input setup 0.07 ns on the bottom edge |
| bitstream | packs on every seed |
| full-length frame at FOLD 2 | 589,832 words bit-exact (524,288 I/Q readback words), 18.7 min |
| three full-size frames at FOLD 2, 2 ms host pause | 196,632 words bit-exact; SRAM window worst 68.2%, average 50.2% (70%) |
| line coverage | 99.1% at FOLD 2, 99.2% at FOLD 3, 44 cases each |
| netlist smoke (grade 7 netlist), four-state at FOLD 2 | 201 checks each, no unknown control output |
| Murphi models | 877,964 and 61,218 states |
| `make test` | 127 passed, 0 failed, 18.9 min at two jobs |

Against release run g7-2 (commit 82c5966, runs/release-g7-2.md), where
clk_link reached 114.80 to 118.92 MHz and was released as a stated miss,
the link control registers four terms (link chapter), which adds 267 LUT4
and 260 FF. clk_link now meets on the three seeds that meet every clock,
by 4.0% on the committed seed and by 0.5 and 0.6% on seeds 13 and 18.
Over twelve exploration seeds the clk_link spread did not change
(runs/pnr-g7-13.md), so the closure rests on the seed choice. The four INFO
rows are the hold tables at larger skews (clock and reset plan, Hold).
