# Runs g7p, g7q and g8p: release candidate netlist, phase_zero_next LUT held or free

Netlist of commit 323e564 at each grade (the bus engine's read history takes
RD_N from the pad-side stage). Run g7p placed the grade 7 netlist with the
floorplan of that commit on seeds 1 to 6, run g7q the same netlist with the
`phase_zero_next` LUT also held beside PLL A (floorplan of the release
commit) on seeds 1 to 12, and run g8p the grade 8 netlist on seeds 1 to 6.
The LUT hold is inside the FOLD 2 part of the script, so grade 8 places the
same with either floorplan. `PNR_EXPLORE=1 scripts/pnr.sh GRADE SEED`, 11 to
14 minutes a seed, up to 16 side by side. Every seed legalised and routed;
the pin-side link regions now hold 30 registers each, without the word
toggle's samples (runs/legalise-g7-1.md).

![placement, run g7q seed 4](img/pnr-g7-12.png)

| Run, seed | clk_link (120) | clk_dp (80 / 120) | clk_sram (133.33) | clk_bridge (100) | clk_ctrl (50) | every clock but clk_link |
| --- | --- | --- | --- | --- | --- | --- |
| g7p 1 | 116.28 | 102.71 | 145.18 | 98.72 | 84.27 | no |
| g7p 2 | 118.86 | 102.87 | 136.61 | 111.48 | 83.45 | yes |
| g7p 3 | 105.04 | 100.10 | 150.58 | 105.02 | 83.04 | yes |
| g7p 4 | 107.89 | 98.23 | 132.21 | 107.78 | 76.01 | no |
| g7p 5 | 117.99 | 100.08 | 150.42 | 93.69 | 70.11 | no |
| g7p 6 | 103.31 | 113.17 | 144.78 | 97.84 | 84.35 | no |
| g7q 1 | **123.26** | 103.25 | 136.00 | 99.52 | 79.09 | no |
| g7q 2 | 108.70 | 105.99 | 150.15 | 102.86 | 88.56 | yes |
| g7q 3 | 116.31 | 90.83 | 141.42 | 108.60 | 85.46 | yes |
| g7q 4 | 118.92 | 98.02 | 153.19 | 108.96 | 80.49 | yes |
| g7q 5 | **120.98** | 111.67 | 128.55 | 106.87 | 81.45 | no |
| g7q 6 | 112.13 | 107.37 | 139.45 | 101.18 | 85.13 | yes |
| g7q 7 | 106.42 | 102.09 | 143.14 | 108.17 | 76.79 | yes |
| g7q 8 | 113.62 | 102.62 | 142.78 | 104.29 | 86.64 | yes |
| g7q 9 | 115.66 | 105.21 | 152.56 | 103.31 | 86.70 | yes |
| g7q 10 | 113.66 | 101.85 | 135.04 | 106.21 | 75.67 | yes |
| g7q 11 | **122.37** | 102.73 | 158.68 | 98.18 | 82.90 | no |
| g7q 12 | 114.80 | 108.48 | 146.28 | 109.09 | 73.96 | yes |
| g8p 1 | (clk_dp) | 134.68 | 168.83 | 120.90 | 99.34 | every clock |
| g8p 2 | (clk_dp) | 136.71 | 168.66 | 121.21 | 89.02 | every clock |
| g8p 3 | (clk_dp) | 126.12 | 162.79 | 125.36 | 92.12 | every clock |
| g8p 4 | (clk_dp) | 130.14 | 158.40 | 113.20 | 90.54 | every clock |
| g8p 5 | (clk_dp) | 125.91 | 145.94 | 126.21 | 91.84 | every clock |
| g8p 6 | (clk_dp) | 122.94 | 142.45 | 132.35 | 82.30 | every clock |

The word clocks met on every seed (142.37 MHz lowest, g7q seed 3).

## What the runs show

* Grade 8 meets every clock on all six seeds; clk_bridge is back above
  113 MHz now that `rd_n_next` has one load.
* At grade 7 the held LUT lifts clk_link: 103.31 to 118.86 MHz over g7p's
  six seeds, 106.42 to 123.26 MHz over g7q's twelve, three of them above
  120 MHz. No seed meets clk_link and every other clock together. Of the
  three that meet clk_link, seed 1 misses clk_bridge by 0.05 ns (the
  receive FIFO's pop through `rx_ready` and the count's carry chain), seed 5
  clk_sram by 0.28 ns and seed 11 clk_bridge by 0.19 ns.
* Nine of g7q's twelve seeds meet every clock but clk_link.
* The remaining clk_link misses on g7p are spread over the link control,
  the slot copies' middle stage enables and, without the hold, the gearbox
  (-0.07 to -0.35 ns).

`scripts/crossings.py`, `scripts/hold_report.py` and
`scripts/io_placement.py` pass on g7q seeds 3, 4, 9 and 12 (45 crossing
groups bounded; 114,333 register inputs in 20 clock pairs) and g8p seeds 1
to 4 (38 groups; 101,869 inputs in 17 clock pairs).

## Decision

clk_link at grade 7 is released as a stated miss (README known issue 1),
after the attempts of runs g7g, g7h, g7j and g7m to g7q, each with its
record. The release takes grade 7 seeds 4 (committed, best clk_link of the
seeds that meet every other clock), 3, 9 and 12, and grade 8 seeds 1
(committed) to 4. The LUT hold goes into the floorplan.
