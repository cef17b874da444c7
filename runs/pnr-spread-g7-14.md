# Spread g7-14: bridge first stage chooses in the last LUTs, 4 of 12

Seeds 1 to 12 side by side with `PNR_EXPLORE=1` and the 45-minute stop, as
`make spread GRADE=7` from a clone of commit b5c9dee (netlist sha256
c993404e113dbaee), beside link unit runs. Against spread g7-13
(runs/pnr-spread-g7-13.md) the bridge groups now build the pick, `place`
and each word bit for every outcome of `txe_n_seen`, `wr_seen` and
`offer_seen`, which choose in the last two LUT levels.

| Seed | clk_link (120.00) | clk_dp (80.00) | clk_sram (133.33) | clk_bridge (100.00) | clk_ctrl (50.00) | clk_link_q (120.00) | word clocks (120.02) | crossings | enc_ref route (2.0) | missed |
| --- | --- | --- | --- | --- | --- | --- | --- | --- | --- | --- |
| 1 | 99.18 | 104.78 | 150.31 | 102.22 | 73.86 | 140.53 | 181.82 | ok | 1.16 | clk_link |
| 2 | 121.18 | 97.82 | 134.55 | 100.31 | 71.60 | 154.32 | 179.24 | ok | 1.41 | none |
| 3 | 126.12 | 103.18 | 146.18 | 93.48 | 76.31 | 166.83 | 182.82 | ok | 1.42 | clk_bridge |
| 4 | 113.26 | 105.79 | 149.72 | 106.22 | 75.61 | 169.66 | 176.58 | ok | 1.00 | clk_link |
| 5 | 129.43 | 101.45 | 150.63 | 110.79 | 62.07 | 199.60 | 171.56 | ok | 1.15 | none |
| 6 | 128.49 | 79.55 | 128.98 | 98.78 | 78.92 | 163.61 | 162.65 | ok | 1.15 | clk_dp, clk_sram, clk_bridge |
| 7 | 127.39 | 82.20 | 143.33 | 101.06 | 66.52 | 191.20 | 160.98 | ok | 1.16 | none |
| 8 | 111.84 | 105.11 | 158.65 | 108.61 | 71.01 | 146.67 | 170.82 | ok | 1.15 | clk_link |
| 9 | 126.71 | 100.16 | 152.88 | 111.21 | 73.52 | 127.65 | 159.18 | ok | 1.33 | none |
| 10 | 131.15 | 94.45 | 143.23 | 99.20 | 77.93 | 184.57 | 174.31 | ok | 1.38 | clk_bridge |
| 11 | 108.04 | 95.68 | 140.39 | 113.35 | 71.56 | 137.78 | 169.09 | ok | 1.42 | clk_link |
| 12 | 107.42 | 105.20 | 142.25 | 111.64 | 75.35 | 170.30 | 151.01 | ok | 1.41 | clk_link |

| Clock | Target | Lowest | Median | Seeds meeting |
| --- | --- | --- | --- | --- |
| clk_link | 120.00 | 99.18 | 123.65 | 7 of 12 |
| clk_dp | 80.00 | 79.55 | 100.81 | 11 of 12 |
| clk_sram | 133.33 | 128.98 | 144.75 | 11 of 12 |
| clk_bridge | 100.00 | 93.48 | 104.22 | 9 of 12 |
| clk_ctrl | 50.00 | 62.07 | 73.69 | 12 of 12 |
| clk_link_q | 120.00 | 127.65 | 165.22 | 12 of 12 |
| word clocks | 120.02 | 151.01 | 171.19 | 12 of 12 |

Seeds meeting every clock, crossing and enc_ref bound: 4 of 12 (2, 5, 7, 9)

| Clock, seeds 1 to 12 | 6ddf613 (g7-12) | 5e6b793 (g7-13) | b5c9dee (g7-14) |
| --- | --- | --- | --- |
| clk_link | 102.26 / 126.08 / 10 | 102.12 / 121.57 / 7 | 99.18 / 123.65 / 7 |
| clk_dp | 94.36 / 97.64 / 12 | 88.14 / 99.74 / 12 | 79.55 / 100.81 / 11 |
| clk_sram | 127.65 / 139.54 / 8 | 131.48 / 144.34 / 11 | 128.98 / 144.75 / 11 |
| clk_bridge | 90.73 / 95.57 / 4 | 96.39 / 100.86 / 6 | 93.48 / 104.22 / 9 |
| clk_link_q | 112.76 / 152.01 / 11 | 106.75 / 142.90 / 10 | 127.65 / 165.22 / 12 |
| every clock | 2 of 12 | 2 of 12 | 4 of 12 |

Lowest / median in MHz, and seeds meeting.

No seed missed on the bridge's pick any more. The misses
(`scripts/setup_paths.py`):

| Clock | Seeds | Worst input |
| --- | --- | --- |
| clk_link | 1 | link 0's reset register into the LSR of its control, 677 loads (-1.75 ns, 9.27 ns of routing from (30,54)) |
| clk_link | 8, 11 | the FIFO read side: the reset term of `fetch` (-0.61 ns) and the Gray compare into the control's `fifo_valid_next` (-0.92 ns) |
| clk_link | 4 | lane history into a training compare's enable (-0.50 ns) |
| clk_link | 12 | a slot phase copy into link 3's branch flags (-0.98 ns) |
| clk_bridge | 3 | group 2's `release_q` into a pad's tristate register (-0.70 ns, routing only) |
| clk_bridge | 10 | `rst_bridge_far` into group 2's LSR (-0.08 ns) |
| clk_bridge, clk_sram, clk_dp | 6 | frame store `rb_left` into `read_granted_next` (-0.25 ns), the packet FIFO's fetch into the reply queue pop (-0.12 ns), the gearbox's `dp_slot_first` into a line buffer's LSR (-0.07 ns) |

The link's reset fanout and FIFO read side are repaired in the next
commits. No seed of this netlist went into a release.

![placement, spread g7-14 seed 9](img/pnr-spread-g7-14.png)
