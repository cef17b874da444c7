# Release run g7-1, grade 7: commit b56f88f, failed on timing

The grade 7 half of `make rebuild-all` from a fresh clone of commit b56f88f
with no `build/` folder and an empty HOME, after the grade 8 release passed
(runs/release-g8-8.md). 48.6 minutes.

![placement, seed 1](img/release-g7-1.png)

| Seed | clk_link (120) | clk_dp (80) | clk_sram (133.33) | clk_bridge (100) | clk_ctrl (50) |
| --- | --- | --- | --- | --- | --- |
| 1 (committed) | 113.83 | 107.27 | 150.99 | 94.41 | 85.75 |
| 2 | 104.19 | 104.25 | 135.03 | 102.90 | 85.40 |
| 3 | stopped after 45 min in legalisation | | | | |
| 4 | stopped after 45 min in legalisation | | | | |

```
57 rows: 39 PASS, 14 FAIL, 0 MISSING, 4 INFO. Release FAILED: 13 gating rows not passed.
```

Passed: synthesis (19,982 LUT4, 6,778 CCU2C, 56,035 FF, 146 DP16KD, 116
MULT18X18D); on seeds 1 and 2 the bitstream, routed crossings (45 groups,
0 unknown), hold (114,258 inputs in 20 clock pairs) and I/O placement with
the routed budgets (thinnest bridge input setup 0.07 ns on the bottom
edge); the full-length frame at FOLD 2 (589,832 words bit-exact); three
full-size frames at FOLD 2 with a 2 ms host pause (196,632 words, no frame
dropped, SRAM window worst 68.2%); coverage 99.0% at FOLD 2 and 99.2% at
FOLD 3 over 44 cases each; netlist smoke and four-state runs (201 checks);
the Murphi models; `make test` 126 passed.

Failed: clk_link on both routed seeds and clk_bridge on seed 1, so no seed
meets every clock; and seeds 3 and 4, which stood in the static placer's
final legalisation until the 45-minute limit, with the four routed checks
of each.

```
seed 1  clk_bridge  g_group[1] next_valid_copy from the engine's packet end   -0.592
seed 1  clk_link    link 3 control                                             -0.452
seed 2  clk_link    link 3: FIFO valid copy -> gap term -> training start
                    -> sweep register enable                                   -1.265
```

The link paths are the start of training in front of the sweep registers'
enables; the bridge path is a group's first stage taking the engine's
decision across the die. Every seed that stood in legalisation here and in
runs g7j and g7l had the pin-side regions; the cause was not found.
