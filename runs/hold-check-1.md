# Hold check 1: nextpnr's min-delay check, routed hold and I/O registers of run j

Scripts of commit 9234c46 (`scripts/hold_report.py`, `scripts/io_placement.py`,
`tests/hold/`), nextpnr-ecp5 0.11.1, yosys 0.69, the installed Trellis
database. The routed input is run j (netlist of commit 79dff51, seeds 2 and 3,
`runs/pnr-g8-6.md`); its place and route was not repeated here.

```
tests/hold/run_checks.sh                        # 16 passed, 0 failed, 80 to 95 s
python3 scripts/hold_report.py build/pnr-g8j-s2     # and -s3
python3 scripts/io_placement.py build/pnr-g8j-s2    # and -s3
python3 tests/pins/budget.py
python3 tests/pins/budget.py --search-bridge
```

## Does nextpnr check hold on this device?

It does, and it prints `N Hold/min time violations` only when N is above
zero. We planted a violation in `tests/hold/hold_skew.sv`: a register on
`clk` feeds a register whose clock passes eight LUTs first, and that register
feeds one back on `clk`. nextpnr reported the return path, which is safe, and
missed the one into the late clock, which breaks hold:

```
Info: 1 Hold/min time violations (showing 10 worst paths):
ERROR: Hold/min time violation for path 'posedge clk_late' -> 'posedge clk$TRELLIS_IO_IN':
Info: clk-to-clk -1.44 -1.44 Net  (71,2) -> (72,2)
```

The clock-to-clock delay of a related pair is the sum of the LUT delays alone
(8 x 0.18 ns, without the routing between them), and it enters the slack with
the sign of a late launch clock where the capture clock is the late one.
Reading the timing engine's source confirmed the rest of what the three small
designs showed:

* Hold is checked only within one clock or between clocks that share one
  combinational driver. Two outputs of one PLL never do, so
  `tests/hold/hold_pll.sv` (CLKOP and CLKOS, CLKOS one VCO period later) gets
  no hold check and no clock-to-clock line.
* Primary and edge clock trees have zero delay. In the SDF of run j every
  `$gbuf$.../CLKO` arc and every edge clock buffer arc is `(0:0:0)`. The
  largest hold time in that SDF is 0.28 ns (LUT RAM write address) and the
  smallest clock-to-out 0.33 ns, so a path on one primary clock can never
  fail.
* Pins are asynchronous start and end points, so no I/O path is checked.
* The engine's routing delays have min equal to max. The SDF writer keeps the
  database's min:typ:max.

Run j has no hold line in either log, which therefore says little.

## What the check does instead

`hold_report.py` loads the routed JSON back into nextpnr with `--no-pack
--no-place --no-route --sdf` (80 s and 3 GB for the whole design) and times
every register input from the SDF's minimum delays, the database's I/O
register figures in place of nextpnr's flat 0.5 ns, the PLL phases read from
the routed PLL parameters, and assumed clock tree skew (0.2 ns on one clock,
0.4 ns between two PLL outputs). The 149 and 151 routing steps of the two
runs' own critical paths came out equal in the SDF, so the reload carries the
run's routes. It also fails on any nextpnr hold line. On the planted design
it finds the right path:

```
clk$TRELLIS_IO_IN  clk$TRELLIS_IO_IN  one clock  2  0.000  -3.838  launch_TRELLIS_FF_Q -> capture_TRELLIS_FF_Q/M (data 1.483, clock 4.890, hold 0.231)  VIOLATED
```

The I/O plan proof top gives a second case that nextpnr misses. Its one
flip-flop on PLL A's 80 MHz output stays on fabric clock routing, 5.39 ns late,
and the path into it from `clk_link` is short by 4.37 ns.

## Run j

Worst hold slack per clock pair, ns (offset is the launch edge less the
capture edge the data must not reach):

| Launch, capture | Kind | Inputs | Offset | Seed 2 | Seed 3 |
| --- | --- | --- | --- | --- | --- |
| clk_dp, clk_dp | one clock | 92,760 | 0 | 0.117 | 0.117 |
| clk_sram, clk_sram | one clock | 3,287 | 0 | 0.159 | 0.159 |
| clk_bridge, clk_bridge | one clock | 2,871 | 0 | 0.159 | 0.159 |
| clk_ctrl, clk_ctrl | one clock | 1,925 | 0 | 0.159 | 0.159 |
| clk_word[k], same | one clock | 166 each | 0 | 0.159 | 0.159 |
| clk_link_q, clk_link_q | one clock | 4 | 0 | 0.601 | 0.401 |
| clk_sram, falling clk_sram | one clock | 72 | 3.750 | 3.952 | 3.954 |
| clk_sram_cap, clk_sram | one PLL | 36 | 0.469 | 0.774 | 0.824 |
| falling clk_sram, clk_sram_cap | one PLL | 72 | 3.281 | 3.668 | 3.668 |
| clk_sram, clk_ctrl | into a crossing block | 195 | 0 | 0.002 | 0.009 |
| clk_ctrl, clk_sram | into a crossing block | 2 | 0 | 0.139 | 0.208 |
| clk_link_q, clk_dp | into a crossing block | 4 | 2.083 | 2.092 | 2.216 |
| enc_ref sampled, clk_dp | rising edge only | 1 | 4.167 | 6.413 | 7.772 |

