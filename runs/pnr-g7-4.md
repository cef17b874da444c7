# Run g7d, grade 7: gearbox payload loaded in phase 1 through two register steps

Netlist of commit 3786b5c (19,627 LUT4, 6,744 CCU2C, 55,246 FF, 146 DP16KD,
116 MULT18X18D): run g7c's netlist (runs/pnr-g7-3.md) with the gearbox's
payload and slot count loaded in phase 1, through one register per link
from the slot timer's `phase_zero_next` and then one per quarter share, and
one capture of the mid-slot mark per link share in `clk_dp`. The middle
mark keeps its single load enable in phase 0. `scripts/pnr.sh 7 SEED` with
`PNR_EXPLORE=1`, seeds 1 to 3, 683 to 714 s each.

![placement, seed 2](img/pnr-g7-4.png)

| Seed | clk_link (120) | clk_dp (80) | clk_sram (133.33) | clk_bridge (100) | clk_ctrl (50) | inputs below 0 ns |
| --- | --- | --- | --- | --- | --- | --- |
| 1 | 107.61 | 102.08 | 147.25 | 91.85 | 84.64 | 20 |
| 2 | 111.58 | 106.61 | 145.18 | 107.68 | 79.67 | 23 |
| 3 | 100.46 | 85.63 | 137.01 | 94.63 | 82.54 | 37 |

The gearbox leaves the lists on every seed, clk_dp meets with 7 to 33%
to spare, and clk_sram meets on all three seeds for the first time
(run m8: 120.24 to 124.12 MHz), although no frame store or SRAM logic
changed; its reset and readback paths depend on where the placer puts the
link and gearbox logic. What remains is the link control and the bridge:

```
g7d s1  clk_bridge  txe_n_q (TXE_N pad register) -> far data group's copy   -0.887
g7d s1  clk_link    link 2 control                                            -0.960
g7d s2  clk_link    link 2 control (11 inputs), link 0 (10)                   -0.629
g7d s3  clk_link    link 1 control (22 inputs)                                -1.621
g7d s3  clk_bridge  rst_bridge -> table FIFO full flag                        -0.666
```

`scripts/setup_paths.py --trace` (added for this run) shows the worst link
path of seed 3 from the control's valid copy through five LUTs, with
routing hops of 1.2, 1.3, 2.2, 0.9 and 1.7 ns inside the link's own area:

```
  0.460  u_align.fifo_valid_next  Q      (valid copy)
  1.900  ... 5 LUT4 ...
  9.954  state register CE               slack -1.621 ns
```

The control's decisions take four to seven LUT levels between registers at
grade 7, where a hop inside the link's area costs 0.9 to 2.2 ns. Closing
`clk_link` needs those decisions split over two cycles, which moves the
control's event times and the model with them. Hold, I/O and crossings were
not run on this netlist.
