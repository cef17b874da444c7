# Runs g7b and g7c, grade 7: baseline again, then the link control's valid copy and a wider gearbox

Run g7b placed and routed the release netlist at grade 7 (commit 39af56e,
whose RTL equals 329b1c9) on seeds 1 to 3, and gave the figures of run m8
(runs/pnr-g7-2.md) to the hundredth, 701 to 740 s each. Its reports, read
with `scripts/setup_paths.py`, put each link's FIFO valid flag five LUTs
and 7.56 ns of routing in front of the training enables (seed 1, -0.94 ns),
the placement ring's read behind the slot number adder (-0.66 ns), a
gearbox load enable driving 97 held bits across the die edge (seed 3,
-1.34 ns), rst_bridge 4.54 ns from the table FIFO's accept (-1.48 ns) and
rst_store reaching the readback FIFO (-0.65 to -1.01 ns).

Run g7c (commit e6c7d6c, 19,593 LUT4, 6,728 CCU2C, 55,238 FF, 146 DP16KD,
116 MULT18X18D) gave the link control a copy of the valid flag and the ring
a registered read address, and split each gearbox link share into four load
enables, each loaded from the slot timer's `phase_zero_next`.

![placement, seed 1](img/pnr-g7-3.png)

| Run, seed | clk_link (120) | clk_dp (80) | clk_sram (133.33) | clk_bridge (100) | clk_ctrl (50) |
| --- | --- | --- | --- | --- | --- |
| g7b 1 | 107.86 | 85.84 | 122.71 | 88.04 | 74.13 |
| g7b 2 | 107.58 | 107.00 | 120.24 | 109.40 | 79.59 |
| g7b 3 | 103.34 | 89.18 | 124.12 | 108.57 | 74.28 |
| g7c 1 | 83.23 | 57.70 | 127.11 | 93.98 | 91.40 |
| g7c 2 | 94.96 | 92.78 | 124.29 | 91.17 | 89.17 |
| g7c 3 | 93.91 | 90.74 | 134.57 | 108.24 | 75.72 |

The gearbox change made things worse. Sixteen load enables loaded straight
from the slot timer beside PLL A sat up to 9.05 ns of routing from it:

```
g7c s1  phase_zero_next (4,15) -> (105,38) load_data M   routing 9.05 ns, -3.68 ns
g7c s1  middle_seen -> dp_data CE (420 enables)            -4.83 ns at 80 MHz
```

The link control's worst inputs now start at the local `reading` and
valid copy registers, not at the FIFO, but still miss by 1.75 to 1.94 ns
through four to five LUTs to the state and training enables. The fix that
followed (run g7d) loads the payload a cycle later through two register
steps and gives each link share its own capture of the mark in `clk_dp`.
Hold, I/O and crossings were not run on these netlists.
