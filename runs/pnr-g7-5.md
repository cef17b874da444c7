# Run g7e, grade 7: reset copies on clk_sram and clk_bridge

Netlist of commit d3a63a4 (19,631 LUT4, 6,744 CCU2C, 55,270 FF, 146 DP16KD,
116 MULT18X18D): run g7d's netlist (runs/pnr-g7-4.md) with the clk_sram and
clk_bridge changes of runs/pnr-g8-22.md. `scripts/pnr.sh 7 SEED` with
`PNR_EXPLORE=1`, seeds 1 to 3, 744 to 823 s each.

![placement, seed 3](img/pnr-g7-5.png)

| Run, seed | clk_link (120) | clk_dp (80) | clk_sram (133.33) | clk_bridge (100) | clk_ctrl (50) | inputs below 0 ns |
| --- | --- | --- | --- | --- | --- | --- |
| g7d 1 | 107.61 | 102.08 | 147.25 | 91.85 | 84.64 | 20 |
| g7d 2 | 111.58 | 106.61 | 145.18 | 107.68 | 79.67 | 23 |
| g7d 3 | 100.46 | 85.63 | 137.01 | 94.63 | 82.54 | 37 |
| g7e 1 | 92.54 | 92.45 | 135.04 | 102.26 | 79.90 | 43 |
| g7e 2 | 98.49 | 96.15 | 126.47 | 102.47 | 86.28 | 26 |
| g7e 3 | 100.51 | 112.99 | 130.55 | 91.63 | 86.66 | 56 |

The reset nets leave the clk_sram and clk_bridge lists, and clk_bridge
meets on two seeds, but the seeds scatter more than the changes move them:
clk_sram, which met on all three seeds of run g7d with the old reset nets,
now misses on seeds 2 and 3 in the frame store (-0.41 and -0.16 ns).
`scripts/setup_paths.py --margin 0 --trace`:

```
g7e s1  clk_link    gearbox zero_data (first load step) M   route 8.40 ns from the slot timer   -2.473
g7e s1  clk_link    link 1 control (16 inputs)                                                   -2.052
g7e s2  clk_link    link 1 control (9), link 2 FIFO (1), link 3 (4), link 0 (6)                  -0.894
g7e s2  clk_sram    frame store (4 inputs)                                                       -0.407
g7e s3  clk_link    link 3 (15), link 0 (12), link 1 (17), link 2 (8) control                    -1.233
g7e s3  clk_bridge  TXE_N copy -> pad group 25..31 window select                                -0.913
```

The gearbox's first load step for the right-hand links was placed beside
its enables at the right edge. The floorplan now holds it in `slot_mid`
(commit c51464d), which run g7f routes on this same netlist. The link
control stays the limit at grade 7, as in runs/pnr-g7-4.md. Hold, I/O and
crossings were not run.
