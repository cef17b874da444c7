# Spread g8-6: the sweep check on every lane, 10 of 12

Seeds 1 to 12 side by side with `PNR_EXPLORE=1` and the 45-minute stop,
as `make spread GRADE=8` from a clone of commit 3f0dea5, with the routed
crossing check and the `enc_ref` route check of every seed. The netlist
(sha256 aade4a194f81d457) has the sweep's frame check on all nine lanes of
every link with its registered sweep tick, and the bridge's table size
registered with the select word. The grade 7 spread and the full test
suite ran beside it on 15 cores. Later commits before the release add
documents, run records and the seeds only, so this is the released
netlist.

| Seed | clk_dp (120.00) | clk_sram (133.33) | clk_bridge (100.00) | clk_ctrl (50.00) | clk_link_q (120.00) | word clocks (120.02) | crossings | enc_ref route (2.0) | missed |
| --- | --- | --- | --- | --- | --- | --- | --- | --- | --- |
| 1 | 121.82 | 179.69 | 125.50 | 83.15 | 315.26 | 212.27 | ok | 1.09 | none |
| 2 | 124.18 | 179.47 | 129.17 | 80.71 | 305.81 | 205.63 | ok | 1.14 | none |
| 3 | 138.31 | 177.09 | 122.88 | 87.18 | 294.64 | 198.61 | ok | 0.99 | none |
| 4 | 138.06 | 165.32 | 117.63 | 74.47 | 279.02 | 221.88 | ok | 1.09 | none |
| 5 | 119.59 | 165.07 | 116.99 | 86.78 | 344.12 | 186.12 | ok | 1.03 | clk_dp |
| 6 | 124.78 | 160.69 | 131.82 | 89.25 | 313.28 | 199.92 | ok | 0.99 | none |
| 7 | 129.70 | 172.62 | 129.87 | 87.57 | 346.50 | 218.01 | ok | 0.99 | none |
| 8 | 114.03 | 164.96 | 124.25 | 83.40 | 313.28 | 198.77 | ok | 0.99 | clk_dp |
| 9 | 125.39 | 165.37 | 127.23 | 82.45 | 324.46 | 230.31 | ok | 0.99 | none |
| 10 | 137.85 | 171.14 | 113.52 | 81.87 | 310.17 | 211.33 | ok | 1.09 | none |
| 11 | 134.79 | 171.44 | 117.37 | 86.87 | 300.84 | 198.81 | ok | 0.99 | none |
| 12 | 130.55 | 174.73 | 131.49 | 88.32 | 274.27 | 217.39 | ok | 0.87 | none |

| Clock | Target | Lowest | Median | Seeds meeting |
| --- | --- | --- | --- | --- |
| clk_dp | 120.00 | 114.03 | 127.55 | 10 of 12 |
| clk_sram | 133.33 | 160.69 | 171.29 | 12 of 12 |
| clk_bridge | 100.00 | 113.52 | 124.88 | 12 of 12 |
| clk_ctrl | 50.00 | 74.47 | 85.09 | 12 of 12 |
| clk_link_q | 120.00 | 274.27 | 311.73 | 12 of 12 |
| word clocks | 120.02 | 186.12 | 208.48 | 12 of 12 |

Seeds meeting every clock, crossing and enc_ref bound: 10 of 12 (1, 2, 3, 4, 6, 7, 9, 10, 11, 12)

The two misses are clk_dp, each on one input in a unit this release did
not change (`scripts/setup_paths.py`):

| Seed | Worst input | Slack |
| --- | --- | --- |
| 5 | envelope `add_finished` into `delta_y`, chain 2 | -0.029 ns |
| 8 | `cfg_cdc` capture into its `agree` flag | -0.437 ns |

The netlist of f0a4524, without the two registered terms, met on all
twelve (runs/pnr-spread-g7-9.md), and release 2.3's on 9 of 12
(runs/pnr-spread-g8-5.md). Every seed bounds all 38 crossing groups and
the 16 Gray pointers, and `enc_ref` reaches its first register in 0.87 to
1.14 ns (bound 2.0 ns).

Committed grade 8 seed for `scripts/release.sh`: seed 3, whose smallest
relative margin over every clock is the largest of the ten that meet
(clk_dp 138.31 MHz, 15.3%). The release's fixed seeds beside it are 1, 2
and 4, all of which meet here.

![placement, spread g8-6 seed 3](img/pnr-spread-g8-6.png)