Hold is met on both seeds. The thinnest row, 2 ps into the `cfg_cdc`
registers between `clk_sram` and `clk_ctrl`, rests on the assumed 0.4 ns
between two PLL B outputs and would only cost a synchronizer cycle.

Seed 3 fails on setup of `enc_ref`, which no other check times. nextpnr does
not put the net into its report, so `scripts/crossings.py` never sees it, and
the clock and reset plan's bound of 2.0 ns goes unchecked:

```
PLL output sampled as data: enc_ref reaches u_slot.u_ref.meta_TRELLIS_FF_Q/M in 3.027 to 3.311 ns, setup slack to its capture edge 0.606 ns
PLL output sampled as data: enc_ref reaches u_slot.u_ref.meta_TRELLIS_FF_Q/M in 4.386 to 4.781 ns, setup slack to its capture edge -0.864 ns  VIOLATED
```

On seed 3 the reference edge reaches the synchronizer after the link edge 4.17
ns later, so the slot grid sits one link cycle later than on seed 2. This is
design review finding 5 coming back through routing. Both seeds also put
PLL A on the lower-left PLL site (`X2/Y94/EHXPLL_LL`), where `enc_clk` arrives
over 3.85 to 4.34 ns of fabric, and PLL B on the upper-left site with the
dedicated 0.25 ns input. The plan has them the other way round, and
`rtl/top/clock_reset.sv`, unlike the proof top, does not fix the sites.

## I/O registers and budgets

All 132 registered pins (59 SRAM, 37 bridge, 36 converter lanes) have every
register in the I/O logic of their own pin, on the planned clock, on both
seeds. Each lane's edge clock comes from its own converter's DCO, and its
word clock from the divider of that edge clock.

The bridge budget does not hold. PLL C's CLKFB is wired to CLKOP, and
nextpnr routes it over general routing next to the PLL, so the loop
compensates 0.59 to 0.70 ns of local wire and none of the clock tree to the
bridge pins:

```
bridge feedback: CLKFB from u_clocks.u_pll_c/CLKOP, general routing, no clock tree, 0.586 to 0.696 ns
```

Even with the feedback through the tree, the loop lines the I/O cells up with
the clock at CLKI, which trails the `usb_clk` pin by the input buffer (0.92 to
0.97 ns) and the 0.25 ns route. The plan had assumed the pin itself.
`tests/pins/budget.py` now counts that input path, and its search puts the
bridge pins on a second PLL C output 1.25 ns (6 steps of 0.208 ns) ahead of the
fed-back one. `tests/hold/run_io.sh bridge` builds the proof top that way, with
the feedback through its own DCCA, and nextpnr routes it.

| Bridge margin, ns, grade 8 | Plan before | Plan, PLL C as built | Run j routed | Proof top, tree feedback, 1.25 ns ahead |
| --- | --- | --- | --- | --- |
| input setup, top | 0.91 | 2.08 | 3.02 | 0.58 |
| input hold, top | 0.86 | -0.36 | -4.65 | 0.74 |
| output setup, top | 4.29 | 3.07 | -1.37 | 4.02 |
| output hold, top | 2.74 | 3.91 | 4.99 | 2.56 |
| input setup, bottom | 0.51 | 1.68 | 2.62 | 0.18 |
| input hold, bottom | 0.46 | -0.76 | -5.05 | 0.34 |
| output setup, bottom | 3.89 | 2.67 | -1.77 | 3.62 |
| output hold, bottom | 2.34 | 3.51 | 4.59 | 2.16 |

The run j column takes the uncompensated tree as the plan's assumed 2.5 to 5.7
ns from a PCLK pin less the input buffer. The last column adds 0.2 ns for the
two PLL outputs on separate trees.

The converter lanes see nextpnr's fixed wires only: 0.150 ns from pin to
IDDRX2F, 0.350 ns from DCO pin to edge clock, no spread between lanes. The
lane margins stay at 1.08, 0.28 and 1.12 ns.

## What failed or went unchecked

* `hold_report.py` fails on run j seed 3 (`enc_ref` setup) and passes on seed
  2. `io_placement.py` fails on both seeds (bridge feedback and margins).
* Clock tree skew is assumed (0.2 and 0.4 ns), since nextpnr models no tree
  delay. So is PLL C's own phase error (0.5 ns).
* Paths between unrelated clocks (1,107 register inputs) are left to the
  crossing check, pin paths (15) to the interface budgets, and the
  asynchronous assertion of the domain resets is not timed.
* The SRAM margins are not recomputed from the routed run, and the bridge bus
  turnaround through the tristate registers is not budgeted.
* Seeds 1 and 4 of run j do not exist, and no grade 7 run was checked.
