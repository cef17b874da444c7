# Release run 7, grade 8: commit 5d8a1a4, failed on the committed seed

`make rebuild-all` from a fresh clone of commit 5d8a1a4 with an empty HOME:
the design with the link control's two-cycle decisions, the sequencer's
reset fix, the exact LINK_COUNT crossing, the `cfg_cdc` fix, the link ready
bits, the FOLD 2 link monitor and new cases, the frame store and pin-side
region changes and the resets taken off data registers. The grade 8 release
took 36.0 minutes. The grade 7 release that follows in `rebuild-all` was
stopped in its place and route, because the link change of commit b592d13
had made this netlist stale; none of its rows counts.

![placement, seed 1](img/release-g8-7.png)

| Seed | clk_dp (120) | clk_sram (133.33) | clk_bridge (100) | clk_ctrl (50) | every clock |
| --- | --- | --- | --- | --- | --- |
| 1 (committed) | 119.13 | 157.23 | 110.07 | 91.55 | no |
| 2 | 134.34 | 164.47 | 104.72 | 90.43 | yes |
| 3 | 120.93 | 178.48 | 99.64 | 108.20 | no |
| 4 | 130.58 | 149.81 | 100.67 | 95.35 | yes |

73 rows: 66 PASS, 3 FAIL, 4 INFO. Every row but timing passed: 20,296
LUT4, 5,745 CCU2C, 48,322 FF, 114 DP16KD and 84 MULT18X18D; routed
crossings (38 groups), hold and I/O placement on every seed; the full-length
frame (589,832 words) and the three-frame pause run (196,632 words, worst
SRAM window 68.3%); coverage 99.2% at FOLD 3 and 99.0% at FOLD 2 over 44
cases each; netlist smoke and four-state runs (201 checks); Murphi models;
`make test` 126 passed.

The committed seed misses by 0.06 ns on two inputs:

```
-0.061 ns  u_bf.g_beam[0].u_sum.g_group[11].bank_raddr -> g_group[1].u_mult B13   (6.36 ns route to the LUT RAM)
-0.039 ns  u_acq reset copy -> pix_stage                                              (4.1 ns route)
```

Both are single long routes, not logic depth. Commit b592d13 changed only
the link control's sweep step, and its exploration run (g8j) met every
clock on all four seeds, clk_dp 121.43 to 127.53 MHz, so the release was
run again on it.
