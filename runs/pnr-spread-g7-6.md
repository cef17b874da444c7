# Spread g7-6: a mark register per gearbox capture, 4 of 12

Seeds 1 to 12 side by side with `PNR_EXPLORE=1` and the 45-minute stop,
as `scripts/spread.sh 7`, with the routed crossing check of every seed, on
commit 04af758: the gearbox's mid-slot mark is one register per datapath
capture, without reset, after release run g7-4 failed on the single mark's
crossing (runs/release-g7-4.md). Netlist sha256 cdf8e4922ac2a203; the grade
8 netlist is unchanged (ab40f96d261e7f1c, spread g8-3). Place and route
took 1,206 to 1,431 s a seed with 12 runs and one synthesis on 15 cores.

| Seed | clk_link (120.00) | clk_dp (80.00) | clk_sram (133.33) | clk_bridge (100.00) | clk_ctrl (50.00) | clk_link_q (120.00) | word clocks (120.02) | crossings | missed |
| --- | --- | --- | --- | --- | --- | --- | --- | --- | --- |
| 1 | 134.07 | 104.94 | 141.08 | 98.17 | 77.48 | 155.04 | 161.37 | ok | clk_bridge |
| 2 | 120.93 | 103.83 | 150.08 | 103.35 | 78.30 | 142.94 | 166.56 | ok | none |
| 3 | 132.29 | 100.81 | 141.16 | 104.38 | 74.77 | 130.99 | 166.53 | ok | none |
| 4 | 121.92 | 88.11 | 134.97 | 110.57 | 89.73 | 148.32 | 168.27 | ok | none |
| 5 | 113.34 | 102.02 | 132.84 | 99.75 | 76.44 | 132.91 | 170.04 | ok | clk_link, clk_sram, clk_bridge |
| 6 | 130.02 | 101.12 | 151.31 | 108.21 | 81.83 | 154.56 | 169.00 | ok | none |
| 7 | 137.49 | 97.55 | 130.43 | 103.31 | 79.91 | 155.57 | 164.34 | ok | clk_sram |
| 8 | 115.10 | 99.75 | 146.39 | 111.83 | 78.50 | 138.39 | 150.94 | ok | clk_link |
| 9 | 124.88 | 95.06 | 128.30 | 104.23 | 79.43 | 90.76 | 158.35 | ok | clk_sram, clk_link_q |
| 10 | 132.89 | 96.65 | 127.78 | 97.58 | 86.26 | 158.78 | 164.47 | ok | clk_sram, clk_bridge |
| 11 | 128.50 | 90.44 | 131.37 | 103.64 | 84.32 | 180.83 | 165.40 | ok | clk_sram |
| 12 | 123.08 | 102.68 | 132.36 | 108.71 | 83.48 | 178.89 | 136.46 | ok | clk_sram |

| Clock | Target | Lowest | Median | Seeds meeting |
| --- | --- | --- | --- | --- |
| clk_link | 120.00 | 113.34 | 126.69 | 10 of 12 |
| clk_dp | 80.00 | 88.11 | 100.28 | 12 of 12 |
| clk_sram | 133.33 | 127.78 | 133.90 | 6 of 12 |
| clk_bridge | 100.00 | 97.58 | 103.93 | 9 of 12 |
| clk_ctrl | 50.00 | 74.77 | 79.67 | 12 of 12 |
| clk_link_q | 120.00 | 90.76 | 151.44 | 11 of 12 |
| word clocks | 120.02 | 136.46 | 164.94 | 12 of 12 |

Seeds meeting every clock and crossing bound: 4 of 12 (2, 3, 4, 6)

Every seed now bounds all 45 crossing groups, and clk_link meets on 10 of
12 seeds (median 126.69 MHz, was 124.10 on spread g7-5). But clk_sram
falls to 6 of 12 and clk_bridge to 9 of 12 on paths the change did not
touch, so fewer seeds meet everything: the frame store's `head_pixel` into
`head_start` through a wide multiplexer (-0.33 ns, seed 10; -0.29 ns,
seed 9) and its readback count into `rb_hold_last` (-0.11 ns, seed 11).
clk_link_q misses on seed 9 on the unheld word-toggle samples (known issue
24). As on spreads g7-3 and g8-2, a change in one corner of the grade 7
netlist moves margins of every clock.

Committed grade 7 seed for `scripts/release.sh`: seed 6, whose smallest
margin over every clock is the largest of the four that meet every clock
and crossing bound (clk_bridge 108.21 MHz, 8.2%). The release's fixed seeds
beside it are 1, 2 and 3; seeds 2 and 3 meet, seed 1 misses clk_bridge.

![placement, spread g7-6 seed 6, the same as release run g7-5](img/release-g7-5.png)
