# Run b, grade 8: legalisation with regions, and a floorplan of blocks only

Netlist of commit 8298c9d (synthesis in 2.8 min: 19,593 LUT4, 5,640 CCU2C,
45,635 FF, 476 DPR16X4, 114 DP16KD, 84 MULT18X18D), the first with the
beamformer's registered multipliers and LUT RAM tag lines, the frame store's
FIFO output registers and turnaround cycle, the registered busy flag of the
sequencer and the fixed PLL sites. `scripts/pnr.sh 8 SEED` with several
versions of `constraints/floorplan.py`, up to seven seeds side by side on a
machine with 15 cores.

## Legalisation that never ended

Every run that held the beamformer's logic or the chains' logic in a region
stopped in nextpnr's static placer at `Strict legalising 50177 cells...`.

| Floorplan | Seeds | Outcome |
| --- | --- | --- |
| chain logic in four bands, beamformer logic below them (commit fa8e307) | 1 to 4 | no end after 13 to 25 min, stopped |
| no regions (`FLOORPLAN=none`) | 1 | placed, router diverging (overuse 2,114 at iteration 24, 9,039 at 50), stopped |
| as the first, `--placer heap` | 1 | `Unable to find legal placement for cell '$nextpnr_CCU2C_1086$CCU2_COMB0'` |
| as the first, packer carry cells in their chain's region | 1 to 4 | no end after 25 min, stopped |
| chain logic in bands, beamformer multipliers and block RAM only | 1 | 566 s in all, clk_dp 98.79 MHz |
| same | 2, 3, 4 | no end after 27, 15 and 15 min, stopped |
| multipliers and block RAM only, chains and beamformer | 1, 2 | 493 s and 587 s in all |

Two causes. First, nextpnr's packer adds carry cells of its own
(`$nextpnr_CCU2C_*`) at the ends of split carry chains. They join the
chain's cluster but match no unit prefix, so 1,692 of them stayed outside
the regions that held the rest of their clusters. A cluster with one member
outside its region fails every candidate site, and the legaliser searches
again forever. `constraints/floorplan.py` now gives them the region of their
carry peers and fails on any carry link that leaves its region.

Second, with that fixed, legalisation of logic held in regions still took
from 6 to over 27 minutes. The static placer's solver ignores regions, and
the strict legaliser searches random sites around the solver's position with
a radius that grows by one every 10 (r + 1) tries. A cell whose region lies
60 columns away needs tens of thousands of tries, and there are thousands of
them. Held to their multipliers and block RAM only, the chains' and the
beamformer's logic still gathers around them, and legalisation takes a few
seconds.

![placement, b-blocks-s1](img/pnr-g8-8.png)

## Timing

| Clock | Target MHz | k s1 | b-hard s1 | b-blocks s1 | b-blocks s2 |
| --- | --- | --- | --- | --- | --- |
| clk_dp | 120.00 | 99.93 | 98.79 | 110.07 | 92.52 |
| clk_sram | 133.33 | 152.77 | 157.11 | 143.68 | 140.65 |
| clk_bridge | 100.00 | 102.84 | 97.70 | 111.58 | 108.17 |
| clk_ctrl | 50.00 | 73.74 | 88.81 | 82.74 | 72.00 |
| converter words, worst | 120.02 | 165.62 | 164.34 | 165.89 | 158.38 |

The routed crossing check passes on both b-blocks seeds (38 groups, none
unknown). nextpnr names one path a clock, so we wrote
`scripts/setup_paths.py`, which reads the run's SDF and lists every register
input that misses setup, by unit. Its worst arrival on b-hard-s1 is that of
nextpnr's report (10.12 ns). On that run 84 inputs miss:

```
clk_dp       g_chain[0].u_chain.u_envelope                         21  -1.789
clk_dp       g_chain[3].u_chain.u_envelope                          3  -1.137
clk_dp       g_chain[2].u_chain.u_envelope                          9  -1.104
clk_bridge   u_bridge                                               2  -0.774
clk_dp       g_link[0].u_link.u_align                               5  -0.622
clk_dp       g_link[2].u_link.u_align                              12  -0.517
```

and on b-blocks-s2 171, led by chain 2's envelope (-2.48 ns), the
sequencer's `slot_end` into the links' alignment rings (-1.47 ns) and a
link's line start into the line buffer's hold clear (-1.22 ns). b-blocks-s1
adds the chain's coefficient write enables (-0.77 ns) and the beamformer's
weight write address into its LUT RAMs (-0.75 ns).

## Fixes for the next run

The envelope's ring registers its finish and live flags and shifts the
ring's data by a registered amount; the link's clock-lost decisions are
registered a cycle earlier; the bridge's range checks take two stages; the
sequencer's slot end, the line buffer clears, the weight write address and
the coefficient write enables get local registered copies; `cfg_cdc`'s
capture compare is registered.

## Hold and I/O placement, b-blocks-s1

`scripts/hold_report.py` finds every hold slack positive (0.159 ns at
least within one clock, 0.004 ns into the `cfg_cdc` crossings of the
registers) but fails the run on the encode phase reference: PLL A's CLKOS
reaches the `enc_ref` synchronizer in 3.79 to 4.23 ns, and its setup to the
clk_link edge 4.17 ns later misses by 0.31 ns.

```
PLL output sampled as data: enc_ref reaches u_slot.u_ref.meta_TRELLIS_FF_Q/M in 3.789 to 4.229 ns, setup slack to its capture edge -0.312 ns  VIOLATED
```

The synchronizer sat mid-die. The floorplan now puts it beside PLL A.
`scripts/io_placement.py` passes: every bridge, SRAM and converter pin
register is in its I/O cell, and the bridge's thinnest margin is the bottom
edge's input setup, 0.18 ns.

## Not checked

Hold and I/O placement were run on b-blocks-s1 only. Seeds 3 and 4 of the
adopted floorplan were not run on this netlist.
