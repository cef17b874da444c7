# Spread g7-8: the repaired design, 6 of 12

Seeds 1 to 12 side by side with `PNR_EXPLORE=1` and the 45-minute stop,
as `make spread GRADE=7` from a clone of commit ed50c7d, with the routed
crossing check and the `enc_ref` route check of every seed, beside the
grade 8 spread (runs/pnr-spread-g8-5.md, which lists the design changes).
Netlist sha256 1be192bb0e881b7f. Place and route took about 34 minutes a
seed with 24 runs and `make test` on 15 cores.

| Seed | clk_link (120.00) | clk_dp (80.00) | clk_sram (133.33) | clk_bridge (100.00) | clk_ctrl (50.00) | clk_link_q (120.00) | word clocks (120.02) | crossings | enc_ref route (2.0) | missed |
| --- | --- | --- | --- | --- | --- | --- | --- | --- | --- | --- |
| 1 | 131.11 | 88.72 | 143.29 | 100.53 | 67.24 | 151.24 | 185.05 | ok | 1.30 | none |
| 2 | 115.13 | 103.08 | 141.26 | 96.91 | 80.17 | 197.47 | 155.71 | ok | 1.15 | clk_link, clk_bridge |
| 3 | 121.80 | 94.30 | 143.86 | 102.22 | 60.43 | 208.94 | 177.59 | ok | 1.30 | none |
| 4 | 130.74 | 100.55 | 154.94 | 105.10 | 76.19 | 173.13 | 179.31 | ok | 1.25 | none |
| 5 | 126.95 | 100.99 | 144.40 | 99.98 | 67.25 | 148.94 | 168.89 | ok | 1.13 | clk_bridge |
| 6 | 125.22 | 85.28 | 151.70 | 96.42 | 77.33 | 164.47 | 164.80 | ok | 1.15 | clk_bridge |
| 7 | 121.77 | 102.48 | 144.05 | 96.50 | 77.96 | 141.84 | 175.90 | ok | 1.16 | clk_bridge |
| 8 | 125.11 | 91.12 | 143.33 | 105.19 | 73.85 | 159.54 | 161.45 | ok | 1.19 | none |
| 9 | 118.18 | 100.22 | 155.42 | 91.52 | 82.60 | 147.89 | 174.31 | ok | 1.30 | clk_link, clk_bridge |
| 10 | 122.23 | 103.67 | 160.62 | 105.56 | 78.91 | 155.57 | 174.13 | ok | 1.15 | none |
| 11 | 136.31 | 85.99 | 139.96 | 106.85 | 75.79 | 150.29 | 172.71 | ok | 0.97 | none |
| 12 | 121.52 | 98.67 | 128.85 | 103.59 | 72.16 | 181.23 | 172.92 | ok | 1.18 | clk_sram |

| Clock | Target | Lowest | Median | Seeds meeting |
| --- | --- | --- | --- | --- |
| clk_link | 120.00 | 115.13 | 123.67 | 10 of 12 |
| clk_dp | 80.00 | 85.28 | 99.44 | 12 of 12 |
| clk_sram | 133.33 | 128.85 | 143.96 | 11 of 12 |
| clk_bridge | 100.00 | 91.52 | 101.38 | 7 of 12 |
| clk_ctrl | 50.00 | 60.43 | 75.99 | 12 of 12 |
| clk_link_q | 120.00 | 141.84 | 157.55 | 12 of 12 |
| word clocks | 120.02 | 155.71 | 173.52 | 12 of 12 |

Seeds meeting every clock, crossing and enc_ref bound: 6 of 12 (1, 3, 4, 8, 10, 11)

Against release 2.2's netlist (runs/pnr-spread-g7-6.md, 4 of 12) clk_sram
recovers to 11 of 12 and clk_link stays at 10 of 12, but clk_bridge falls
to 7 of 12. The worst inputs of the misses (`scripts/setup_paths.py`):

| Seed | Clock | Worst input | Slack |
| --- | --- | --- | --- |
| 2 | clk_link | link 2 `position` into `ring_distance` | -0.479 ns |
| 9 | clk_link | link 1 lane history into the `all_found` enable | -0.129 ns |
| 5, 6, 9 | clk_bridge | receive FIFO read pointer into `header_ok` (known issue 29) | -0.632, -0.789, -1.241 ns |
| 2, 7 | clk_bridge | bottom-left data group's window and pad registers (`g_pad[25]` to `g_pad[29]`) | -0.594 (in `u_bridge`), -0.363 ns |
| 12 | clk_sram | frame store `head_pixel` into `head_start` | -0.261 ns |

The `header_ok` path is the one known issue 29 names. The bridge's pin
engine grew by the write hold and the tail report, and the receive FIFO's
read into the header check now misses on three seeds.

Exploratory runs of seeds 1 to 6 at grade 7 and 1 to 4 at grade 8 on
commit 41aa4e1, before the tail report and the readback drop were merged,
showed the same picture. Grade 7 missed clk_link on seeds 1, 3 and 6 (link
FIFO reset into its block RAM enable, -0.57 ns; lane history into
`all_found`, -0.16 ns; a branch into `ready`, -0.42 ns) and clk_bridge on
seed 2 (96.79 MHz). Grade 8 met every clock on all four. They decided
nothing beyond going on to this spread.

Every seed bounds all 45 crossing groups and its 16 Gray pointers, the
`usb_clk` pin samples route in 0.89 to 2.31 ns (bound 0.4 to 2.6 ns; the
upper end leaves 0.29 ns), and `enc_ref` reaches its first register in
0.97 to 1.30 ns (bound 2.0 ns).

Committed grade 7 seed for `scripts/release.sh`: seed 4, whose smallest
margin over every clock is the largest of the six that meet (clk_bridge
105.10 MHz, 5.1%; seed 11 has 5.0%). The release's fixed seeds beside it
are 1, 2 and 3; seeds 1 and 3 meet, seed 2 misses clk_link and clk_bridge.

![placement, spread g7-8 seed 4](img/pnr-spread-g7-8.png)
