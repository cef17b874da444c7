# Run l2, grade 8: two-stage slot phase copies

Netlist of commit 39dac75 (run l1's RTL with each unit's
slot phase copy loaded through a stage of its own from the slot timer's
phase of the cycle before). `scripts/pnr.sh 8 SEED` with `PNR_EXPLORE=1`,
seeds 1 to 4 side by side.

![placement, seed 1](img/pnr-g8-14.png)

| Clock | Target MHz | l1 s1 | s2 | s3 | s4 | l2 s1 | s2 | s3 | s4 |
| --- | --- | --- | --- | --- | --- | --- | --- | --- | --- |
| clk_dp | 120.00 | 119.05 | 108.87 | 104.14 | 117.34 | 117.26 | 109.10 | 120.00 | 114.35 |
| clk_sram | 133.33 | 149.19 | 149.30 | 164.10 | 152.23 | 151.61 | 159.92 | 167.20 | 145.65 |
| clk_bridge | 100.00 | 101.74 | 107.16 | 120.88 | 113.87 | 113.73 | 102.46 | 95.84 | 107.46 |
| inputs missing clk_dp | | 1 | 4 | 126 | 2 | 3 | 34 | 0 | 6 |

Seed 3 meets clk_dp with no input below zero slack (nextpnr prints 120.00
MHz as a failure by rounding) but misses clk_bridge by 0.47 ns, from the
table FIFO's synchronized read pointer through its Gray decode and level
compare into the bridge's input register enable. The other misses:

```
l2 s1  g_slot_copy[0]            -0.195  phase_early -> the link 0 copy stage, through the LUT
                                         that derives first; the stage sat beside the link
l2 s2  g_link[0].u_link.u_align  -0.833  eight LUTs from the state into a register enable
       u_bf.g_link[2].u_linebuf  -0.785  live gate -> LSR of sample_q
l2 s4  g_link[3].u_link.u_align  -0.412  as on s2
       g_chain[1]...u_lowpass    -0.244  take_q -> product_q
```

The link control's state enable took eight LUT levels in the whole design,
against seven for `link_rx` alone. The whole-design synthesis recovers
area up to the design's deepest path, ten levels in clk_ctrl and
clk_bridge logic, so clk_dp paths were allowed as deep. The next netlist
gives abc9 a delay target (scripts/synth.sh), makes the slot copies three
plain register stages, and takes the datapath fixes of the chain and
beamformer (operand registers inside the chain multipliers, per-group bank
addresses, beamformer reset copies). The routed crossing and hold checks
were not run on these seeds.
