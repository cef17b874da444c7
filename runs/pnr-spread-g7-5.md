# Spread g7-5: gearbox on the slot timer's reset copy, 7 of 12

Seeds 1 to 12 side by side with `PNR_EXPLORE=1` and the 45-minute stop,
as `scripts/spread.sh 7`, on commit 83d1915: the gearbox's link side takes
`rst_link_slot`, the slot timer's reset copy beside PLL A, which releases
with `rst_link`; its payload enables take no reset; at FOLD 2 only the
links' slot copies are built (spread g7-4, runs/pnr-spread-g7-4.md).
Netlist sha256 5b4a5b34dbd3030b. Place and route took 1,122 to 1,199 s a
seed with 24 runs on 15 cores.

| Seed | clk_link (120.00) | clk_dp (80.00) | clk_sram (133.33) | clk_bridge (100.00) | clk_ctrl (50.00) | clk_link_q (120.00) | word clocks (120.02) | missed |
| --- | --- | --- | --- | --- | --- | --- | --- | --- |
| 1 | 123.24 | 88.68 | 147.97 | 101.08 | 78.35 | 142.57 | 163.91 | none |
| 2 | 115.70 | 102.81 | 138.89 | 106.24 | 86.12 | 136.02 | 170.47 | clk_link |
| 3 | 123.44 | 110.16 | 142.31 | 106.72 | 85.40 | 155.18 | 188.29 | none |
| 4 | 131.15 | 110.99 | 139.74 | 112.51 | 82.17 | 197.01 | 157.16 | none |
| 5 | 129.52 | 101.84 | 153.40 | 109.18 | 82.61 | 141.68 | 166.56 | none |
| 6 | 124.75 | 97.40 | 150.17 | 105.89 | 76.13 | 159.44 | 162.21 | none |
| 7 | 100.82 | 98.44 | 150.58 | 111.63 | 73.87 | 138.31 | 150.65 | clk_link |
| 8 | 134.64 | 91.01 | 135.69 | 108.38 | 85.19 | 100.30 | 165.78 | clk_link_q |
| 9 | 112.03 | 107.25 | 140.11 | 103.56 | 80.70 | 185.67 | 180.38 | clk_link |
| 10 | 104.06 | 99.10 | 141.02 | 101.54 | 88.07 | 177.30 | 156.35 | clk_link |
| 11 | 128.12 | 107.90 | 152.39 | 107.48 | 85.05 | 165.29 | 169.81 | none |
| 12 | 129.13 | 108.41 | 133.49 | 109.54 | 74.17 | 157.58 | 174.37 | none |

| Clock | Target | Lowest | Median | Seeds meeting |
| --- | --- | --- | --- | --- |
| clk_link | 120.00 | 100.82 | 124.10 | 8 of 12 |
| clk_dp | 80.00 | 88.68 | 102.32 | 12 of 12 |
| clk_sram | 133.33 | 133.49 | 141.67 | 12 of 12 |
| clk_bridge | 100.00 | 101.08 | 107.10 | 12 of 12 |
| clk_ctrl | 50.00 | 73.87 | 82.39 | 12 of 12 |
| clk_link_q | 120.00 | 100.30 | 156.38 | 11 of 12 |
| word clocks | 120.02 | 150.65 | 166.17 | 12 of 12 |

Seeds meeting every clock: 7 of 12 (1, 3, 4, 5, 6, 11, 12)

Against spread g7-4 the reset paths are gone from every seed's list, and
seeds 1 and 3, two of the release's fixed seeds, now meet every clock.
What limits the five seeds that miss (`scripts/setup_paths.py`):

| Seed | Clock | Worst input | Slack |
| --- | --- | --- | --- |
| 7 | clk_link | link 2 control, `q_last` into its own enable | -1.586 ns |
| 10 | clk_link | link 0's reset copy into the FIFO read pointer enables and the block RAM's CEB | -1.277 ns |
| 9 | clk_link | link 3 control, `h_phase` into the held word enables | -0.593 ns |
| 2 | clk_link | link 3 control, the quiet counter's carry into `quiet` | -0.346 ns |
| 8 | clk_link_q | link 3's `three_quarter_sample` (falling edge) to `phase_middle`, 4.20 ns of routing in a half cycle | 100.30 MHz |

Each is a different path in the link control or the word-toggle samples,
and none recurs on a second seed. The word-toggle samples are not held
(known issue 24). The 9 of 12 aim is not met.

`scripts/crossings.py` on the twelve routed seeds, run after release run
g7-4 failed on it (runs/release-g7-4.md): seed 1 misses the gearbox's
mid-slot mark bound (4.43 ns against 3.57 ns), the other eleven bound all
45 groups. So 6 of 12 seeds meet every clock and crossing bound (3, 4, 5,
6, 11, 12).

Committed grade 7 seed for `scripts/release.sh`: seed 5, whose smallest
margin over every clock is the largest of the seven that meet (clk_link
129.52 MHz, 7.9%). The release's fixed seeds beside it are 1, 2 and 3.

![placement, spread g7-5 seed 5](img/pnr-spread-g7-5.png)
