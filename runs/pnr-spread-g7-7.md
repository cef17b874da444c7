# Spread g7-7: the spread stage of `make rebuild-all` on commit 83d1668

`make spread GRADE=7`, run by `make rebuild-all` from the fresh clone of
commit 83d1668 after both releases passed, with the routed crossing check
of every seed. Netlist sha256 cdf8e4922ac2a203, the release's and spread
g7-6's. `make rebuild-all` ended with exit 0 (both releases and both
spreads).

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

Every seed repeats spread g7-6 (runs/pnr-spread-g7-6.md) to the last digit.
The 9 of 12 aim is not met (README known issue 1).
