# Run g7j, grade 7: sweep step off the gap flag, phase_zero_next LUT held

Netlist of commit b592d13: run g7h's design (runs/pnr-g7-8.md) with the
frame store and pin-side region changes (runs/pnr-g7-pin-2.md), the resets
taken off data registers (runs/reset-fanout-1.md), and the link control's
sweep step taking its slot end without the FIFO's gap flag, which had put
the valid copy in front of the sweep registers' enables. The floorplan of
commit 160d7d6 also held the `phase_zero_next` LUT beside PLL A.
`scripts/pnr.sh 7 SEED` with `PNR_EXPLORE=1`, seeds 1 to 4, beside a
release run (load average 15 to 23).

![placement, seed 3](img/pnr-g7-9.png)

| Seed | clk_link (120) | clk_dp (80) | clk_sram (133.33) | clk_bridge (100) | clk_ctrl (50) |
| --- | --- | --- | --- | --- | --- |
| 1 | stopped in legalisation | | | | |
| 2 | 112.08 | 107.87 | 163.77 | 101.70 | 85.86 |
| 3 | **121.48** | 111.23 | 136.28 | 86.99 | 78.75 |
| 4 | stopped in legalisation | | | | |

Seed 3 is the first grade 7 run with clk_link met, and with clk_sram met
on both finished seeds. The link control left the lists on seed 3, and on
seed 2 only a slot copy and a ready flag of link 1 miss, from one branch
register (-0.59 ns):

```
g7j s2  link 1 branch flag -> slot copy 1 mid_first CE     -0.589
g7j s2  link 1 branch flag -> ready flag CE                -0.260
g7j s3  bridge: read count carry chain -> offer -> rd_n_next -> rd_n_back   -1.685
```

On seed 3 the bridge misses: the engine's read decision runs through a
carry chain and four LUTs to `rd_n_next`, which feeds both the RD_N stage
held at the top pads and the engine's own `rd_n_back`, and took two long
hops (2.7 and 2.5 ns). A copy of the floorplan without the RD_N and OE_N
stages in the top region was started on seed 3 and stood in legalisation
too, so it gave no figure.

Seeds 1 and 4 stood in the static placer's final legalisation of all
56,590 cells for over 30 minutes, where seeds 2 and 3 took seconds, and were
stopped. Both differ from the finished seeds only by the seed; the new
element of this floorplan was the single LUT held in the small region of
the `enc_ref` synchronizer (5 by 8 tiles), so that hold was dropped
(commit b56f88f), and the release now stops a place and route after 45
minutes. Hold, I/O and crossings were not run here; the release that
followed runs them.

Run g7l placed the same netlist with the floorplan of commit b56f88f
(without the LUT hold), seeds 1 and 4. Seed 1 routed with clk_link 113.83,
clk_dp 107.27, clk_sram 150.99 and clk_bridge 94.41 MHz, exactly as seed 1
of the release that followed (runs/release-g7-1.md). Seed 4 stood in the
same final legalisation for over 10 minutes and was stopped, so the LUT
hold was not the cause, and the pin-side regions remain the common factor.
