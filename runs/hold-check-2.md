# Hold check 2: the committed seeds at 0.3 and 0.4 ns of tree skew

`scripts/hold_report.py` with its new `--skew-list` option, on two routed
runs that already existed; no place and route was repeated. Grade 8 is seed 1
of release run 6 (commit 6c0cbe4, `runs/release-g8-6.md`), grade 7 is seed 1
of run g7f (netlist of commit d3a63a4, floorplan of c51464d,
`runs/pnr-g7-6.md`). nextpnr-ecp5 0.11.1 and the installed Trellis database.

```
python3 scripts/hold_report.py <release-g8>/pnr-s1 --skew-list 0.3,0.4
python3 scripts/hold_report.py <g7f-s1> --skew-list 0.3,0.4
```

The verdict of both runs is unchanged at the assumed figures (0.2 ns within
one clock, 0.4 ns between two outputs of one PLL):

```
hold_report: ok, 101101 register inputs in 17 clock pairs      (grade 8)
hold_report: ok, 113680 register inputs in 20 clock pairs      (grade 7)
```

The option puts the larger skew in place of 0.2 ns within one clock and adds
the same 0.2 ns between PLL outputs as before, so 0.3 ns means 0.5 ns
between outputs. Inputs of a synchronizer or handshake register are counted
apart, as in the main table.

## Results

| Skew within one clock, between PLL outputs | Grade 8 inputs below zero | Grade 7 inputs below zero |
| --- | --- | --- |
| 0.2, 0.4 ns (assumed) | 0 (thinnest 0.063 ns, `clk_dp`) | 0 |
| 0.3, 0.5 ns | 8, all `clk_dp`, worst -0.037 ns | 16 `clk_dp`, worst -0.005 ns, and 7 `clk_link` to `clk_dp`, worst -0.056 ns |
| 0.4, 0.6 ns | 3,166 in 8 clock pairs, worst -0.137 ns | 1,039 in 10 clock pairs, worst -0.156 ns |

At 0.3 ns, grade 8, every input is a write address of one beamformer weight
bank:

```
-0.037  0.680  u_bf.g_beam[0].u_sum.g_group[8].bank_addr_TRELLIS_FF_Q_2 -> ...g_group[8].weights.0.2$DPRAM_COMB0..3/WAD2
-0.037  0.680  u_bf.g_beam[2].u_sum.g_group[3].bank_addr_TRELLIS_FF_Q_2 -> ...g_group[3].weights.0.2$DPRAM_COMB0..3/WAD2
```

At 0.3 ns, grade 7, 16 inputs are the same kind of path (beam 1 group 3,
beam 2 groups 4, 7 and 10, WAD2, -0.005 ns), and 7 are gearbox payload bits
(`held_data` to `dp_data`, -0.056 ns, data 0.862 ns). Six more go into
synchronizers at grade 7 and four at grade 8. Seeds 2, 3 and 4 of release
run 6 give 12, 4 and 12 inputs at 0.3 ns, all of them WAD2 of a weight bank.

At 0.4 ns the lists are dominated by registers with no logic between them:
the beamformer delay rings and hop registers, the bandpass and low-pass
histories, the table fan-out and the configuration copies. At grade 8, the launch
register of 3,031 of the 3,166 inputs sits in the same tile and of 115 in a
neighbouring tile, with 0.740
to 0.744 ns of data delay (clock to output and the shortest route) against
0.231 ns of hold. At grade 7, 988 of the 1,039 are within one tile.

| Clock pair, 0.4 ns | Grade 8 | Grade 7 |
| --- | --- | --- |
| `clk_dp` | 2,996 | 881 |
| `clk_link` | | 44 |
| `clk_link` to `clk_dp` (gearbox) | | 41 |
| `clk_sram` | 64 | 28 |
| `clk_ctrl` | 62 | 26 |
| `clk_bridge` | 33 | 11 |
| word clocks, four | 11 | 8 |

## What the paths need

The weight bank address register sits in the LUT RAM's own write slice (for
group 8 of beam 0, `X27/Y36/SLICEC.FF0` beside the RAM in `SLICEA` and
`SLICEB`), which gives the shortest connection in the device, 0.680 ns, and
the LUT RAM write address has the longest hold time, 0.267 ns. The bank bits
(WAD2, WAD3) change only between fill passes. Passes follow each other with
no gap, so the last group (group 11 at FOLD 3, 15 at FOLD 2) is written in
the cycle before its bank bits change, and only there is the path a real
one. Seed 2 has such an input (beam 3, group 11). The position bits change
between consecutive writes of one group in every pass. Placement can fix
both, by keeping the address copy out of the RAM's tile. In the design, a
group's address copy that loads only with its own write enable, and a fill
order that never writes one group in two consecutive cycles, would leave no
write edge at which the address changes.

The gearbox payload is held for 8.33 ns on either side of the `clk_dp` edge
that takes it, and the crossing check bounds its routed delay against that
window. `hold_report.py` times it at a zero offset like any other pair of
PLL outputs, which is pessimistic.

The shift-register pairs have no logic to lengthen, and no setting of
nextpnr-ecp5 adds hold delay. They fail only if two registers of one tile or
of neighbouring tiles see 0.4 ns of skew. The skew between such registers is
a small part of the tree skew across the die, but nothing here measures it.

## Where the skew figure comes from

The 0.2 ns figure is the assumed figure of the pin and bank plan. Nothing on
this machine confirms it. The routed SDF of grade 8 seed 1 gives 0.150 ns
from `u_pll_a/CLKOP` to the DCCA of `clk_dp`, 0 ns through the DCCA and 0 ns
from it to each of the 44,977 `clk_dp` clock pins, and every other global
clock looks the same. The Trellis timing database (`speed_7`, `speed_8`)
times general routing spans and the slice, block RAM and I/O cells, and has
no entry for the global clock network, the DCCA or the PLL.

## Not done

No run was repeated with the clock tree delays of a vendor model, which this
machine does not have. The release runs `--skew-list 0.3,0.4` on every seed
from now on, as an information row that does not count towards the verdict.
