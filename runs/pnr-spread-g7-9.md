# Spread g7-9 (and grade 8): the sweep check on every lane, grade 7 at 1 of 12

Seeds 1 to 12 of each grade side by side with `PNR_EXPLORE=1`, as
`make spread GRADE=8` and `make spread GRADE=7` from clones of commit
f0a4524, the first netlist with the sweep's frame check on all nine lanes
of every link (link chapter, Training), netlists 67d8b76796022849 (grade 8)
and 3697f7cf1cf26c7f (grade 7). The full test suite ran beside
them. Grade 8 met every clock and crossing on all twelve seeds, grade 7 on
one, so no grade 7 release could pass on these seeds: the fixed seeds 1, 3
and 4 all miss.

## Grade 8

| Seed | clk_dp (120.00) | clk_sram (133.33) | clk_bridge (100.00) | clk_ctrl (50.00) | clk_link_q (120.00) | word clocks (120.02) | crossings | enc_ref route (2.0) | missed |
| --- | --- | --- | --- | --- | --- | --- | --- | --- | --- |
| 1 | 123.18 | 177.15 | 121.74 | 87.00 | 214.68 | 199.64 | ok | 1.09 | none |
| 2 | 126.95 | 157.75 | 116.20 | 79.10 | 389.41 | 206.87 | ok | 0.99 | none |
| 3 | 132.61 | 163.27 | 117.32 | 94.05 | 251.26 | 202.59 | ok | 1.02 | none |
| 4 | 121.86 | 167.31 | 123.32 | 90.37 | 309.98 | 197.59 | ok | 0.85 | none |
| 5 | 129.43 | 171.70 | 121.17 | 86.11 | 267.24 | 218.87 | ok | 1.09 | none |
| 6 | 136.35 | 161.66 | 116.69 | 79.55 | 346.26 | 163.72 | ok | 1.38 | none |
| 7 | 135.94 | 163.69 | 114.46 | 85.14 | 368.73 | 207.77 | ok | 0.96 | none |
| 8 | 136.80 | 166.97 | 116.28 | 81.46 | 280.43 | 208.16 | ok | 1.01 | none |
| 9 | 128.55 | 162.18 | 116.48 | 89.05 | 227.79 | 205.13 | ok | 0.99 | none |
| 10 | 137.76 | 167.48 | 121.40 | 88.00 | 318.88 | 208.12 | ok | 1.09 | none |
| 11 | 134.19 | 174.06 | 108.84 | 86.38 | 368.73 | 214.18 | ok | 0.92 | none |
| 12 | 130.26 | 177.43 | 121.70 | 90.38 | 318.67 | 211.10 | ok | 0.99 | none |

| Clock | Target | Lowest | Median | Seeds meeting |
| --- | --- | --- | --- | --- |
| clk_dp | 120.00 | 121.86 | 131.43 | 12 of 12 |
| clk_sram | 133.33 | 157.75 | 167.14 | 12 of 12 |
| clk_bridge | 100.00 | 108.84 | 117.00 | 12 of 12 |
| clk_ctrl | 50.00 | 79.10 | 86.69 | 12 of 12 |
| clk_link_q | 120.00 | 214.68 | 314.33 | 12 of 12 |
| word clocks | 120.02 | 163.72 | 207.32 | 12 of 12 |

Seeds meeting every clock, crossing and enc_ref bound: 12 of 12 (1, 2, 3, 4, 5, 6, 7, 8, 9, 10, 11, 12)

## Grade 7

| Seed | clk_link (120.00) | clk_dp (80.00) | clk_sram (133.33) | clk_bridge (100.00) | clk_ctrl (50.00) | clk_link_q (120.00) | word clocks (120.02) | crossings | enc_ref route (2.0) | missed |
| --- | --- | --- | --- | --- | --- | --- | --- | --- | --- | --- |
| 1 | 124.32 | 96.39 | 129.35 | 91.79 | 76.89 | 110.16 | 170.82 | ok | 1.15 | clk_sram, clk_bridge, clk_link_q |
| 2 | 122.55 | 97.50 | 144.72 | 100.41 | 80.09 | 145.18 | 174.89 | ok | 1.17 | none |
| 3 | 123.02 | 103.17 | 137.06 | 98.68 | 71.55 | 165.67 | 181.52 | ok | 1.42 | clk_bridge |
| 4 | 96.24 | 91.47 | 146.16 | 106.93 | 73.68 | 167.84 | 174.67 | ok | 1.66 | clk_link |
| 5 | 116.06 | 91.05 | 145.60 | 103.48 | 61.54 | 147.89 | 165.81 | ok | 1.24 | clk_link |
| 6 | 119.56 | 102.20 | 142.53 | 96.56 | 87.68 | 179.40 | 167.50 | ok | 1.30 | clk_link, clk_bridge |
| 7 | 119.86 | 110.27 | 124.64 | 101.58 | 85.39 | 99.60 | 164.55 | ok | 1.13 | clk_link, clk_sram, clk_link_q |
| 8 | 130.17 | 103.96 | 136.69 | 97.28 | 89.63 | 138.39 | 143.95 | ok | 1.41 | clk_bridge |
| 9 | 119.30 | 82.50 | 146.84 | 106.04 | 68.09 | 131.86 | 176.80 | ok | 1.24 | clk_link |
| 10 | 126.84 | 73.70 | 149.14 | 99.30 | 73.99 | 154.37 | 156.27 | ok | 1.41 | clk_dp, clk_bridge |
| 11 | 115.96 | 102.68 | 140.45 | 110.14 | 67.91 | 155.18 | 166.17 | ok | 1.35 | clk_link |
| 12 | 128.27 | 96.46 | 129.52 | 92.74 | 87.58 | 161.97 | 174.64 | ok | 1.40 | clk_sram, clk_bridge |

