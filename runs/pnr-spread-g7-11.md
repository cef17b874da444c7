# Spread g7-11: FCO probe, 2 of 12

Seeds 1 to 12 side by side with `PNR_EXPLORE=1` and the 45-minute stop, as
`make spread GRADE=7` from a clone of commit bc18625 (netlist sha256
04ed255ff9a4ecbf), the netlist of spread g8-7 at FOLD 2. The grade 8
spread and the full test suite ran beside it.

| Seed | clk_link (120.00) | clk_dp (80.00) | clk_sram (133.33) | clk_bridge (100.00) | clk_ctrl (50.00) | clk_link_q (120.00) | word clocks (120.02) | crossings | enc_ref route (2.0) | missed |
| --- | --- | --- | --- | --- | --- | --- | --- | --- | --- | --- |
| 1 | 117.36 | 79.80 | 143.68 | 105.32 | 74.24 | 148.06 | 169.15 | ok | 1.30 | clk_link, clk_dp |
| 2 | 120.31 | 95.05 | 139.86 | 99.64 | 75.13 | 130.01 | 167.95 | ok | 1.30 | clk_bridge |
| 3 | 133.83 | 89.56 | 142.94 | 105.39 | 77.21 | 100.99 | 181.85 | ok | 0.97 | clk_link_q |
| 4 | 118.53 | 88.02 | 148.68 | 107.14 | 74.92 | 166.72 | 167.14 | ok | 1.16 | clk_link |
| 5 | 137.06 | 95.09 | 136.69 | 104.13 | 74.65 | 135.54 | 184.09 | ok | 1.15 | none |
| 6 | 112.04 | 95.17 | 146.13 | 98.20 | 77.27 | 159.18 | 158.03 | ok | 1.16 | clk_link, clk_bridge |
| 7 | 122.68 | 94.33 | 145.62 | 104.44 | 75.09 | 101.61 | 177.81 | ok | 1.43 | clk_link_q |
| 8 | 127.34 | 89.11 | 141.84 | 109.29 | 81.58 | 115.96 | 170.62 | ok | 1.24 | clk_link_q |
| 9 | 130.01 | 100.86 | 145.24 | 111.09 | 73.11 | 113.25 | 167.42 | ok | 1.01 | clk_link_q |
| 10 | 116.16 | 89.91 | 127.42 | 98.83 | 75.86 | 159.90 | 150.38 | ok | 1.25 | clk_link, clk_sram, clk_bridge |
| 11 | 122.56 | 98.45 | 143.25 | 99.89 | 75.79 | 152.35 | 189.72 | ok | 1.26 | clk_bridge |
| 12 | 126.77 | 83.86 | 136.74 | 100.05 | 73.82 | 140.49 | 165.51 | ok | 1.30 | none |

| Clock | Target | Lowest | Median | Seeds meeting |
| --- | --- | --- | --- | --- |
| clk_link | 120.00 | 112.04 | 122.62 | 8 of 12 |
| clk_dp | 80.00 | 79.80 | 92.12 | 11 of 12 |
| clk_sram | 133.33 | 127.42 | 143.09 | 11 of 12 |
| clk_bridge | 100.00 | 98.20 | 104.29 | 8 of 12 |
| clk_ctrl | 50.00 | 73.11 | 75.11 | 12 of 12 |
| clk_link_q | 120.00 | 100.99 | 138.01 | 8 of 12 |
| word clocks | 120.02 | 150.38 | 168.55 | 12 of 12 |

Seeds meeting every clock, crossing and enc_ref bound: 2 of 12 (5, 12)

Release 2.4's netlist met on 4 of 12 (runs/pnr-spread-g7-10.md), and the
release's fixed seeds 1, 2 and 3 all miss here, so a release of this
netlist could not pass. The misses, from `scripts/setup_paths.py` and the
router's critical paths:

| Clock | Seeds | Worst input |
| --- | --- | --- |
| clk_link_q | 3, 7, 8, 9 | falling-edge word toggle sample through the XOR into `phase_middle`, half a cycle; seed 3 has 4.16 ns of routing from (52,5) to (7,33) |
| clk_link | 1, 4, 6, 10 | seed 6 -0.592 ns, a control register through three LUTs to the centring taps of link 1, 7.63 ns of routing over 30 rows; seed 1 -0.314 ns into `word_slip`; seed 4 -0.104 ns `plan_lane` into the ring's write enable; seed 10 -0.276 ns the slot phase copy into a branch flag |
| clk_bridge | 2, 6, 10, 11 | `push` into the pin engine's `oe_n_pre`, `rd_n_pre` and `rxf_n_q` (-0.12 to -0.25 ns), and `offer_seen` into `place` (seed 10); none on `header_ok` this time |
| clk_dp | 1 | `dp_slot_first` into a line buffer's reset, -0.031 ns |
| clk_sram | 10 | acquisition FIFO read pointer into its read data, -0.348 ns |

The clk_link_q misses are the one failure mode that alone sinks four
seeds, and the path is the same on each (README known issue 24): the
falling-edge sample and the phase register are placed apart and the XOR
between them leaves half a cycle (4.17 ns) for the route. Commit 6ddf613
takes both samples onto a rising-edge register first, so the half-cycle
path has no logic and one load, and compares the held pair a cycle later.
The clk_link and clk_bridge misses are spread over paths that differ from
seed to seed, within 0.6 ns; of them only seed 6's path runs through
logic the probe added.

![placement, spread g7-11 seed 12](img/pnr-spread-g7-11.png)
