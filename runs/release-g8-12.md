# Release run 12, grade 8: commit 83d1668, release 2.2, passed with every seed

`make rebuild-all` from a fresh clone of commit 83d1668 with no `build/`
folder, `env -i` and an empty HOME (`PYTHON=/usr/bin/python3`), the grade 8
half. Seeds fixed before the run in `scripts/release.sh`: committed seed 2
from spread g8-3 (runs/pnr-spread-g8-3.md), and seeds 1, 3 and 4. The
netlist (sha256 ab40f96d261e7f1c) is that of spread g8-3, and every clock
figure repeats it and release run 11 (runs/release-g8-11.md, commit
26ea231, the same netlist), whose grade 7 half failed. 46.2 minutes.

![placement, seed 2](img/release-g8-12.png)

| Seed | clk_dp (120) | clk_sram (133.33) | clk_bridge (100) | clk_ctrl (50) | clk_link_q (120) | every clock |
| --- | --- | --- | --- | --- | --- | --- |
| 2 (committed) | 140.39 | 156.35 | 125.28 | 108.20 | 363.37 | yes |
| 1 | 125.80 | 174.89 | 126.84 | 101.65 | 278.71 | yes |
| 3 | 135.45 | 165.32 | 127.02 | 97.56 | 305.81 | yes |
| 4 | 123.44 | 168.92 | 125.39 | 95.36 | 340.83 | yes |

```
73 rows: 69 PASS, 0 FAIL, 0 MISSING, 4 INFO, 0 MISS (stated). Release PASSED: 0 gating rows not passed.
```

| Check | Figure |
| --- | --- |
| disk space, programs, modules | 23 found |
| synthesis | 20,638 LUT4, 5,760 CCU2C, 48,647 FF, 114 DP16KD, 84 MULT18X18D, 5.1 min |
| hold, every seed | 102,505 register inputs in 17 clock pairs, none negative; thinnest 0.002, 0.002, 0.002 and 0.004 ns at the assumed skews |
| hold at 0.3 and 0.4 ns (information) | seed 2: 8 inputs, worst -0.037 ns; 3,123 inputs, worst -0.137 ns |
| routed crossings | 38 groups bounded, 0 unknown, every seed |
| I/O placement and routed budgets | every seed; bridge input setup/hold 0.74/0.59 ns top edge, 0.34/0.19 ns bottom edge (seed 2) |
| bitstream | packs on every seed |
| full-length frame | 589,832 words bit-exact (524,288 I/Q readback words), 23.0 min |
| three full-size frames, 2 ms host pause | 196,632 words bit-exact; SRAM window worst 68.3%, average 50.2% (70%) |
| line coverage | 99.2% at FOLD 3, 99.1% at FOLD 2, 34 cases each |
| netlist smoke, four-state | 201 checks each, no unknown control output |
| Murphi models | 877,964 and 61,218 states |
| `make test` | 166 passed, 0 failed, 34.6 min at two jobs beside the place and route |

Against release run 10 (release 2.1, commit bb4c084, runs/release-g8-10.md)
the netlist has 52 more LUT4, 10 more CCU2C and 28 more FF, and clk_dp on
the four seeds is 123.44 to 140.39 MHz against 131.30 to 139.39 MHz on
seeds chosen after routing. The four INFO rows are the hold tables at
larger skews (clock and reset plan, Hold).
