# Spread g7-15: link FIFO read pipeline and reset copies, 4 of 12

Seeds 1 to 12 side by side with `PNR_EXPLORE=1` and the 45-minute stop, as
`make spread GRADE=7` from a clone of commit 496647f (netlist sha256
1fe89f800d7f7fac), beside the grade 8 spread (runs/pnr-spread-g8-9.md).
Against spread g7-14 (runs/pnr-spread-g7-14.md, commit b5c9dee) the link
FIFO now reads through the block RAM's output register with no reset term
in its fetch, `lost` takes a timer mark, and each link's second reset
stage is three registers in the link. This is the released netlist.

| Seed | clk_link (120.00) | clk_dp (80.00) | clk_sram (133.33) | clk_bridge (100.00) | clk_ctrl (50.00) | clk_link_q (120.00) | word clocks (120.02) | crossings | enc_ref route (2.0) | missed |
| --- | --- | --- | --- | --- | --- | --- | --- | --- | --- | --- |
| 1 | 120.00 | 103.40 | 132.57 | 108.78 | 77.34 | 183.89 | 170.36 | ok | 1.15 | clk_sram |
| 2 | 128.85 | 105.90 | 149.21 | 102.46 | 68.76 | 154.13 | 156.72 | ok | 1.43 | none |
| 3 | 104.72 | 86.90 | 138.60 | 113.79 | 68.23 | 155.91 | 171.79 | ok | 1.18 | clk_link |
| 4 | 126.33 | 103.91 | 137.19 | 114.84 | 67.09 | 121.27 | 147.97 | ok | 1.18 | none |
| 5 | 129.28 | 89.06 | 144.30 | 108.38 | 67.49 | 188.61 | 158.88 | ok | 1.16 | none |
| 6 | 118.43 | 96.34 | 150.83 | 107.08 | 72.20 | 138.08 | 153.75 | ok | 1.24 | clk_link |
| 7 | 109.89 | 106.97 | 142.71 | 108.24 | 68.85 | 135.17 | 162.05 | ok | 1.40 | clk_link |
| 8 | 132.01 | 94.58 | 142.53 | 108.86 | 61.02 | 165.84 | 160.57 | ok | 1.38 | none |
| 9 | 126.57 | 88.37 | 144.43 | 115.96 | 56.08 | 104.98 | 173.07 | ok | 0.97 | clk_link_q |
| 10 | 136.48 | 108.42 | 132.36 | 108.32 | 79.45 | 132.70 | 156.69 | ok | 1.16 | clk_sram |
| 11 | 133.32 | 98.95 | 138.01 | 116.75 | 73.78 | 109.75 | 165.37 | ok | 1.21 | clk_link_q |
| 12 | 137.38 | 101.63 | 126.09 | 99.92 | 78.54 | 108.53 | 157.33 | ok | 1.16 | clk_sram, clk_bridge, clk_link_q |

| Clock | Target | Lowest | Median | Seeds meeting |
| --- | --- | --- | --- | --- |
| clk_link | 120.00 | 104.72 | 127.71 | 9 of 12 |
| clk_dp | 80.00 | 86.90 | 100.29 | 12 of 12 |
| clk_sram | 133.33 | 126.09 | 140.57 | 9 of 12 |
| clk_bridge | 100.00 | 99.92 | 108.58 | 11 of 12 |
| clk_ctrl | 50.00 | 56.08 | 68.80 | 12 of 12 |
| clk_link_q | 120.00 | 104.98 | 136.63 | 9 of 12 |
| word clocks | 120.02 | 147.97 | 159.72 | 12 of 12 |

Seeds meeting every clock, crossing and enc_ref bound: 4 of 12 (2, 4, 5, 8)

| Clock, seeds 1 to 12 | Release 2.4 (g7-10) | 6ddf613 (g7-12) | b5c9dee (g7-14) | 496647f (g7-15) |
| --- | --- | --- | --- | --- |
| clk_link | 112.23 / 123.93 / 10 | 102.26 / 126.08 / 10 | 99.18 / 123.65 / 7 | 104.72 / 127.71 / 9 |
| clk_dp | 83.53 / 95.31 / 12 | 94.36 / 97.64 / 12 | 79.55 / 100.81 / 11 | 86.90 / 100.29 / 12 |
| clk_sram | 126.82 / 141.05 / 11 | 127.65 / 139.54 / 8 | 128.98 / 144.75 / 11 | 126.09 / 140.57 / 9 |
| clk_bridge | 92.16 / 99.31 / 5 | 90.73 / 95.57 / 4 | 93.48 / 104.22 / 9 | 99.92 / 108.58 / 11 |
| clk_link_q | 96.60 / 130.93 / 10 | 112.76 / 152.01 / 11 | 127.65 / 165.22 / 12 | 104.98 / 136.63 / 9 |
| every clock | 4 of 12 | 2 of 12 | 4 of 12 | 4 of 12 |

Lowest / median in MHz, and seeds meeting.

clk_bridge now meets on 11 seeds, the 12th by 0.008 ns. No seed missed on
the link's reset fanout or FIFO read side. The misses
(`scripts/setup_paths.py`):

| Clock | Seeds | Worst input |
| --- | --- | --- |
| clk_link | 3, 7 | link 1's lane history into a training compare (`upper_match`, `upper_second`; -1.22, -0.77 ns) |
| clk_link | 6 | link 0's training counter into the offsets tick enable (-0.11 ns) |
| clk_sram | 1, 10, 12 | the acquisition FIFO's read side (-0.04, -0.06 ns) and `frozen` into the frame store's buffer state (-0.43 ns) |
| clk_bridge | 12 | `rst_bridge_far` into group 2's LSR (-0.008 ns) |
| clk_link_q | 9, 11, 12 | the half-cycle path from the falling-edge word toggle sample to its held register, routing only (README known issue 24) |

The grade 7 aim of 9 of 12 is not met; the count equals release 2.4's 4 of
12. Of the release's fixed seeds 1, 2 and 3, seed 2 meets here.

Committed grade 7 seed for `scripts/release.sh`: seed 5, whose smallest
relative margin over every clock is the largest of the four that meet
(clk_link 129.28 MHz, 7.7%).

![placement, spread g7-15 seed 5](img/pnr-spread-g7-15.png)
