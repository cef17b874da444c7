# Run bridge-capture-1: registered receive ready and the bridge capture phase

Netlist of commit 4664aac at each grade (`scripts/synth.sh`), placed and
routed with `PNR_EXPLORE=1 scripts/pnr.sh GRADE SEED` and the release
floorplan, four seeds side by side, 12 to 18 minutes a seed: grade 7 and 8
seeds 1 and 2, then grade 7 seeds 4, 5, 7 and 12, the seed numbers that
missed clk_bridge before.

## Receive handshake

On the exploration netlist of runs g7s (runs/pnr-g7-13.md) clk_bridge missed
on 6 of 18 grade 7 seeds, by up to 1.14 ns. `setup_paths.py --trace` on the
missing seeds put most of the failing inputs on one family of paths. The
receive FIFO's pointers and count sit beside the top pads, and their enable
`rx_pop` came from the parser's `rx_ready = !in_valid || pop`, so the
parser's take (state, reply queue space, load status, the table loader's
ready and through it the loader's reset) crossed to the pads and then ran
the count's carry chain:

```
   -1.138 ns  u_bridge.rx_valid_TRELLIS_FF_DI -> u_bridge.rx_valid_PFUMX_Z_BLUT_LUT4_Z_A_TRELLIS_FF_Q/DI
             rtl/host/bridge.sv:185 -> rtl/host/bridge_phy.sv:308            (seed 12)
        5.350  ('u_bridge.rx_ready_LUT4_Z_D_LUT4_Z', 'F')
        7.672  ('u_bridge.u_phy.rx_pop_LUT4_Z', 'D')            1.39 ns route to the pads
       11.138  ('u_bridge.rx_valid_PFUMX_Z_BLUT_LUT4_Z_A_TRELLIS_FF_Q', 'DI')
   -0.551 ns  rst_bridge_tables_TRELLIS_FF_Q -> ... bridge_phy.sv:308          (seed 5)
   -0.428 ns  u_bridge.rb_range_LUT4_A_1_Z_TRELLIS_FF_DI -> ... bridge_phy.sv:308  (seed 7)
   -0.238 ns  u_tables.u_fifo.u_rd_gray.rst_LUT4_Z_C_TRELLIS_FF_Q -> ... bridge_phy.sv:308  (seed 15)
```

The reset rows of that summary are the same path, entered from the table
loader's reset copy and its FIFO's reset terms, not the bridge reset's own
fanout, so the pad side got no reset copy. The fix is a one-word skid in
front of the parser's input register (host chapter, Parser). The FIFO pops
on `rx_ready = !skid_valid`, a register, and the input register loads the
same words in the same cycles as before. The bridge unit tests and every
top-level case pass (69 tests: the `board` group, `crossing_checks`, every
`host_*` and every `top_*` case).

The two other rows of the summary were the bottom-left group's first stage
(`g_group[2].release_q` to the tristate registers of data 31:29, -0.48 ns
on seed 4, and `offer_seen` to the word registers, -0.16 ns on seed 8).
They were not changed, and `offer_seen` to `g_pad[30].word_bit` is the
worst clk_bridge path of grade 7 seed 2 here (9.25 ns, 8.15 ns of it
routing).

## Capture phase

The routed input windows of both pad edges had their centres 0.08 ns (grade
8) and 0.10 ns (grade 7) after the capture edge, because the top-to-bottom
skew widens both sides of the bottom window equally. A PLL output of its own
for the bottom edge would want the same phase, so the whole domain moved.
The phase grid is an eighth of the VCO period, and at 100 MHz the VCO can
run at 400 to 800 MHz. At 800 MHz (step 1.25 / 8 = 0.156 ns) clk_bridge at
7 steps ahead of CLKOP, 1.094 ns, lands 0.077 and 0.060 ns past the centres,
against 0.080 and 0.097 ns before them at 1.25 ns (`budget.py
--search-bridge`). No new clock, so no new crossing or hold pair. The
bottom window itself, 0.53 ns at grade 8 and 0.34 ns at grade 7, is set by
assumed figures (pin and bank plan) and cannot give 0.3 ns on both sides.

## Results

| Grade, seed | clk_bridge (100) | before, same seed | clk_bridge inputs within 0.4 ns (worst) | other clocks missed |
| --- | --- | --- | --- | --- |
| 7, 1 | 106.93 | 103.99 | 0 | clk_link 111.02 |
| 7, 2 | 108.12 | 103.92 | 0 | none |
| 7, 4 | 105.84 | 95.44 | 1 (0.31 ns) | clk_link 115.02 |
| 7, 5 | 106.48 | 95.92 | 0 | clk_link 119.29, clk_sram 128.49 |
| 7, 7 | 103.28 | 97.07 | 1 (-0.25 ns) | none |
| 7, 12 | 112.70 | 90.29 | 0 | none |
| 8, 1 | 126.95 | 132.87 | 0 | none |
| 8, 2 | 128.09 | 131.10 | 0 | none |

