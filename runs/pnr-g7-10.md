# Run g7m, grades 7 and 8: sweep clear, bridge transmit stage, bridge first stage held mid-die

Netlist of commit aa8db7d at each grade, placed with the floorplan of commit
82311e0. Against release run g7-1 (commit b56f88f, runs/release-g7-1.md):

* link control: the sweep registers clear from a register loaded while
  S_RUN holds a pending training, not from the training decision (link
  chapter, "Decisions in two cycles").
* bridge engine: a transmit stage ahead of the staging word, whose flag also
  entered the bus engine's `have_word`; `burst_spent` kept as a register.
* floorplan: the bottom bridge groups' first stage (`release_q`,
  `txe_n_seen`, `wr_seen`, `next_valid_copy`, `offer_seen`) held halfway
  between the engine and the bottom pads, at X 94 to 110 and X 40 to 56,
  Y 50 to 62; the word toggle's two samples no longer held at the link pads
  (runs/legalise-g7-1.md); pin-side registers found in one pass.

`PNR_EXPLORE=1 scripts/pnr.sh GRADE SEED` on seeds 1 to 4 at each grade, 12
to 14 minutes a seed at grade 7, 10 to 11 at grade 8, eight side by side.
Every seed legalised and routed.

![placement, grade 7 seed 4](img/pnr-g7-10.png)

| Grade, seed | clk_link (120) | clk_dp (120 / 80) | clk_sram (133.33) | clk_bridge (100) | clk_ctrl (50) |
| --- | --- | --- | --- | --- | --- |
| 7, 1 | 110.91 | 112.49 | 143.60 | 81.82 | 87.09 |
| 7, 2 | 119.79 | 106.38 | 142.49 | 74.02 | 88.63 |
| 7, 3 | 107.48 | 104.92 | 132.77 | 67.68 | 82.09 |
| 7, 4 | 114.73 | 104.32 | 142.47 | 66.09 | 78.38 |
| 8, 1 | (clk_dp) | 138.43 | 165.07 | 93.41 | 103.36 |
| 8, 2 | (clk_dp) | 124.94 | 158.48 | 78.76 | 93.28 |
| 8, 3 | (clk_dp) | 132.08 | 171.26 | 82.71 | 94.64 |
| 8, 4 | (clk_dp) | 123.81 | 163.99 | 82.52 | 95.07 |

At grade 8 the link control runs in clk_dp. The word clocks met on every
seed (152.49 MHz lowest at grade 7).

## clk_bridge

clk_bridge missed on every seed of both grades; release run 8 had met it on
all four grade 8 seeds at commit b56f88f (runs/release-g8-8.md). The worst
paths all run through the bus engine's state:

```
g7m s4  stage flag (X 62, Y 29) -> have_word -> offer -> state_next
        -> rd_n_next -> g_group[0].release_q                        -5.130
g7m s4  the same into rd_n_back                                     -3.407
```

with 2.7 to 2.8 ns between the engine's LUTs. The engine left the top pads:
its state sat at X 74 to 79, Y 30 to 31 on grade 7 seed 4 and X 61 to 64,
Y 42 to 45 on grade 8 seed 1 (X 85 to 90, Y 21 to 28 on release run g7-1),
and the `offer` LUT sat beside group 2's held first stage (X 54 to 56,
Y 50 to 52). As on run g7p1 (runs/pnr-g7-pin-1.md), holding a group's
first stage pulled the engine's decision LUTs that feed all three groups,
and the stage's flag, placed by the stream, pulled the state logic too.

## clk_link

The sweep clear's path of release run g7-1 (training decision into 27
register enables, -1.265 ns) is gone. What misses now:

```
g7m s1  center_load term -> eclk_stop (line 143)                    -0.791
g7m s2  expected -> offsets enables (line 804)                      -0.015
g7m s3  hist -> lane compare -> offsets enables (line 804)          -0.971
        (3.27 ns and 3.61 ns routes, three LUT levels)
g7m s3  slot timer phase_early -> gearbox zero_data                 -0.819
g7m s4  center_started -> slot copy mid_first enable                -0.383
```

Each seed misses on another path of the link control, each with few LUT
levels and one or two routes of 2.5 to 3.6 ns inside a link's area.

## Fix that followed

The first stage is free again and the engine's `have_word` no longer reads
the stage's flag (commit 552013d); the stage still feeds the groups' valid
copies and the staging word.
