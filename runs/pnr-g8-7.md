# Run k, grade 8: chain enables kept per tap group, chains in the top band

Netlist of commit 3e386ce (each chain filter registers its input once and
keeps its history shift and clear per group of taps) with the first
`constraints/floorplan.py` (commit after it): each receive chain is held in a
column band of the top 30 rows, beside multiplier row 10. `PNR_EXPLORE=1
scripts/pnr.sh 8 1` and `8 2` side by side, 1,364 s and 1,454 s on a loaded
machine. Both pack a bitstream and `scripts/crossings.py` passes on both (35
groups, none unknown, none over its bound). Seed 3 was started with them and
stopped unfinished after 39 CPU minutes, when the next netlist was ready.

![placement, seed 1](img/pnr-g8-7.png)

| Clock | Target MHz | Run j s2 | Run j s3 | k s1 | k s2 |
| --- | --- | --- | --- | --- | --- |
| clk_dp | 120.00 | 92.50 | 81.83 | 99.93 | 97.37 |
| clk_sram | 133.33 | 137.97 | 128.35 | 152.77 | 132.38 |
| clk_bridge | 100.00 | 88.82 | 103.64 | 102.84 | 92.78 |
| clk_ctrl | 50.00 | 78.70 | 72.04 | 73.74 | 78.42 |
| converter words, worst | 120.02 | 150.49 | 140.13 | 167.22 | 165.62 |

The chains now sit in their bands (green, top) with the frame store between
chains 1 and 2, and the beamformer fills the rest. The chain paths of run j
are gone, and clk_dp gains 7 to 16 MHz. The new worst datapath path is the
one run i already showed on seed 3: the acquisition packer's busy logic runs
through the sequencer into `line_start_next` and then 2.5 ns across the die
to a link's rejoin copy, 19 steps.

```
k s1 clk_dp: 10.01 ns, routing 8.17 ns, 19 steps
  u_acq.take_word ... u_seq.finish ... line_start_next -> g_link[2].u_link.u_align.live
  routing 2.48 ns [50, 39] -> [100, 41] line_start_next
k s2 clk_sram: 7.55 ns, 15 steps  u_store.drop_want -> u_store.take_buffer
k s2 clk_bridge: 10.78 ns  u_store.u_rbk.u_ram (4.10 ns block RAM clock-to-out) -> u_bridge
```

Fixes for the next run: the sequencer registers the OR of the units' busy
flags on entry, so the line start no longer depends on the packer in the same
cycle; the frame store's readback and packet FIFOs get an output register and
the header word is chosen a cycle before its push; the frame store's buffer
selection (`drop_want` to `take_buffer`) is the next clk_sram path to look at.
