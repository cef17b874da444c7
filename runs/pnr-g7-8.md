# Run g7h, grade 7: slot counter apart from phase_zero_next, link fixes

Netlist of commit 1b6da5e: run g7g's design (runs/pnr-g7-7.md) with the
slot counter wrapping on its top bit, the link control's sweep registers
split by enable and its move-cycle holds for a lost clock, S_CONFIG and
S_CENTER, merged with the sequencer's reset fix, the exact LINK_COUNT
crossing, the `cfg_cdc` fix and the link ready bits. `scripts/pnr.sh 7
SEED` with `PNR_EXPLORE=1`, seeds 1 to 4.

![placement, seed 2](img/pnr-g7-8.png)

| Seed | clk_link (120) | clk_dp (80) | clk_sram (133.33) | clk_bridge (100) | clk_ctrl (50) |
| --- | --- | --- | --- | --- | --- |
| 1 | 103.97 | 91.02 | 100.16 | 102.90 | 89.43 |
| 2 | 109.21 | 103.66 | 126.86 | 103.24 | 73.75 |
| 3 | 107.68 | 104.20 | 141.80 | 110.75 | 88.28 |
| 4 | 103.35 | 111.92 | 140.81 | 93.08 | 84.62 |

The slot counter's own loop left the lists. The worst clk_link inputs are
now the gearbox's load marks, and the link controls follow with fewer
inputs than before (1 to 14 per link below 0 ns, against 9 to 39 in run
g7f):

```
g7h s4  slot timer -> phase_zero_next LUT (placed mid-die) -> gearbox zero_data   -1.343
g7h s1  the same                                                                -1.285
g7h s1  link 1 control: FIFO valid copy -> training compare enable             -0.841
g7h s4  link 0 control: lane history -> sweep compare                          -0.766
```

The `phase_zero_next` LUT again sat between the slot timer and the load
marks, of which two are held mid-die, so the path took two long hops. The
floorplan then held that LUT beside the slot timer (commit 160d7d6), which
run g7j dropped again (runs/pnr-g7-9.md). This
run predates the frame store and pin-side region changes
(runs/pnr-g7-pin-2.md) and the reset removal, so its clk_sram and
clk_bridge figures are not theirs. Hold, I/O and crossings were not run.
