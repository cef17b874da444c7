# link_rx timing, run 6: the control kept binary and counted per state

Commit 27e7100 against commit 92fe230 (runs/ooc-link-5.md), `scripts/ooc.sh
link SEED OUT` for seeds 1 to 12. The RTL change is described in the link
chapter (Timing and resources) and its cause in runs/pnr-g8-13.md: in the
whole design yosys recoded the control's state one-hot, which made every
state compare an OR over fourteen bits.

The out-of-context wrapper brings `state_code` to its pins, so yosys never
extracted the state there, and this run cannot show the main gain. It shows
that the other steps (counters per state, registered compares) cost
nothing out of context.

| Seed | 92fe230 `clk_link` | 27e7100 `clk_link` |
| --- | --- | --- |
| 1 | 151.84 MHz | 167.48 MHz |
| 2 | 165.13 MHz | 165.45 MHz |
| 3 | 160.85 MHz | 166.53 MHz |
| 4 | 160.28 MHz | 155.13 MHz |
| 5 | 168.63 MHz | 165.43 MHz |
| 6 | 162.02 MHz | 158.78 MHz |
| 7 | 152.14 MHz | 161.86 MHz |
| 8 | 156.79 MHz | 153.00 MHz |
| 9 | 160.98 MHz | 164.04 MHz |
| 10 | 169.43 MHz | 167.93 MHz |
| 11 | 155.26 MHz | 148.54 MHz |
| 12 | 159.13 MHz | 153.56 MHz |
| Mean | 160.2 MHz | 160.6 MHz |
| At or above 160 MHz | 7 of 12 | 7 of 12 |

| Resource | 92fe230 | 27e7100 |
| --- | --- | --- |
| LUT4 | 1,341 | 1,320 |
| CCU2C | 211 | 218 |
| TRELLIS_FF | 1,307 | 1,364 |

The unit still misses its aim of 160 MHz on five of twelve seeds, lowest
148.54 MHz on seed 11. The 12 placements were run four at a time beside a
whole-design place and route.
