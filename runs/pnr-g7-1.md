# Run m5, grade 7: first complete place and route

Netlist of commit 2f59de2 at FOLD 2 (19,632 LUT4, 6,712 CCU2C, 54,901 FF,
146 DP16KD, 116 MULT18X18D). `scripts/pnr.sh 7 SEED` with
`PNR_EXPLORE=1`, seeds 1 to 3 beside the eight grade 8 seeds of
runs/pnr-g8-17.md, 1,926 to 1,972 s each. With the FOLD 2 chain bands of
the floorplan chapter the static placer legalises, and every seed routes
and packs. Earlier attempts on the grade 8 bands stood in legalisation for
over 17 minutes and were stopped.

![placement, seed 1](img/pnr-g7-1.png)

| Seed | clk_link (120) | clk_dp (80) | clk_sram (133.33) | clk_bridge (100) | clk_ctrl (50) |
| --- | --- | --- | --- | --- | --- |
| 1 | 67.29 | 109.91 | 134.81 | 112.20 | 70.50 |
| 2 | 67.23 | 91.35 | 128.39 | 112.70 | 78.06 |
| 3 | 72.52 | 103.55 | 134.07 | 114.69 | 90.03 |

Utilisation on seed 1: 146 of 208 DP16KD (70%), 116 of 156 MULT18X18D
(74%), 153 I/O. The datapath at 80 MHz and the bridge meet on every seed,
clk_sram misses on seed 2, and clk_link misses by far on all three.
`scripts/setup_paths.py` on seed 3 lists 654 clk_link inputs below zero:

```
clk_link  g_gearbox.u_gearbox       479  -5.456  slot phase -> held_data load, 388 bits across the die
clk_link  g_link[0..3].u_link.u_align  150  -2.024  link control, as at grade 8 but on slower fabric
clk_link  g_link[0,2].u_link.u_safe     19  -2.040  link control -> status synchronizer input
clk_link  g_slot_copy[1..3]              3  -1.536  slot copy stages
```

The gearbox loads its 388 held bits when the slot timer's phase is zero,
and that one decode reaches registers at both edges of the die (13.4 ns
from the slot timer beside PLL A). It needs registered load enables, one
per link, loaded a cycle ahead, as the slot copies are. The link control
misses by up to 2.0 ns, which the grade 8 work on its state depth also
serves. The routed crossing, hold and I/O checks were not run on these
seeds.
