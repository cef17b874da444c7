# Release run 5, grade 7: commit 83d1668, release 2.2, passed

`make rebuild-all` from a fresh clone of commit 83d1668 with no `build/`
folder, `env -i` and an empty HOME (`PYTHON=/usr/bin/python3`), the grade 7
half, after the grade 8 half passed (runs/release-g8-12.md). Seeds fixed
before the run in `scripts/release.sh`: committed seed 6 from spread g7-6
(runs/pnr-spread-g7-6.md), and seeds 1, 2 and 3. Every clock figure
repeats spread g7-6. 43.5 minutes.

![placement, seed 6](img/release-g7-5.png)

| Seed | clk_link (120) | clk_dp (80) | clk_sram (133.33) | clk_bridge (100) | clk_ctrl (50) | clk_link_q (120) | every clock |
| --- | --- | --- | --- | --- | --- | --- | --- |
| 6 (committed) | 130.02 | 101.12 | 151.31 | 108.21 | 81.83 | 154.56 | yes |
| 1 | 134.07 | 104.94 | 141.08 | 98.17 | 77.48 | 155.04 | no, clk_bridge |
| 2 | 120.93 | 103.83 | 150.08 | 103.35 | 78.30 | 142.94 | yes |
| 3 | 132.29 | 100.81 | 141.16 | 104.38 | 74.77 | 130.99 | yes |

```
77 rows: 72 PASS, 1 FAIL, 0 MISSING, 4 INFO, 0 MISS (stated). Release PASSED: 0 gating rows not passed.
```

The FAIL row is seed 1's clk_bridge, counted in the closure row, which
passed with seed 6 and seeds 2 and 3 meeting every clock.

| Check | Figure |
| --- | --- |
| disk space, programs, modules | 23 found |
| synthesis | 20,249 LUT4, 6,798 CCU2C, 56,436 FF, 146 DP16KD, 116 MULT18X18D, 3.7 min |
| hold, every seed | 114,939 register inputs in 20 clock pairs, none negative; thinnest 0.038 ns on every seed at the assumed skews |
| hold at 0.3 and 0.4 ns (information) | seed 6: 24 inputs, worst -0.062 ns; 1,055 inputs, worst -0.162 ns |
| routed crossings | 45 groups bounded, 0 unknown, every seed |
| I/O placement and routed budgets | every seed; bridge input setup/hold 0.63/0.51 ns top edge, 0.23/0.11 ns bottom edge (seed 6) |
| bitstream | packs on every seed |
| full-length frame at FOLD 2 | 589,832 words bit-exact (524,288 I/Q readback words), 25.8 min |
| three full-size frames at FOLD 2, 2 ms host pause | 196,632 words bit-exact; SRAM window worst 68.2%, average 50.2% (70%) |
| line coverage | 99.1% at FOLD 2, 99.2% at FOLD 3, 34 cases each |
| netlist smoke (grade 7 netlist), four-state at FOLD 2 | 201 checks each, no unknown control output |
| Murphi models | 877,964 and 61,218 states |
| `make test` | 166 passed, 0 failed, 32.8 min at two jobs beside the place and route |

Against release run 3 (release 2.1, commit bb4c084, runs/release-g7-3.md),
whose seeds were picked after routing, the seeds here were fixed before the
run, and clk_link on the three seeds that meet is 120.93 to 132.29 MHz
against 120.57 to 124.86 MHz. The four INFO rows are the hold tables at
larger skews (clock and reset plan, Hold).
