# Run g8c, grade 8: local FIFO valid copy in the link control

Netlist of commit e6c7d6c (19,989 LUT4, 5,681 CCU2C, 47,533 FF, 114 DP16KD,
84 MULT18X18D): the release netlist (runs/pnr-g8-20.md) with the link
control's own copy of the FIFO valid flag, loaded from the FIFO's next
value, a registered slot end, and the placement ring's read address
registered a cycle ahead. `scripts/pnr.sh 8 SEED` with `PNR_EXPLORE=1`,
seeds 1 to 4 beside the three grade 7 seeds of runs/pnr-g7-3.md, 611 to
687 s each.

![placement, seed 3](img/pnr-g8-21.png)

| Seed | clk_dp (120) | clk_sram (133.33) | clk_bridge (100) | clk_ctrl (50) | clk_link_q | word clocks, lowest |
| --- | --- | --- | --- | --- | --- | --- |
| 1 | 117.52 | 151.88 | 107.12 | 86.30 | 370.37 | 218.91 |
| 2 | 125.23 | 160.46 | 131.04 | 76.77 | 317.86 | 217.72 |
| 3 | 124.67 | 156.15 | 110.05 | 83.96 | 346.98 | 202.88 |
| 4 | 128.29 | 159.41 | 120.83 | 99.13 | 363.11 | 204.29 |

Seeds 2, 3 and 4 meet every clock; on the release netlist seeds 1, 2 and 4
did (132.14, 128.07, 111.43 and 129.89 MHz). No link control input is
within 0.3 ns of its clock on any seed, where seed 3 of the release missed
by 0.64 ns in the training compare. Seed 1 misses by 0.18 ns on one input
of a beam sum (`scripts/setup_paths.py --margin 0.3`):

```
g8c s1  u_bf.g_beam[0].u_sum  -0.176  beam_tw_data -> twdata_q
g8c s2  g_chain[3].u_chain.u_log  -0.033  product -> out_data (nextpnr: met, 125.23 MHz)
```

The crossing, hold and I/O checks were not run on this netlist.
