# Run g8j, grade 8: the netlist of commit b592d13

Exploration before the release: `scripts/synth.sh 8` and `scripts/pnr.sh 8
SEED` with `PNR_EXPLORE=1`, seeds 1 to 4, on commit b592d13, which differs
from release run 7's commit (runs/release-g8-7.md) only by the link
control's sweep step.

![placement, seed 1](img/pnr-g8-23.png)

| Seed | clk_dp (120) | clk_sram (133.33) | clk_bridge (100) | clk_ctrl (50) | lowest word clock (120.02) |
| --- | --- | --- | --- | --- | --- |
| 1 | 127.29 | 142.47 | 114.74 | 91.95 | 202.02 |
| 2 | 121.43 | 174.92 | 119.69 | 90.04 | 203.75 |
| 3 | 124.39 | 173.64 | 105.35 | 94.06 | 201.13 |
| 4 | 127.53 | 173.22 | 114.17 | 91.00 | 188.43 |

Every clock meets on all four seeds, for the first time on a grade 8
netlist. `scripts/setup_paths.py --margin 0.3` lists no input below
0.3 ns on seeds 1 and 4 and one each on seeds 2 (a log stage of chain 0,
0.098 ns) and 3 (link 2, 0.294 ns). The committed seed stays 1. The grade 8
release of the same netlist followed.
