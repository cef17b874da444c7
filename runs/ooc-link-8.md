# link_rx timing, run 8: grade 7, sweep clear from a register

Commit 82c5966 (link control of commit 876ab30, the sweep registers cleared
from a register a cycle after S_RUN holds a pending training),
`OOC_GRADE=7 scripts/ooc.sh link SEED OUT` for seeds 1 to 4, side by side.
The script synthesizes the unit at FOLD 3 (README known issue 19).

| Seed | `clk_link` | Against 120 MHz |
| --- | --- | --- |
| 1 | 142.43 MHz | +18.7% |
| 2 | 139.94 MHz | +16.6% |
| 3 | 136.13 MHz | +13.4% |
| 4 | 153.56 MHz | +28.0% |

The unit aim is 160 MHz, a third above 120 MHz; every seed stays below it.
The same script on the two-cycle control before the sweep clear (run g7g)
gave 142.6 to 155.0 MHz (runs/pnr-g7-7.md), so the change is not seen out
of context. The worst path of seed 3 runs from the centre step's end
through the slip and train-start terms into the lost-clock LUTs, six LUT
levels with 0.6 to 1.2 ns a hop, and `clk_link_q` meets at 357 MHz or more.
No placement picture: the unit is placed alone in a test wrapper.
