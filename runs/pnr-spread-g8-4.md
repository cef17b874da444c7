# Spread g8-4: the spread stage of `make rebuild-all` on commit 83d1668

`make spread GRADE=8`, run by `make rebuild-all` from the fresh clone of
commit 83d1668 after both releases passed (runs/release-g8-12.md,
runs/release-g7-5.md), with the routed crossing check of every seed.
Netlist sha256 ab40f96d261e7f1c, the release's and spread g8-3's.

| Seed | clk_dp (120.00) | clk_sram (133.33) | clk_bridge (100.00) | clk_ctrl (50.00) | clk_link_q (120.00) | word clocks (120.02) | crossings | missed |
| --- | --- | --- | --- | --- | --- | --- | --- | --- |
| 1 | 125.80 | 174.89 | 126.84 | 101.65 | 278.71 | 191.02 | ok | none |
| 2 | 140.39 | 156.35 | 125.28 | 108.20 | 363.37 | 218.34 | ok | none |
| 3 | 135.45 | 165.32 | 127.02 | 97.56 | 305.81 | 217.58 | ok | none |
| 4 | 123.44 | 168.92 | 125.39 | 95.36 | 340.83 | 217.25 | ok | none |
| 5 | 126.89 | 157.21 | 124.29 | 100.30 | 364.43 | 207.43 | ok | none |
| 6 | 134.57 | 164.83 | 118.89 | 104.04 | 269.25 | 206.53 | ok | none |
| 7 | 139.55 | 165.67 | 120.82 | 95.06 | 353.86 | 178.54 | ok | none |
| 8 | 140.37 | 159.54 | 123.95 | 103.53 | 289.69 | 209.21 | ok | none |
| 9 | 131.25 | 173.49 | 117.27 | 103.94 | 306.37 | 211.06 | ok | none |
| 10 | 133.26 | 182.38 | 127.28 | 92.04 | 323.42 | 190.04 | ok | none |
| 11 | 133.46 | 169.58 | 121.54 | 97.58 | 242.60 | 221.29 | ok | none |
| 12 | 126.82 | 167.34 | 130.41 | 111.58 | 322.58 | 190.80 | ok | none |

| Clock | Target | Lowest | Median | Seeds meeting |
| --- | --- | --- | --- | --- |
| clk_dp | 120.00 | 123.44 | 133.36 | 12 of 12 |
| clk_sram | 133.33 | 156.35 | 166.50 | 12 of 12 |
| clk_bridge | 100.00 | 117.27 | 124.78 | 12 of 12 |
| clk_ctrl | 50.00 | 92.04 | 100.97 | 12 of 12 |
| clk_link_q | 120.00 | 242.60 | 314.48 | 12 of 12 |
| word clocks | 120.02 | 178.54 | 208.32 | 12 of 12 |

Seeds meeting every clock and crossing bound: 12 of 12 (1, 2, 3, 4, 5, 6, 7, 8, 9, 10, 11, 12)

Eleven seeds repeat spread g8-3 (runs/pnr-spread-g8-3.md) to the last
digit. Seed 7 does not (clk_dp 139.55 against 137.25 MHz, word clocks
178.54 against 205.30 MHz) on the same netlist, floorplan script and
nextpnr; why was not looked into. Both spreads give 12 of 12.
