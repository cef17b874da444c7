# Run c, grade 8: envelope, bridge and first link fixes on four seeds

Netlist of commit 9323294 (synthesis 19,726 LUT4, 45,761 FF): the
envelope's ring with registered finish and live flags, the bridge's range
checks in two stages, the link's timer compares registered a cycle ahead,
and the floorplan of blocks only with the `enc_ref` synchronizer beside PLL
A. `scripts/pnr.sh 8 SEED` on seeds 1 to 4 side by side, 468 to 552 s each;
every seed legalised in minutes.

![placement, seed 2](img/pnr-g8-9.png)

| Clock | Target MHz | s1 | s2 | s3 | s4 |
| --- | --- | --- | --- | --- | --- |
| clk_dp | 120.00 | 92.30 | 97.21 | 92.50 | 88.93 |
| clk_sram | 133.33 | 165.62 | 160.77 | 152.60 | 160.85 |
| clk_bridge | 100.00 | 111.07 | 109.48 | 115.85 | 117.87 |
| clk_ctrl | 50.00 | 75.20 | 79.87 | 77.94 | 85.23 |
| register inputs missing clk_dp | | 227 | 113 | 91 | 112 |

clk_sram, clk_bridge, clk_ctrl, clk_link_q and the word clocks meet on all
four seeds, and the routed crossing check passes on each (38 groups). The
bridge's range check and the envelope no longer appear. clk_dp misses on
every seed, led on each by the same two groups (`scripts/setup_paths.py`):

```
s1  g_link[1].u_link.u_align   -2.501  u_seq slot_end -> line start copy (rx_top.sv:122 -> 232)
s1  u_seq                      -2.162  slot_end -> line_tx, freeze enables
s1  g_link[2].u_link.u_align   -1.906  hist (link_align.sv:197) -> state enable (link_align.sv:422)
s4  g_link[1].u_link.u_align   -2.912  slot_end -> line start copy
```

On seed 4 nextpnr's worst path shows the first: the sequencer's copy of the
slot phase sits at [10, 7] and the sequencer at [64, 30], 3.60 ns apart,
then five LUTs of the sequencer's line sync decision, then 3.26 ns to link
1's line start copy at [24, 52]. The second is the link's own control: the
frame check of `hist` and the state decisions, five to seven LUT levels and
a carry chain, which out of context fit (runs/ooc-link-5.md) but not where
the link sits beside its pins among the line buffers.

## Fixes for the next run

The sequencer works out each line sync's outcome a cycle ahead and combines
it with the slot end in one LUT (commit a3b4a18); the bandpass, mixer and
low-pass write enables and `cfg_cdc`'s capture compare are registered; the
beamformer's weight write and line buffer clear get local copies. The
link's frame check and state decisions are next.