| Clock | Target | Lowest | Median | Seeds meeting |
| --- | --- | --- | --- | --- |
| clk_link | 120.00 | 96.24 | 121.20 | 6 of 12 |
| clk_dp | 80.00 | 73.70 | 96.98 | 11 of 12 |
| clk_sram | 133.33 | 124.64 | 141.49 | 9 of 12 |
| clk_bridge | 100.00 | 91.79 | 99.85 | 6 of 12 |
| clk_ctrl | 50.00 | 61.54 | 75.44 | 12 of 12 |
| clk_link_q | 120.00 | 99.60 | 151.13 | 10 of 12 |
| word clocks | 120.02 | 143.95 | 169.16 | 12 of 12 |

Seeds meeting every clock, crossing and enc_ref bound: 1 of 12 (2)

## Grade 7 misses

`scripts/setup_paths.py` on each missing seed:

| Seed | Clock | Worst input | Slack |
| --- | --- | --- | --- |
| 1 | clk_bridge | `rst_bridge` into the bottom-left data group's `place` reset | -0.894 ns |
| 1 | clk_sram | `grant_pkt` into `read_granted_next` | -0.231 ns |
| 1, 7 | clk_link_q | word toggle sample, negedge to posedge, 4.23 ns of route on seed 7 (known issue 24) | |
| 3, 6 | clk_bridge | `load_select` through the table size decode and the 33-bit range compare into `range_ok` | -0.827, -0.223 ns |
| 4 | clk_link | `rst_link` into link 2's FIFO read pointer enable | -2.058 ns |
| 5, 9 | clk_link | `state_held` through the sweep tick into the enable of the edge flags feeding `all_found` | -0.283, -0.049 ns |
| 6 | clk_link | `rst_link` into the slot timer's reference sync | -0.031 ns |
| 7 | clk_link | `state_held` into the branch flags | -0.010 ns |
| 7 | clk_sram | `head_pixel` into `line_at_end` | -0.523 ns |
| 8 | clk_bridge | bottom-left `offer_seen` into pad `word_bit` | -0.280 ns |
| 10 | clk_dp, clk_bridge | clk_dp 73.70 MHz; `rst_bridge` into the bottom-left group | -0.071 ns |
| 11 | clk_link | `fifo_valid_next` into link 2's FIFO read pointer enable | -0.291 ns |
| 12 | clk_bridge | `rx_rd_ptr` into `header_ok` (known issue 29) | -0.972 ns |

Over all twelve seeds 236 clk_link inputs lie within 0.5 ns of their
limit, 68 of them from `state_held`. The new per-lane registers
(`first_open`, `early_edge` and the edge flags they read) appear only
behind the sweep's enable, whose net reaches about 200 registers (edge
flags, edge taps, tap and the 108 reference bits) from a LUT on the state
decode. Release 2.3's grade 7 netlist met on 6 of 12 (runs/pnr-spread-g7-8.md).

## Fix for the next run

Two structural changes, each from the paths above (commit 3f0dea5):

* The sweep tick is a register loaded with the next cycle's state and
  slot end, and the edge flags' clear-or-tick enable one of its own, so
  both enables leave a register with no logic in front. A simulation check
  compares each with its one-cycle form; with the move term left out of
  the tick it stopped `link_lockstep` at once.
* The bridge registers the table size and beam check with the select
  word, so `range_ok` starts from registers. The simulation check compares
  `range_ok` with the decode of the select word; with the beam bound
  planted one lower it stopped `top_link_fold3`.

The other misses are each on one seed, in units this release did not
change, and were left.

![placement, spread g7-9 seed 2](img/pnr-spread-g7-9.png)
