# Beamformer out-of-context run 10

Commit 73e5568 (before) and commit 3b7f6d3 (after), FOLD = 3, grade 8, seeds
1 and 2 side by side with the command of runs 2 to 9:

    tests/unit/beamformer/smoke/ooc.sh NAME 3 SEED 160

which runs `synth_ecp5 -nowidelut` and `nextpnr-ecp5 --out-of-context
--placer static --freq 160`. The netlist of the "after" runs was synthesized
from a working tree that differed from 3b7f6d3 in one comment. A synthesis
of the commit itself gives the same cells, parameters and connections.

```
73e5568 seed 1: Info: Max frequency for clock 'clk_dp': 167.22 MHz (PASS at 160.00 MHz)
73e5568 seed 2: Warning: Max frequency for clock 'clk_dp': 156.99 MHz (FAIL at 160.00 MHz)
3b7f6d3 seed 1: Info: Max frequency for clock 'clk_dp': 172.71 MHz (PASS at 160.00 MHz)
3b7f6d3 seed 2: Info: Max frequency for clock 'clk_dp': 171.17 MHz (PASS at 160.00 MHz)
```

| Item | 73e5568 | 3b7f6d3 |
| --- | --- | --- |
| TRELLIS_FF | 29,831 | 27,943 |
| TRELLIS_COMB (placed) | 13,084 | 13,228 |
| DPR16X4 (LUT RAM) | 192 | 211 |
| DP16KD / MULT18X18D | 100 / 48 | 100 / 48 |
| Fmax seed 1 | 167.22 MHz | 172.71 MHz |
| Fmax seed 2 | 156.99 MHz | 171.17 MHz |
| Run time seed 1 / 2 | 365 / 349 s | 807 / 806 s |

The later run times come from a loaded machine, not from the design.

## Before

Since run 9 the hops were kept per destination and the table writes per
knot table (commits 269ad41 and 4b178e6, for the placed top level), which
took the unit from 27,701 to 29,831 flip-flops. The DSP path of run 9 is
still the worst on both seeds:

| Seed | Operand FF to DSP | DSP | DSP to product FF | Total |
| --- | --- | --- | --- | --- |
| 1 | 1.11 ns (weight_op, adjacent tile) | 3.07 ns | 1.41 ns | 5.98 ns |
| 2 | 2.02 ns (sample_op, 25 rows away) | 3.07 ns | 0.89 ns | 6.37 ns |

Slack histogram of seed 2, lowest bin (ps): `[-120, 165) |+`.

## Flip-flop pipelines

Most of the 29,831 flip-flops are state that cannot move: ring
accumulators, knot differences and register hops. Two structures were pure
delay, and both sit where a LUT RAM or a held register does the same job.

The line buffer delayed every sample through a five-stage chain
(2 + HOPS_OUT) and a write data register per channel, 576 flip-flops per
link. Since the sample is held for its slot, two registers per lane loaded
once a slot hold it over all the write cycles (see the line buffer schedule
in the beamformer chapter), 192 per link.

The tags from the generators to the sums (8 stages) and beside the adder
tree (7 stages) are now LUT RAM rings of 16 entries with a free-running
write counter. The valid bits stay in flip-flops, since a reset and a line
restart clear them. The four-stage head tag line stays as it is, because a
LUT RAM ring costs four DPR16X4 and an output register for 13 bits.

| Part | 73e5568 FF | 3b7f6d3 FF |
| --- | --- | --- |
| Line buffers and edge multiplexers | 5,068 | 3,536 |
| Apodization, multipliers, sums and tags | 6,700 | 6,313 |
| Delay tables and generators | 14,995 | 15,013 |
| Register hops | 2,744 | 2,744 |
| Line control and table decode | 324 | 337 |
| Total | 29,831 | 27,943 |

## After

Both seeds now pass 160 MHz, but they still end on a group multiplier:

| Seed | Operand FF to DSP | DSP | DSP to product FF | Total |
| --- | --- | --- | --- | --- |
| 1 | 1.09 ns | 3.07 ns | 1.24 ns | 5.79 ns |
| 2 | 1.24 ns | 3.07 ns | 1.14 ns | 5.84 ns |

Even a register in the tile next to the DSP takes 1.1 ns to reach its
input, so this path has about 0.4 ns of margin at 160 MHz at best. The next
run moves the registers into the DSP (run 11).

The unit tests (`beamformer_line`, `_zones`, `_lastknots`, `_clamp`,
`_tables_midline`, `_line_start`) and the smoke testbench at FOLD 3 and 2
were run on the tree with run 11's change as well and passed bit-exact. They
were not run on 3b7f6d3 alone. Hold was not checked (nextpnr reports setup).