The inputs column counts the rows of `setup_paths.py --clock clk_bridge
--margin 0.4`, with the worst slack in parentheses. Grade 7 seed 4 has one
input at 0.31 ns and seed 7 one at -0.25 ns, a miss that nextpnr's own
report does not show (its clk_bridge path there is 9.68 ns, 103.28 MHz).
Both are the same path, which the skid did not change: the receive FIFO's read pointer by the
top pads, the LUT RAM read, the header check of `bridge.sv` (a carry chain
for the table length) and the input register's `header_ok`:

```
   -0.249 ns  u_bridge.u_phy.rx_rd_ptr_TRELLIS_FF_Q_1 -> u_bridge.header_ok_TRELLIS_FF_Q/DI (arrival 10.249)
             rtl/host/bridge_phy.sv:308 -> rtl/host/bridge.sv:222
        6.010  ('$nextpnr_CCU2C_531$CCU2_COMB0', 'F')
        8.704  ('u_bridge.skid_header_ok_LUT4_B_D_LUT4_Z', 'D')
       10.249  ('u_bridge.header_ok_TRELLIS_FF_Q', 'DI')
```

It was not fixed here. Checking the header as the word enters the FIFO, and
keeping the result as a 33rd bit of the FIFO word, would leave one bit and
a multiplexer on the read side. nextpnr's worst clk_bridge path of seeds 4
and 5 at grade 7 is the bottom-left group's `offer_seen` to its word
registers (9.45 and 9.39 ns, over 8.2 ns of it routing), and that of seed
12 a parser register into the reply queue's push (8.87 ns).

"Before" is the netlist of runs g7s and g8s (runs/pnr-g7-13.md). A netlist
change moves every seed, so the columns compare distributions, not
placements. The clk_link and clk_sram misses lie in units this change does
not touch (the known thin link margin and the seed spread).

Every bridge pin's routed margins (`scripts/io_placement.py`, which now
prints each pin) were the same on every seed of a grade, and equal the pin
plan's table, in ns:

| Pins | Grade | input setup | input hold | output setup | output hold |
| --- | --- | --- | --- | --- | --- |
| data 10:0 | 8 | 0.74 (0.58) | 0.59 (0.74) | 3.86 (4.02) | 2.71 (2.56) |
| `usb_txe_n`, `usb_rxf_n` | 8 | 0.74 | 0.59 | - | - |
| `usb_wr_n`, `usb_rd_n`, `usb_oe_n` | 8 | - | - | 3.86 | 2.71 |
| data 31:11 | 8 | 0.34 (0.18) | 0.19 (0.34) | 3.46 (3.62) | 2.31 (2.16) |
| data 10:0 | 7 | 0.63 (0.47) | 0.51 (0.67) | 3.45 (3.60) | 2.92 (2.77) |
| `usb_txe_n`, `usb_rxf_n` | 7 | 0.63 | 0.51 | - | - |
| `usb_wr_n`, `usb_rd_n`, `usb_oe_n` | 7 | - | - | 3.45 | 2.92 |
| data 31:11 | 7 | 0.23 (0.07) | 0.11 (0.27) | 3.05 (3.20) | 2.52 (2.37) |

Figures in parentheses are those of the earlier phase (1.25 ns at a 600 MHz
VCO), which `budget.py --bridge-phase -1.25` reproduces to the hundredth.
The thinnest bridge margin rises from 0.07 to 0.11 ns at grade 7 and from
0.18 to 0.19 ns at grade 8.

```
bridge clock: usb_clk$tr_io into u_clocks.u_pll_c/CLKI 0.250 to 0.250 ns, input buffer 0.956 to 1.055 ns, I/O cells on CLKOS, -1.094 ns from the fed-back CLKOP
input setup, bottom                     0.23  usb_data[11]
input hold, bottom                      0.11  usb_data[11]
io_placement: ok
45 crossing groups bounded, 0 unknown, 0 failed        (grade 7; 38 at grade 8, all eight seeds)
```

## Checks seen failing

`io_placement.py` on the proof build of the old phase failed with
`clock phase against the plan's -0.16 u_pll_c/CLKOS NOT MET`, and
`budget.py --bridge-phase -1.2` fails as off the PLL C grid
(`bad_budget_bridge_grid` in `tests/pins/run_checks.sh`).

## Not checked

Hold (`hold_report.py`) and the release's other rows were not run on these
seeds, and no release was made. Six seeds at grade 7 and two at grade 8
were routed, so the closure rate over many seeds is not known. clk_link
missed on three of the six grade 7 seeds and clk_sram on one, in units this
change does not touch; the release seeds must be chosen again for this
netlist. The skid was seen filling (59 times in `host_reply_order`, with a
temporary display in a copy of the RTL), but no test counts it. The PLL at an 800 MHz VCO, the top
of its range, is modelled by the simulation model and nextpnr only. The
clock tree figures of the budget remain assumed.
