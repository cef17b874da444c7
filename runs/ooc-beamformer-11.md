# Beamformer out-of-context run 11: multipliers with their DSP registers

Commit 9d07c09, FOLD = 3, grade 8, seeds 1 to 4 side by side, same command
as run 10. All four seeds meet 160 MHz.

```
seed 1: Info: Max frequency for clock 'clk_dp': 172.68 MHz (PASS at 160.00 MHz)
seed 2: Info: Max frequency for clock 'clk_dp': 171.53 MHz (PASS at 160.00 MHz)
seed 3: Info: Max frequency for clock 'clk_dp': 181.13 MHz (PASS at 160.00 MHz)
seed 4: Info: Max frequency for clock 'clk_dp': 172.03 MHz (PASS at 160.00 MHz)
```

## Cause and fix

Runs 2 to 10 ended on a group multiplier in most seeds. yosys maps `*` to a
MULT18X18D without its registers, so the operand and product registers are
fabric flip-flops and the 3.07 ns of the multiplier lies between them. Even
adjacent to the DSP, a fabric register needs 1.1 ns to reach a DSP input,
and the static placer often puts it further off (2.02 ns on seed 2 of
run 10, before). Run 5 had shown the cure in an uncommitted experiment.

`bf_mult` now instantiates MULT18X18D with its input, pipeline and output
registers on CLK0 (CE0 high, RST0 low, GSR off, the C, SOURCE and cascade
pins left open as in run 5) for synthesis, and three plain registers for
simulation. The latency is unchanged, three cycles from operands to product,
so the tests and the specification's timing stay as they are. The
declaration that read_slang needs sits in the same file under
`ifdef SYNTHESIS`, and synth_ecp5 replaces it with its own cell.

| Item | 3b7f6d3 (run 10) | 9d07c09 |
| --- | --- | --- |
| TRELLIS_FF | 27,943 | 23,911 |
| TRELLIS_COMB (placed) | 13,228 | 13,223 |
| DPR16X4 / DP16KD / MULT18X18D | 211 / 100 / 48 | 211 / 100 / 48 |
| Fmax seed 1 | 172.71 MHz | 172.68 MHz |
| Fmax seed 2 | 171.17 MHz | 171.53 MHz |
| Fmax seed 3 | | 181.13 MHz |
| Fmax seed 4 | | 172.03 MHz |
| Run time seed 1 / 2 / 3 / 4 | 807 / 806 s | 989 / 834 / 815 / 824 s |

The 4,032 flip-flops that leave the fabric are the 12-bit sample operand,
the 16-bit weight operand and the two 28-bit product registers of each of
the 48 groups.

## Worst paths

No multiplier path is left near the top. Every seed now ends on a block RAM
read, whose DP16KD has no output register and needs 4.26 ns from the clock:

| Seed | From | Routing to the first register | Total |
| --- | --- | --- | --- |
| 1 | line buffer ring, link 2 lane 2, port B | 1.53 ns (10 columns) | 5.79 ns |
| 2 | knot table 15 of beam 1 | 1.57 ns (11 columns) | 5.83 ns |
| 3 | line buffer ring, link 2 lane 1, port B | 1.26 ns (8 columns) | 5.52 ns |
| 4 | line buffer ring, link 0 lane 0, port B | 1.55 ns (12 columns) | 5.81 ns |

```
clk-to-q  4.26 ns [84, 46] -> [84, 46] g_link[0].u_linebuf.g_copy[0].g_lane[0].u_ring.mem.0.0
routing   1.55 ns [84, 46] -> [96, 48] g_link[0].u_linebuf.g_copy[0].g_lane[0].b_rdata[7]
setup     0.00 ns [96, 48] -> [96, 48] g_link[0].u_linebuf.g_copy[0].g_lane[0].b_out_TRELLIS_FF_Q_11
```

The register already has the EBR as its only driver and one load. The
DP16KD output register (REGMODE OUTREG) would take this path away too, but
yosys does not infer it and the DP16KD simulation model that the netlist
test uses ignores REGMODE, so we leave the block RAMs inferred.

## Not checked

The netlist now carries MULT18X18D cells with CLK0, CE0 and RST0 connected
and the register modes set. The project's simulation model of MULT18X18D,
which the netlist smoke test uses, has neither those ports nor the register
modes, so the netlist smoke test will not build on this netlist until the
model has them. It was not run. The netlist of this commit was not
simulated; that of run 12 was (see there). Hold was not checked.
