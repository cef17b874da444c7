# Spread g7-13: bridge offer split, header flag, marker kinds, reset copies, 2 of 12

Seeds 1 to 12 side by side with `PNR_EXPLORE=1` and the 45-minute stop, as
`make spread GRADE=7` from a clone of commit 5e6b793 (netlist sha256
fe51fd27f9b953d0), beside the full test suite (214 passed) and a link
out-of-context run. The commit changes the units that sank spread g7-12
(runs/pnr-spread-g7-12.md): group 2's `offer_seen` now chooses between
two pre-built picks in the last LUT, the bridge's header flag needs no skid
select, the frame store registers the marker's kind, and `rst_link` and
`rst_bridge` gain copies for the slot copies, the register file, the pin
engine and the bottom pin groups.

| Seed | clk_link (120.00) | clk_dp (80.00) | clk_sram (133.33) | clk_bridge (100.00) | clk_ctrl (50.00) | clk_link_q (120.00) | word clocks (120.02) | crossings | enc_ref route (2.0) | missed |
| --- | --- | --- | --- | --- | --- | --- | --- | --- | --- | --- |
| 1 | 122.35 | 99.79 | 143.80 | 106.15 | 73.42 | 110.89 | 166.06 | ok | 1.17 | clk_link_q |
| 2 | 102.12 | 103.89 | 131.48 | 108.71 | 82.02 | 168.24 | 183.15 | ok | 1.15 | clk_link, clk_sram |
| 3 | 118.27 | 99.19 | 159.08 | 98.01 | 69.72 | 129.53 | 157.65 | ok | 1.41 | clk_link, clk_bridge |
| 4 | 126.68 | 104.43 | 147.62 | 98.09 | 76.51 | 129.67 | 179.53 | ok | 1.38 | clk_bridge |
| 5 | 126.04 | 88.14 | 144.89 | 102.48 | 75.31 | 218.53 | 169.09 | ok | 1.15 | none |
| 6 | 128.34 | 109.03 | 156.79 | 97.00 | 81.11 | 106.75 | 161.71 | ok | 1.24 | clk_bridge, clk_link_q |
| 7 | 123.21 | 98.91 | 148.46 | 108.00 | 78.38 | 134.66 | 157.38 | ok | 1.15 | none |
| 8 | 111.59 | 99.69 | 149.48 | 106.77 | 74.05 | 186.57 | 163.08 | ok | 1.16 | clk_link |
| 9 | 122.17 | 106.54 | 136.82 | 99.80 | 81.71 | 154.18 | 166.72 | ok | 1.16 | clk_bridge |
| 10 | 120.96 | 89.00 | 142.27 | 99.40 | 83.06 | 170.13 | 164.80 | ok | 1.15 | clk_bridge |
| 11 | 117.29 | 93.07 | 134.61 | 96.39 | 84.08 | 135.83 | 167.98 | ok | 1.18 | clk_link, clk_bridge |
| 12 | 109.10 | 109.67 | 134.64 | 101.92 | 74.96 | 149.97 | 186.71 | ok | 1.24 | clk_link |

| Clock | Target | Lowest | Median | Seeds meeting |
| --- | --- | --- | --- | --- |
| clk_link | 120.00 | 102.12 | 121.57 | 7 of 12 |
| clk_dp | 80.00 | 88.14 | 99.74 | 12 of 12 |
| clk_sram | 133.33 | 131.48 | 144.34 | 11 of 12 |
| clk_bridge | 100.00 | 96.39 | 100.86 | 6 of 12 |
| clk_ctrl | 50.00 | 69.72 | 77.44 | 12 of 12 |
| clk_link_q | 120.00 | 106.75 | 142.90 | 10 of 12 |
| word clocks | 120.02 | 157.38 | 166.39 | 12 of 12 |

Seeds meeting every clock, crossing and enc_ref bound: 2 of 12 (5, 7)

| Clock, seeds 1 to 12 | 6ddf613 (g7-12) | 5e6b793 (g7-13) |
| --- | --- | --- |
| clk_link | 102.26 / 126.08 / 10 | 102.12 / 121.57 / 7 |
| clk_dp | 94.36 / 97.64 / 12 | 88.14 / 99.74 / 12 |
| clk_sram | 127.65 / 139.54 / 8 | 131.48 / 144.34 / 11 |
| clk_bridge | 90.73 / 95.57 / 4 | 96.39 / 100.86 / 6 |
| clk_link_q | 112.76 / 152.01 / 11 | 106.75 / 142.90 / 10 |
| every clock | 2 of 12 | 2 of 12 |

Lowest / median in MHz, and seeds meeting.

clk_bridge and clk_sram gained, and no seed missed on `offer_seen`, the
header check, the marker decode or a bridge reset. The misses moved
(`scripts/setup_paths.py`):

| Clock | Seeds | Worst input |
| --- | --- | --- |
| clk_bridge | 3, 4, 6, 9, 10 | group 2's `wr_seen` and `txe_n_seen` through the pick adder into `word_bit` and `place` (-0.02 to -0.31 ns) |
| clk_bridge | 11 | group 2's `release_q` into a pad's tristate register (-0.375 ns, routing only) |
| clk_link | 2, 3 | the per-link reset register through `rd_side_rst` into the FIFO's fetch and the control's `fifo_valid_next` (-1.46 ns) and its LSR fanout (-0.12 ns) |
| clk_link | 8, 12 | the timer compare `timer >= 15` (two carry chains) into `lost` (-0.82, -1.02 ns) |
| clk_link | 11 | the per-link reset's LSR fanout in the control (-0.19 ns) |
| clk_sram | 2 | acquisition FIFO read data into `read_granted_next` (-0.106 ns) |

The two clk_link_q misses (seeds 1 and 6) are the half-cycle path from the
falling-edge word toggle sample to its held register, routing only (seed
6: 4.22 ns from (27,6) to (5,52) against 4.17 ns), as in README known
issue 24. The bridge's remaining first-stage inputs and
the link's reset and timer terms are repaired in the next commits. No seed
of this netlist went into a release.

![placement, spread g7-13 seed 5](img/pnr-spread-g7-13.png)
