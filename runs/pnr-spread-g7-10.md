# Spread g7-10: registered sweep tick and table size, 4 of 12

Seeds 1 to 12 side by side with `PNR_EXPLORE=1`, as `make spread GRADE=7`
from a clone of commit 3f0dea5 (netlist sha256 86048e70f1f6d05a), the
netlist of spread g7-9 with the sweep tick and the edge flags' enable as
registers and the bridge's table size and beam check registered with the
select word (runs/pnr-spread-g7-9.md). The grade 8 spread and the full
test suite ran beside it.

| Seed | clk_link (120.00) | clk_dp (80.00) | clk_sram (133.33) | clk_bridge (100.00) | clk_ctrl (50.00) | clk_link_q (120.00) | word clocks (120.02) | crossings | enc_ref route (2.0) | missed |
| --- | --- | --- | --- | --- | --- | --- | --- | --- | --- | --- |
| 1 | 127.15 | 94.40 | 150.01 | 98.04 | 73.46 | 117.21 | 143.97 | ok | 1.42 | clk_bridge, clk_link_q |
| 2 | 120.95 | 90.88 | 135.17 | 99.42 | 70.20 | 130.21 | 185.87 | ok | 1.01 | clk_bridge |
| 3 | 124.67 | 90.08 | 137.99 | 101.83 | 76.44 | 123.46 | 175.81 | ok | 1.25 | none |
| 4 | 128.14 | 83.53 | 137.63 | 96.36 | 50.42 | 96.60 | 148.65 | ok | 1.16 | clk_bridge, clk_link_q |
| 5 | 129.58 | 103.72 | 147.43 | 93.80 | 74.50 | 127.06 | 173.61 | ok | 1.16 | clk_bridge |
| 6 | 124.60 | 107.31 | 139.33 | 99.19 | 72.03 | 155.28 | 172.15 | ok | 1.17 | clk_bridge |
| 7 | 121.64 | 92.87 | 142.78 | 103.56 | 74.40 | 126.10 | 163.85 | ok | 1.24 | none |
| 8 | 118.61 | 89.65 | 149.97 | 92.16 | 74.38 | 150.15 | 176.06 | ok | 1.21 | clk_link, clk_bridge |
| 9 | 123.26 | 103.32 | 126.82 | 105.85 | 76.98 | 131.65 | 164.15 | ok | 1.25 | clk_sram |
| 10 | 112.23 | 96.23 | 138.83 | 94.46 | 78.00 | 134.01 | 184.54 | ok | 1.41 | clk_link, clk_bridge |
| 11 | 122.49 | 101.30 | 145.39 | 105.67 | 62.54 | 136.76 | 176.09 | ok | 1.28 | none |
| 12 | 124.84 | 99.36 | 154.15 | 103.14 | 73.92 | 141.80 | 163.96 | ok | 1.67 | none |

| Clock | Target | Lowest | Median | Seeds meeting |
| --- | --- | --- | --- | --- |
| clk_link | 120.00 | 112.23 | 123.93 | 10 of 12 |
| clk_dp | 80.00 | 83.53 | 95.31 | 12 of 12 |
| clk_sram | 133.33 | 126.82 | 141.05 | 11 of 12 |
| clk_bridge | 100.00 | 92.16 | 99.31 | 5 of 12 |
| clk_ctrl | 50.00 | 50.42 | 74.15 | 12 of 12 |
| clk_link_q | 120.00 | 96.60 | 130.93 | 10 of 12 |
| word clocks | 120.02 | 143.97 | 172.88 | 12 of 12 |

Seeds meeting every clock, crossing and enc_ref bound: 4 of 12 (3, 7, 11, 12)

| Clock | Spread g7-9 (f0a4524) | Spread g7-10 (3f0dea5) |
| --- | --- | --- |
| clk_link | 96.24 / 121.20 / 6 of 12 | 112.23 / 123.93 / 10 of 12 |
| clk_sram | 124.64 / 141.49 / 9 of 12 | 126.82 / 141.05 / 11 of 12 |
| clk_bridge | 91.79 / 99.85 / 6 of 12 | 92.16 / 99.31 / 5 of 12 |
| clk_link_q | 99.60 / 151.13 / 10 of 12 | 96.60 / 130.93 / 10 of 12 |
| every clock | 1 of 12 | 4 of 12 |

Lowest / median in MHz, and seeds meeting.

The registered tick took the sweep's enable off the clk_link misses: the
two left are link 3's `reading_next` into the branch flags (seed 8,
-0.098 ns) and `rst_link` into the slot copies' `near_phase` reset (seed
10, -0.577 ns). No seed misses on `range_ok`. clk_bridge now misses on
seven seeds, six of them on the receive FIFO read into `header_ok`
(-0.49 to -1.10 ns on seeds 1, 4, 5, 6, 8 and 10, known issue 29) and
one on `push` into `rd_n_pre` (seed 2, -0.121 ns). clk_link_q misses on
seeds 1 and 4 are the word toggle samples, whose half-cycle path runs
across the die when they are placed apart (known issue 24). Seed 9 misses
clk_sram on `head_pixel` into `head_cut` (-0.385 ns).

The grade 7 aim of 9 of 12 is not met (README known issue 1). The
`header_ok` path is the one change left that would move most seeds; it
was not made in this release.

Committed grade 7 seed for `scripts/release.sh`: seed 12, whose smallest
relative margin over every clock is the largest of the four that meet
(clk_bridge 103.14 MHz, 3.1%). The release's fixed seeds are 1, 2 and 3,
of which seed 3 meets here.

![placement, spread g7-10 seed 12](img/pnr-spread-g7-10.png)
