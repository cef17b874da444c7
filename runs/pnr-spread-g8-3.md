# Spread g8-3: grade 8 of the far-copy and gearbox-reset commit, 12 of 12

Seeds 1 to 12 side by side with `PNR_EXPLORE=1` and the 45-minute stop, as
`scripts/spread.sh 8`, on commit 83d1915. Netlist sha256 ab40f96d261e7f1c.
The changes are tied off or not built at FOLD 3, but they changed the grade
8 netlist against spread g8-2 (1bc63fc5c4677a0e, 79,504 cells) to 79,592
cells, as abc9 maps the whole design anew. Commit 9a07d47's grade 8 netlist
(bdafa296db90d7e2) gave the same figure on every seed and clock.

| Seed | clk_dp (120.00) | clk_sram (133.33) | clk_bridge (100.00) | clk_ctrl (50.00) | clk_link_q (120.00) | word clocks (120.02) | missed |
| --- | --- | --- | --- | --- | --- | --- | --- |
| 1 | 125.80 | 174.89 | 126.84 | 101.65 | 278.71 | 191.02 | none |
| 2 | 140.39 | 156.35 | 125.28 | 108.20 | 363.37 | 218.34 | none |
| 3 | 135.45 | 165.32 | 127.02 | 97.56 | 305.81 | 217.58 | none |
| 4 | 123.44 | 168.92 | 125.39 | 95.36 | 340.83 | 217.25 | none |
| 5 | 126.89 | 157.21 | 124.29 | 100.30 | 364.43 | 207.43 | none |
| 6 | 134.57 | 164.83 | 118.89 | 104.04 | 269.25 | 206.53 | none |
| 7 | 137.25 | 163.88 | 124.63 | 99.86 | 297.09 | 205.30 | none |
| 8 | 140.37 | 159.54 | 123.95 | 103.53 | 289.69 | 209.21 | none |
| 9 | 131.25 | 173.49 | 117.27 | 103.94 | 306.37 | 211.06 | none |
| 10 | 133.26 | 182.38 | 127.28 | 92.04 | 323.42 | 190.04 | none |
| 11 | 133.46 | 169.58 | 121.54 | 97.58 | 242.60 | 221.29 | none |
| 12 | 126.82 | 167.34 | 130.41 | 111.58 | 322.58 | 190.80 | none |

| Clock | Target | Lowest | Median | Seeds meeting |
| --- | --- | --- | --- | --- |
| clk_dp | 120.00 | 123.44 | 133.36 | 12 of 12 |
| clk_sram | 133.33 | 156.35 | 166.33 | 12 of 12 |
| clk_bridge | 100.00 | 117.27 | 124.95 | 12 of 12 |
| clk_ctrl | 50.00 | 92.04 | 100.97 | 12 of 12 |
| clk_link_q | 120.00 | 242.60 | 306.09 | 12 of 12 |
| word clocks | 120.02 | 190.04 | 208.32 | 12 of 12 |

Seeds meeting every clock: 12 of 12 (1, 2, 3, 4, 5, 6, 7, 8, 9, 10, 11, 12)

`scripts/crossings.py` on the twelve routed seeds, as the spread now runs
it (commit 78b9a2c): 38 groups bounded, 0 unknown, 0 failed on every seed,
so 12 of 12 meet every clock and crossing bound.

Committed grade 8 seed for `scripts/release.sh`: seed 2, whose smallest
margin over every clock is the largest of the twelve (clk_dp 140.39 MHz,
17.0%). The release's fixed seeds beside it are 1, 3 and 4.

![placement, spread g8-3 seed 2](img/pnr-spread-g8-3.png)
