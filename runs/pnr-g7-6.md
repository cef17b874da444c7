# Run g7f, grade 7: gearbox load step held mid-die, nine seeds

Netlist of run g7e (commit d3a63a4, runs/pnr-g7-5.md), placed with the
floorplan of commit c51464d, which holds the gearbox's first load step for
links 2 and 3 in `slot_mid` (8 cells in the region: the six middle stages of
slot copies 2 and 3 and the two load steps). `scripts/pnr.sh 7 SEED` with
`PNR_EXPLORE=1`, seeds 1 to 3 first and then 4 to 9 beside release run 5,
765 to 1,013 s each.

![placement, seed 2](img/pnr-g7-6.png)

| Seed | clk_link (120) | clk_dp (80) | clk_sram (133.33) | clk_bridge (100) | clk_ctrl (50) | clk_link_q (120) | inputs below 0 ns |
| --- | --- | --- | --- | --- | --- | --- | --- |
| 1 | 113.69 | 109.35 | 124.24 | 102.05 | 77.35 | 175.19 | 11 |
| 2 | 114.71 | 106.01 | 145.12 | 103.40 | 86.96 | 172.06 | 9 |
| 3 | 109.21 | 99.41 | 124.39 | 85.46 | 73.36 | 236.41 | 28 |
| 4 | 112.70 | 96.48 | 114.96 | 106.81 | 92.87 | 196.16 | 6 |
| 5 | 113.95 | 92.11 | 137.34 | 106.72 | 87.73 | 200.72 | 11 |
| 6 | 107.91 | 106.25 | 130.31 | 113.65 | 88.15 | 173.31 | 26 |
| 7 | 97.30 | 102.25 | 148.65 | 107.48 | 89.07 | 117.26 | 47 |
| 8 | 103.31 | 98.92 | 139.55 | 103.71 | 85.92 | 145.86 | 44 |
| 9 | 102.95 | 95.47 | 137.74 | 105.25 | 83.56 | 166.44 | 22 |

The gearbox leaves the lists, and clk_link rises from 92.54 to 100.51 MHz
(run g7e, same netlist) to 109.21 to 114.71 MHz on seeds 1 to 3. clk_dp
meets on all nine seeds, clk_bridge on eight, clk_sram on five (2, 5, 7, 8
and 9). Seeds 2 and 5 miss only clk_link, by 0.39 and 0.44 ns on 9 and 11
inputs of the link control:

```
g7f s2  link 2 control  -0.385   tap -> seven LUTs -> register input
g7f s2  link 0, 3, 1    -0.232, -0.190, -0.058
g7f s5  link 0 control  -0.443 (8 inputs), link 3 -0.045
g7f s4  frame store     -1.199 (clk_sram, 3 inputs)
g7f s3  clk_bridge      TXE_N copy -> pad group 25..31 window select  -1.701
```

No seed meets every clock, so the grade 7 release was not run. What is left
is the link control's decision depth, four to seven LUT levels at grade 7
(runs/pnr-g7-4.md), the frame store on some seeds, and on seed 3 the
bridge's window logic for data 31:25, which the placer puts mid-die (x 82
to 87 on run g7e) while its pads sit at x 4 to 15 on the bottom edge. Hold,
I/O and crossings were not run.
