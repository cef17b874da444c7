# link_rx timing, run 9: grade 7, registered control terms

Commit bb4c084 (the move flag OR, the lost clock, the centring load and
the centre taps registered, link chapter), `OOC_GRADE=7 scripts/ooc.sh
link SEED OUT` for seeds 1 to 4, side by side. The script synthesizes the
unit at FOLD 3 (README known issue 19).

| Seed | `clk_link` run 8 (82c5966) | `clk_link` run 9 (bb4c084) | Run 9 against 120 MHz |
| --- | --- | --- | --- |
| 1 | 142.43 MHz | 149.77 MHz | +24.8% |
| 2 | 139.94 MHz | **160.64 MHz** | +33.9% |
| 3 | 136.13 MHz | 156.74 MHz | +30.6% |
| 4 | 153.56 MHz | 150.94 MHz | +25.8% |

Out of context the change is seen: the lowest seed rises from 136.13 to
149.77 MHz, and seed 2 meets the 160 MHz unit aim, the first seed of any
grade 7 link run to do so. Seeds 1, 3 and 4 stay below the aim. The word
clock meets at 183.49 MHz or more and `clk_link_q` at 358.68 MHz or more.
No placement picture: the unit is placed alone in a test wrapper. The
critical paths of the three seeds below the aim were not traced.
