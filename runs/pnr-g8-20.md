# Run m8, grade 8: acquisition take in two steps, registered FIFO full, slot reset copy

Netlist of commit 329b1c9 (19,908 LUT4, 5,665 CCU2C, 47,509 FF, 114 DP16KD,
84 MULT18X18D): run m7's netlist with the acquisition packer's held words
picked within their group and merged across the groups in two register
steps, the dual-clock FIFO's full flag registered from the pointers' next
values, and a copy of rst_link's last stage for the slot timer, its early
phase and the slot copies' first stages. `scripts/pnr.sh 8 SEED` with
`PNR_EXPLORE=1`, seeds 1 to 8 side by side beside the three grade 7 seeds
of runs/pnr-g7-2.md, 1,224 to 1,403 s each.

![placement, seed 1](img/pnr-g8-20.png)

| Seed | clk_dp | clk_sram | clk_bridge | clk_ctrl | clk_link_q | word clocks, lowest | seconds |
| --- | --- | --- | --- | --- | --- | --- | --- |
| 1 | 132.14 | 158.25 | 124.91 | 78.57 | 312.89 | 205.55 | 1346 |
| 2 | 128.07 | 149.05 | 108.67 | 95.68 | 322.79 | 202.59 | 1266 |
| 3 | 111.43 | 163.85 | 124.35 | 90.70 | 316.06 | 208.07 | 1273 |
| 4 | 129.89 | 151.06 | 127.84 | 101.33 | 322.79 | 181.72 | 1351 |
| 5 | 135.54 | 165.78 | 111.33 | 94.05 | 277.01 | 183.28 | 1403 |
| 6 | 133.30 | 151.29 | 109.52 | 89.52 | 290.70 | 196.66 | 1224 |
| 7 | 126.15 | 164.37 | 129.90 | 93.44 | 316.06 | 220.17 | 1356 |
| 8 | 129.99 | 162.05 | 123.90 | 88.03 | 320.51 | 225.02 | 1249 |

Seven of eight seeds meet every clock, against four of eight on runs m6 and
m7, and clk_dp on them reaches 126.15 to 135.54 MHz, 5 to 13% above its
120 MHz. No acquisition, table FIFO or reset path misses on any seed.
Seed 3 misses on four inputs of one link's control:

```
m8 s3  g_link[1].u_link.u_align  -0.641  lane history -> training compare -> enables
```

Seed 1 gave the best clk_dp of seeds 1 to 4 and becomes the committed seed.
The crossing, hold and I/O checks run in the release (runs/release-g8-4.md).
