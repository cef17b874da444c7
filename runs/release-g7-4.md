# Release run 4, grade 7: commit 26ea231, failed on one seed's gearbox crossing

`make rebuild-all` from a fresh clone of commit 26ea231 with no `build/`
folder, `env -i` and an empty HOME (`PYTHON=/usr/bin/python3`), the grade 7
half, after the grade 8 half passed (runs/release-g8-11.md). Seeds fixed
before the run in `scripts/release.sh`: committed seed 5 from spread g7-5
(runs/pnr-spread-g7-5.md), and seeds 1, 2 and 3. Every clock figure repeats
spread g7-5. 41.0 minutes.

| Seed | clk_link (120) | clk_dp (80) | clk_sram (133.33) | clk_bridge (100) | clk_ctrl (50) | clk_link_q (120) | every clock |
| --- | --- | --- | --- | --- | --- | --- | --- |
| 5 (committed) | 129.52 | 101.84 | 153.40 | 109.18 | 82.61 | 141.68 | yes |
| 1 | 123.24 | 88.68 | 147.97 | 101.08 | 78.35 | 142.57 | yes |
| 2 | 115.70 | 102.81 | 138.89 | 106.24 | 86.12 | 136.02 | no, clk_link |
| 3 | 123.44 | 110.16 | 142.31 | 106.72 | 85.40 | 155.18 | yes |

```
77 rows: 71 PASS, 2 FAIL, 0 MISSING, 4 INFO, 0 MISS (stated). Release FAILED: 1 gating rows not passed.
```

The closure row passed (seed 5 and seeds 1 and 3 meet every clock; seed
2's clk_link is counted in it). The gating failure is seed 1's routed
crossings:

```
gearbox slot mark, sampled mid-slot  clk_link  clk_dp  4.43  3.57 MISSED
    g_gearbox.u_gearbox.middle_TRELLIS_FF_Q -> g_gearbox.u_gearbox.middle_seen_TRELLIS_FF_Q
45 crossing groups bounded, 0 unknown, 1 failed
```

![placement, seed 1](img/release-g7-4.png)

One mark register fed six captures on the datapath side (the slot flag,
the slot count and one per link's payload share), which lie apart, and on
seed 1 it sat 4.43 ns from the slot flag's capture. `scripts/crossings.py`
on the twelve seeds of spread g7-5 found the same miss on seed 1 only, and
on spread g7-4 on seed 8 (3.58 ns), so it is not new with the gearbox's
reset change, but the spreads did not run the crossing check and the
committed seed was chosen without it. Every other row passed:

| Check | Figure |
| --- | --- |
| synthesis | 20,235 LUT4, 6,823 CCU2C, 56,430 FF, 146 DP16KD, 116 MULT18X18D, 3.7 min |
| hold, every seed | 114,933 register inputs in 20 clock pairs, none negative; thinnest 0.044, 0.044, 0.038 and 0.044 ns at the assumed skews |
| routed crossings, seeds 5, 2, 3 | 45 groups bounded, 0 unknown |
| I/O placement and routed budgets | every seed; bridge input setup/hold 0.63/0.51 ns top edge, 0.23/0.11 ns bottom edge (seed 5) |
| bitstream | packs on every seed |
| full-length frame at FOLD 2 | 589,832 words bit-exact, 22.8 min |
| three full-size frames at FOLD 2, 2 ms host pause | 196,632 words bit-exact; SRAM window worst 68.2%, average 50.2% (70%) |
| line coverage | 99.1% at FOLD 2, 99.2% at FOLD 3, 34 cases each |
| netlist smoke (grade 7 netlist), four-state at FOLD 2 | 201 checks each, no unknown control output |
| Murphi models, `make test` | 877,964 and 61,218 states; 166 passed, 0 failed, 30.8 min |

Fix that followed (commit 04af758): one mark register per capture, each
beside it, without reset (link chapter).
