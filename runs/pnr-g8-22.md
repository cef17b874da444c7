# Run g8e, grade 8: reset copies and exact restructures on clk_sram and clk_bridge

Netlist of commit d3a63a4 (19,963 LUT4, 5,665 CCU2C, 47,557 FF, 114 DP16KD,
84 MULT18X18D): run g8c's netlist (runs/pnr-g8-21.md) with the frame
store's and bridge's reset copies, the dual-clock FIFO's full flag picking
one of two compares at the end, the readback FIFO's read enable without a
reset term, a registered `rd_valid` from the SRAM controller, the frame
store's registered grant flags and a blend weight copy for each lane.
`scripts/pnr.sh 8 SEED` with `PNR_EXPLORE=1`, seeds 1 to 4 beside the three
grade 7 seeds of runs/pnr-g7-5.md, 523 to 612 s each. Later commits up to
c51464d change nothing that grade 8 synthesizes or places.

![placement, seed 1](img/pnr-g8-22.png)

| Seed | clk_dp (120) | clk_sram (133.33) | clk_bridge (100) | clk_ctrl (50) | clk_link_q | word clocks, lowest |
| --- | --- | --- | --- | --- | --- | --- |
| 1 | 128.70 | 167.08 | 118.37 | 94.19 | 346.98 | 200.28 |
| 2 | 131.65 | 153.63 | 140.15 | 90.51 | 320.72 | 212.18 |
| 3 | 108.32 | 144.36 | 132.26 | 79.56 | 311.72 | 193.39 |
| 4 | 123.58 | 157.38 | 127.10 | 97.48 | 321.75 | 224.16 |

Seeds 1, 2 and 4 meet every clock, with no register input below zero slack
in `scripts/setup_paths.py`. Seed 3 misses clk_dp on 15 inputs, all from
one chain's datapath reset copy to the low-pass filter's registers, which
the placer left 8.5 ns of routing away:

```
g8e s3  g_chain[0].u_chain.rst_dp -> u_lowpass.load_copy LSR   route 8.55 ns   -0.899
```

Committed seed 1 passes here, so the release run of commit c51464d keeps
it (runs/release-g8-5.md).
