# Crossing check on the grade 7 runs

Until now the crossing check knew the grade 8 build only. On a routed grade 7
report it found no mechanism for the gearbox from clk_link to the 80 MHz
clk_dp and stopped with 389 unknown crossings on every seed: the 388 held
payload bits and the mid-slot mark (`middle`). It also bounded every path
into clk_dp with the grade 8 period of 8.33 ns.

The check now reads the grade from the report, takes clk_dp at 12.5 ns at
grade 7, and bounds the gearbox by its own windows less 0.6 ns of clock to
out and setup: the mark within 3.57 ns, the payload within 7.73 ns. The
`reset_sync` from `rst_link` into clk_dp is a reset, unbounded. We ran it on
run m5 (commit 2f59de2, the gearbox before its registered load enables) and
run m8 (commit 329b1c9, the gearbox as it is now), three grade 7 seeds each,
and on grade 8 run m6 seed 4.

| Run, seed | Groups | Unknown | Failed | Mark (3.57) | Payload (7.73) | Gearbox reset | Least margin of any group |
| --- | --- | --- | --- | --- | --- | --- | --- |
| m5, 1 | 45 | 0 | 0 | 1.09 | 3.03 | 3.18 | 1.91, clk_sram to clk_sram_cap |
| m5, 2 | 45 | 0 | 0 | 1.08 | 3.01 | 2.69 | 1.96, clk_sram to clk_sram_cap |
| m5, 3 | 45 | 0 | 0 | 1.06 | 2.50 | 1.97 | 1.92, clk_sram to clk_sram_cap |
| m8, 1 | 45 | 0 | 0 | 2.11 | 2.86 | 7.00 | 1.46, gearbox mark |
| m8, 2 | 45 | 0 | 0 | 2.10 | 2.56 | 1.77 | 1.47, gearbox mark |
| m8, 3 | 45 | 0 | 0 | 1.55 | 3.05 | 2.87 | 1.96, clk_sram to clk_sram_cap |
| m6, 4 (grade 8) | 38 | 0 | 0 | | | | 2.25, clk_sram to clk_sram_cap |

Delays are in ns. The grade 8 output is the same line for line as before the
change. On m8 the mark travels about 1 ns further than on m5, and it is now
the thinnest crossing of the grade 7 build on two seeds.

A copy of m5 seed 1 with one payload bit raised to 7.80 ns fails:

```
gearbox payload, taken at the slot boundary  clk_link      clk_dp           7.80   7.73 MISSED g_gearbox.u_gearbox.held_data_TRELLIS_FF_Q_229 -> g_gearbox.u_gearbox.dp_data_TRELLIS_FF_Q_100
45 crossing groups bounded, 0 unknown, 1 failed
```

Not covered: the windows leave out the clock tree skew between the two PLL A
outputs, as the PLL B phase bounds do, and they hold only while clk_link
meets 120 MHz, which none of the m8 seeds does (103.3 to 107.9 MHz). Hold and
I/O placement were not run here.
