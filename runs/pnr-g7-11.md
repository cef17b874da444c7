# Run g7n, grades 7 and 8: bridge first stage free again, engine state without the stage flag

Netlist of commit 552013d at each grade, placed with its own floorplan. Against
run g7m (runs/pnr-g7-10.md) the bottom bridge groups' first stage is free
again, and the bus engine's `have_word` reads the window count and the
staging word only, not the transmit stage's flag. The transmit stage, the
sweep clear and the link word regions without the toggle's samples stay.

`PNR_EXPLORE=1 scripts/pnr.sh GRADE SEED` on seeds 1 to 4 at each grade, 11
to 13 minutes a seed at grade 7 and 10 at grade 8, eight side by side. Every
seed legalised and routed.

![placement, grade 7 seed 1](img/pnr-g7-11.png)

| Grade, seed | clk_link (120) | clk_dp (120 / 80) | clk_sram (133.33) | clk_bridge (100) | clk_ctrl (50) |
| --- | --- | --- | --- | --- | --- |
| 7, 1 | 116.12 | 107.42 | 142.43 | 97.51 | 78.40 |
| 7, 2 | 107.10 | 100.53 | 132.31 | 93.40 | 63.58 |
| 7, 3 | 108.94 | 106.53 | 137.72 | 98.12 | 77.23 |
| 7, 4 | 110.07 | 108.93 | 135.70 | 98.78 | 70.59 |
| 8, 1 | (clk_dp) | 115.62 | 167.70 | 125.63 | 76.74 |
| 8, 2 | (clk_dp) | 122.68 | 164.42 | 94.63 | 80.97 |
| 8, 3 | (clk_dp) | 128.29 | 156.64 | 97.89 | 82.05 |
| 8, 4 | (clk_dp) | 117.50 | 161.68 | 127.10 | 89.73 |

The word clocks met on every seed (144.55 MHz lowest, grade 7 seed 2).
clk_sram missed on grade 7 seed 2 by 0.058 ns (one frame store input).

## clk_bridge

Every grade 7 seed and grade 8 seeds 2 and 3 miss on one input, the bus
engine's read history:

```
g7n s1  rxf_n seen -> offer -> state_next -> rd_n_next (X far) -> rd_n_back[1]   -0.255
g7n s4  stream register -> offer -> state_next -> rd_n_next -> rd_n_back[1]     -0.124
g8n s2  the same, 3.50 ns into rd_n_next, 2.92 ns on to rd_n_back                -0.567
```

`rd_n_next` had two loads, the pad-side stage `rd_n_pre` held at the top
pads and the engine's own history `rd_n_back[0]`, and its LUT sat between
them, so the path took two long hops. The engine state sat below the top
pads again.

## clk_link

```
g7n s1  slot timer phase -> phase_zero_next LUT -> gearbox zero_data           -0.279
g7n s2  center_started -> slot copy mid_first enable                            -1.004
g7n s2  slot timer phase -> phase_zero_next LUT -> gearbox zero_data           -0.775
g7n s3  the same                                                                -0.846
g7n s3  center_end -> q_end enable                                              -0.812
g7n s4  window compare -> train_error enable                                    -0.752
```

The gearbox path is the one LUT of `phase_zero_next` between the slot timer
beside PLL A and the zero_data registers of links 2 and 3 (3.6 ns and 3.8 ns
routes on seed 3), as on run g7h (runs/pnr-g7-8.md). The others are the
link control's, each a few LUT levels with one or two routes of 2 to 3.5 ns.

## clk_dp at grade 8

Seeds 1 and 4 miss by 0.316 and 0.178 ns on single paths that this change
did not touch (a beamformer weight bank's read address into its multiplier;
the datapath reset copy into the slot copy). Release run 8 met clk_dp on
all four seeds of commit b56f88f (runs/release-g8-8.md); each netlist change
moves the seeds (README known issue 2).

## Fix that followed

The engine's read history now takes RD_N from `rd_n_pre` (commit 323e564):
the same value, one register later than `rd_n_next` either way, and
`rd_n_next` keeps one load at the top pads.
