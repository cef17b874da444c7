# Spread g8-2: grade 8, seeds 1 to 12 of main's netlist

`scripts/spread.sh 8` on a clone of commit febbdaa. Netlist sha256
1bc63fc5c4677a0e. Later commits change the floorplan's rule for LUT pairs,
which holds no LUT at FOLD 3, a comment of the same line count, records
and documents, so this is the grade 8 netlist of main. A grade 7 fix tried
after it (a second copy of `phase_zero_next`, tied off at FOLD 3, commit
4e8551b) changed the grade 8 netlist too, 79,504 cells against 79,592,
because abc9 maps the whole design anew; it was reverted
(runs/pnr-spread-g7-3.md). Twelve seeds side by side with `PNR_EXPLORE=1` beside a grade
7 spread, about 30 minutes a seed.

![placement, spread g8-2 seed 9, the committed seed](img/pnr-spread-g8-2.png)

| Seed | clk_dp (120) | clk_sram (133.33) | clk_bridge (100) | clk_ctrl (50) | clk_link_q (120) | word clocks (120.02) |
| --- | --- | --- | --- | --- | --- | --- |
| 1 | 135.23 | 165.29 | 121.40 | 97.55 | 322.79 | 206.27 |
| 2 | 131.67 | 166.94 | 111.15 | 101.47 | 349.65 | 203.75 |
| 3 | 132.14 | 155.21 | 119.62 | 95.75 | 306.75 | 213.04 |
| 4 | 131.15 | 157.63 | 117.63 | 97.05 | 306.75 | 222.67 |
| 5 | 132.82 | 161.55 | 125.80 | 95.36 | 323.42 | 205.21 |
| 6 | 134.63 | 147.38 | 123.84 | 97.32 | 288.35 | 205.42 |
| 7 | 130.46 | 170.62 | 121.58 | 89.98 | 310.75 | 204.08 |
| 8 | 131.20 | 158.45 | 115.51 | 95.78 | 302.30 | 193.46 |
| 9 | 139.74 | 163.69 | 116.52 | 96.87 | 272.18 | 212.77 |
| 10 | 134.19 | 160.67 | 118.86 | 88.61 | 323.42 | 198.65 |
| 11 | 130.24 | 166.72 | 123.12 | 87.24 | 394.32 | 207.64 |
| 12 | 121.20 | 153.73 | 120.15 | 89.97 | 315.26 | 219.64 |

| Clock | Target | Lowest | Median | Seeds meeting |
| --- | --- | --- | --- | --- |
| clk_dp | 120.00 | 121.20 | 131.90 | 12 of 12 |
| clk_sram | 133.33 | 147.38 | 161.11 | 12 of 12 |
| clk_bridge | 100.00 | 111.15 | 119.88 | 12 of 12 |
| clk_ctrl | 50.00 | 87.24 | 95.76 | 12 of 12 |
| clk_link_q | 120.00 | 272.18 | 313.01 | 12 of 12 |
| word clocks | 120.02 | 193.46 | 205.85 | 12 of 12 |

Every seed meets every clock. Seed 9 has the largest smallest margin,
16.4% on clk_dp, and is the committed seed in `scripts/release.sh`, with
seeds 1, 2 and 3 fixed beside it. The lowest clk_dp, seed
12, has six sequencer inputs within 0.3 ns, the slot end into the line
decision (0.08 ns):

    0.082 ns  u_seq.slot_end_LUT4_Z_D_TRELLIS_FF_Q -> u_seq.gated_ahead_LUT4_D_C_TRELLIS_FF_Q/DI

Crossings, hold and I/O were not checked.
