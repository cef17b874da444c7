# Spread g7-12: FCO probe with held phase samples, 2 of 12

Seeds 1 to 12 side by side with `PNR_EXPLORE=1` and the 45-minute stop, as
`make spread GRADE=7` from a clone of commit 6ddf613 (netlist sha256
00ae8e87b2d93b23), the netlist of spread g8-8 at FOLD 2. The grade 8
spread and the full test suite ran beside it. This is the released
netlist.

| Seed | clk_link (120.00) | clk_dp (80.00) | clk_sram (133.33) | clk_bridge (100.00) | clk_ctrl (50.00) | clk_link_q (120.00) | word clocks (120.02) | crossings | enc_ref route (2.0) | missed |
| --- | --- | --- | --- | --- | --- | --- | --- | --- | --- | --- |
| 1 | 120.41 | 101.36 | 131.06 | 93.66 | 78.90 | 153.99 | 145.48 | ok | 1.38 | clk_sram, clk_bridge |
| 2 | 127.13 | 95.13 | 141.16 | 93.90 | 74.60 | 174.16 | 169.64 | ok | 1.24 | clk_bridge |
| 3 | 130.51 | 96.98 | 127.65 | 95.95 | 77.66 | 150.65 | 154.63 | ok | 1.42 | clk_sram, clk_bridge |
| 4 | 127.75 | 101.73 | 136.93 | 90.73 | 74.15 | 137.32 | 169.87 | ok | 1.16 | clk_bridge |
| 5 | 113.31 | 94.36 | 145.37 | 108.85 | 72.90 | 153.66 | 177.18 | ok | 1.15 | clk_link |
| 6 | 125.03 | 105.39 | 140.29 | 93.90 | 77.25 | 156.69 | 166.89 | ok | 1.24 | clk_bridge |
| 7 | 129.20 | 103.67 | 130.70 | 100.94 | 77.48 | 153.37 | 181.32 | ok | 1.30 | clk_sram |
| 8 | 123.24 | 98.03 | 138.79 | 100.98 | 74.42 | 189.68 | 162.44 | ok | 1.11 | none |
| 9 | 102.26 | 94.95 | 142.03 | 95.19 | 69.40 | 112.76 | 152.67 | ok | 1.16 | clk_link, clk_bridge, clk_link_q |
| 10 | 122.14 | 94.77 | 140.90 | 101.15 | 81.26 | 150.60 | 156.62 | ok | 1.20 | none |
| 11 | 128.62 | 97.25 | 146.54 | 93.96 | 75.80 | 150.15 | 151.79 | ok | 1.02 | clk_bridge |
| 12 | 135.34 | 105.35 | 132.78 | 96.89 | 74.68 | 141.04 | 172.18 | ok | 1.50 | clk_sram, clk_bridge |

| Clock | Target | Lowest | Median | Seeds meeting |
| --- | --- | --- | --- | --- |
| clk_link | 120.00 | 102.26 | 126.08 | 10 of 12 |
| clk_dp | 80.00 | 94.36 | 97.64 | 12 of 12 |
| clk_sram | 133.33 | 127.65 | 139.54 | 8 of 12 |
| clk_bridge | 100.00 | 90.73 | 95.57 | 4 of 12 |
| clk_ctrl | 50.00 | 69.40 | 75.24 | 12 of 12 |
| clk_link_q | 120.00 | 112.76 | 152.01 | 11 of 12 |
| word clocks | 120.02 | 145.48 | 164.67 | 12 of 12 |

Seeds meeting every clock, crossing and enc_ref bound: 2 of 12 (8, 10)

| Clock, seeds 1 to 12 | Release 2.4 (g7-10) | bc18625 (g7-11) | 6ddf613 (g7-12) |
| --- | --- | --- | --- |
| clk_link | 112.23 / 123.93 / 10 | 112.04 / 122.62 / 8 | 102.26 / 126.08 / 10 |
| clk_dp | 83.53 / 95.31 / 12 | 79.80 / 92.12 / 11 | 94.36 / 97.64 / 12 |
| clk_sram | 126.82 / 141.05 / 11 | 127.42 / 143.09 / 11 | 127.65 / 139.54 / 8 |
| clk_bridge | 92.16 / 99.31 / 5 | 98.20 / 104.29 / 8 | 90.73 / 95.57 / 4 |
| clk_link_q | 96.60 / 130.93 / 10 | 100.99 / 138.01 / 8 | 112.76 / 152.01 / 11 |
| every clock | 4 of 12 | 2 of 12 | 2 of 12 |

Lowest / median in MHz, and seeds meeting.

The held samples took clk_link_q from eight seeds meeting to eleven. The
one miss left (seed 9, 112.76 MHz) has no logic on the half-cycle path:
the placer put the held register at (120,56), 3.97 ns of routing from the
falling-edge sample at (99,7). The other misses, from
`scripts/setup_paths.py`, lie in units this change does not touch:

| Clock | Seeds | Worst input |
| --- | --- | --- |
| clk_bridge | 1, 2, 3, 4, 6, 9, 11, 12 | the pin engine's `offer_seen` of group 2 into the pads' `word_bit` and into `place` (-0.06 to -0.65 ns), and `rst_bridge` into the receive skid (seed 1, -0.677 ns) |
| clk_sram | 1, 3, 7, 12 | frame store `head_pixel` into the line end register (-0.13 to -0.33 ns), `grant_pkt` into `read_granted_next` (seed 12, -0.031 ns) |
| clk_link | 5, 9 | the gearbox reset into a training request synchronizer's reset (seed 5, -0.492 ns) and into a slot copy's `mid_phase` (seed 9, -1.446 ns) |

The grade 7 aim of 9 of 12 is not met and the count is below release
2.4's 4 of 12 (README known issue 1). The release's fixed seeds 1, 2 and 3
all miss here, so the grade 7 release of this netlist cannot pass its
seed rule. clk_bridge, whose median fell from 104.29 to 95.57 MHz between
two netlists that differ only in the link, is what sinks most seeds; no
change to the bridge was made.

Committed grade 7 seed for `scripts/release.sh`: seed 10, whose smallest
relative margin over every clock is the larger of the two that meet
(clk_bridge 101.15 MHz, 1.2%).

![placement, spread g7-12 seed 10](img/pnr-spread-g7-12.png)
