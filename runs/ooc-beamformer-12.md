# Beamformer out-of-context run 12: no held copy of the odd difference

Commit 702ecba, FOLD = 3, grade 8, seeds 1 to 4 with the command of run 10
(seeds 1 to 3 side by side, seed 4 after them). All four meet 160 MHz.

```
seed 1: Info: Max frequency for clock 'clk_dp': 181.55 MHz (PASS at 160.00 MHz)
seed 2: Info: Max frequency for clock 'clk_dp': 167.79 MHz (PASS at 160.00 MHz)
seed 3: Info: Max frequency for clock 'clk_dp': 175.99 MHz (PASS at 160.00 MHz)
seed 4: Info: Max frequency for clock 'clk_dp': 181.72 MHz (PASS at 160.00 MHz)
```

## Change

Each knot table formed the even and then the odd channel's difference and
held both (`diff_even`, `diff_odd`) until all 128 step registers of the beam
loaded them in one cycle, one cycle after the odd difference was ready. We
now start the fetch one cycle later (`fetch_phase` + 1, still in the same
generator slot at F = 2, 3 and 4), so the odd difference is formed in the
load cycle and goes from the subtractor straight into its step register. The
step registers load in the same cycle as before. This removes 16 registers
of 19 bits per beam. The path it adds (knot register, 19-bit subtractor,
route to the group) does not show among the worst paths.

| Item | 9d07c09 (run 11) | 702ecba |
| --- | --- | --- |
| TRELLIS_FF | 23,911 | 22,687 |
| TRELLIS_COMB (placed) | 13,223 | 13,236 |
| DPR16X4 / DP16KD / MULT18X18D | 211 / 100 / 48 | 211 / 100 / 48 |
| Fmax seed 1 | 172.68 MHz | 181.55 MHz |
| Fmax seed 2 | 171.53 MHz | 167.79 MHz |
| Fmax seed 3 | 181.13 MHz | 175.99 MHz |
| Fmax seed 4 | 172.03 MHz | 181.72 MHz |
| Run time seed 1 / 2 / 3 / 4 | 989 / 834 / 815 / 824 s | 801 / 845 / 1,549 / 733 s |

Over runs 10 to 12 the unit went from 29,831 to 22,687 flip-flops (24%
fewer) and from 156.99 to 167.79 MHz at its worst seed.

## Worst paths

| Seed | Path | Routing | Total |
| --- | --- | --- | --- |
| 1 | apodization table of beam 2 (DP16KD, 4.26 ns) to the weight bank data register | 1.25 ns, 10 rows | 5.51 ns |
| 2 | line buffer ring, link 3 lane 7, port B (4.26 ns) to its first register | 1.70 ns, 13 columns | 5.96 ns |
| 3 | line buffer ring, link 2 lane 3, port B (4.26 ns) to its first register | 1.42 ns, 12 columns | 5.68 ns |
| 4 | DSP output register of beam 3 group 11 to the first adder of the tree | 3.45 ns, 42 columns | 5.50 ns |

```
clk-to-q  4.26 ns [62, 46] -> [62, 46] g_link[3].u_linebuf.g_copy[0].g_lane[7].u_ring.mem.0.0
routing   1.70 ns [62, 46] -> [75, 47] g_link[3].u_linebuf.g_copy[0].g_lane[7].b_rdata[0]
setup     0.00 ns [75, 47] -> [75, 47] g_link[3].u_linebuf.g_copy[0].g_lane[7].b_out_TRELLIS_FF_Q_6
```

Slack histograms, lowest bin (ps): seed 1 `[742, 985)`, seed 2 `[290, 556)`,
seed 3 `[568, 819)`, seed 4 `[747, 989)`.

The block RAM reads are the limit on three seeds, as in run 11. Seed 4 shows
the other side of the DSP registers: the product register now sits in the
DSP, which the placer put at column 45, while the tree of beam 3 sits at
columns 87 to 90. A product register in the fabric would shorten that, but it
costs a cycle and 1,344 flip-flops for a path that is still at 181 MHz, so
we leave it.

## Tests

On this commit the unit tests `beamformer_line`, `_zones`, `_lastknots`,
`_clamp`, `_tables_midline` and `_line_start` pass at FOLD 3 and 2, the smoke
testbench passes at FOLD 3 and 2, and the top-level cases `ci_short` (2,576
words) and `review_weights` (18,440 words) pass bit-exact against the model.
With `step_load` taken one stage later on purpose, `beamformer_line` fails
with 352 errors in 1,938 outputs, so the load cycle is covered.

## Netlist simulation

The synthesized netlist of this run (the JSON written back as Verilog) was
simulated in Verilator with the unit testbench at FOLD 3. The cells came
from yosys's ECP5 models, except the two that yosys does not model, for
which we wrote models in the build folder only: DP16KD (1,024 x 18,
READBEFOREWRITE, no output register, the one mode the netlist uses) and
MULT18X18D with the CLK0 register modes as its parameters set them.

| Scenario | Outputs | Errors |
| --- | --- | --- |
| line | 1,938 | 0 |
| zones | 8,192 | 0 |
| lastknots | 8,192 | 0 |
| clamp | 1,024 | 0 |
| midline | 4,096 | 0 |
| line, MULT18X18D registers ignored | 1,938 | 7,703 |

So the mapped netlist, with its LUT RAM tag lines, hold registers and DSP
register modes, matches the model bit for bit, provided the DSP registers
behave as their parameters say. The last row shows the check depends on
them. The project's model of MULT18X18D, which the netlist smoke test uses,
cannot simulate this netlist: it has no CLK0, CE0 or RST0 port, and
Verilator stops with PINNOTFOUND on every DSP cell. The netlist smoke test
will not build until that model has the ports and the register modes. It
was not run. Hold was not checked.
