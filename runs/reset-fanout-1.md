# Reset fanout 1: resets taken off data registers, both grades

Release run 6 missed clk_dp on seed 3 on 15 inputs from one chain's datapath
reset copy (`rst_unit[0]`) to the low-pass filter's history load copies,
routed 8.55 ns (runs/release-g8-6.md). Each chain copy reached 273
flip-flops at grade 8, most of them registers whose reset nobody needs. We
took the reset off every register in the chains, the beamformer, the beam
hops and the bridge that is written before it is read: first and last marks
and tag fields that travel beside a valid flag, the line registers that a
line's first sample loads, the history load copies, the beamformer's clamp
flags and generator target, and the bridge parser's packet fields and word
counts. Valid flags, counters, state machines, event flags and table write
enables keep their reset (clock and reset plan, Resets).

Commits 00b4c81 (`scripts/reset_fanout.py`), fa17e28 (chain), a9e1d82
(beamformer), d3c00f2 (envelope ring), d7bc0f5 (bridge), d40958f (beam
hops) and 7900a31 (documents). The acquisition packer, the table fanout,
the link receiver and the slot timer hold no register that could lose its
reset. Commit 904f452 took the reset off the grade 7 gearbox's held-payload
load enables, and 9cc739e put it back (see Place and route).

## Flip-flops on each reset net

`scripts/synth.sh` before (commit 803c2f3) and after, counted with
`scripts/reset_fanout.py AFTER.json --before BEFORE.json`. A flip-flop whose
LSR comes from a gate that reads a reset counts for that reset. Nets that
did not change are left out, except the largest.

| Reset net | Grade 8 before | Grade 8 after | Grade 7 before | Grade 7 after |
| --- | --- | --- | --- | --- |
| `rst_unit[0]` to `[3]` (chains), each | 273 | 110 | 311 | 123 |
| `rst_bridge` | 518 | 336 | 518 | 336 |
| `rst_bf_beam[0]` | 87 | 71 | 92 | 71 |
| `rst_bf_beam[1]` to `[3]`, each | 78 | 62 | 83 | 62 |
| `rst_bf` | 70 | 56 | 67 | 54 |
| `rst_unit[5]` (beam hops, table fanout) | 34 | 18 | 34 | 18 |
| `rst_unit[4]` (acquisition) | 55 | 55 | 55 | 55 |
| `rst_link` | 144 | 144 | 165 | 165 |
| `rst_dp` | 300 | 300 | 304 | 304 |
| `rst_link_unit[0]` to `[3]`, each | 671 | 671 | 671 | 671 |
| `rst_ctrl` | 846 | 846 | 846 | 846 |
| `rst_store` | 238 | 238 | 238 | 238 |
| `rst_dp_seq` | 161 | 161 | 163 | 163 |
| all reset nets | 7,825 | 6,897 | 8,027 | 6,980 |

```
grade 8  reset_fanout: 71 reset nets, 7825 flip-flops before; 71 nets, 6897 after
grade 7  reset_fanout: 72 reset nets, 8027 flip-flops before; 72 nets, 6980 after
```

The netlist keeps its size: 19,949 LUT4, 5,665 CCU2C and 47,561 FF at grade 8
(19,963, 5,665 and 47,557 before), 19,590 LUT4, 6,734 CCU2C and 55,274 FF at grade 7 (19,631 LUT4, 6,744
CCU2C and 55,270 FF before). What is left on a chain's copy is valid flags,
the compute-cycle state and its kept copies, the point counters and the
table write enables. The hand-made reset copies of `clock_reset` lost no
loads, so all of them stay.

## Place and route

`PNR_EXPLORE=1 scripts/pnr.sh`, one or two seeds each, beside other work.
The grade 8 runs of seeds 1 and 3 used the netlist without the envelope
ring's change (d3c00f2), and seed 3 was run again on commit 7900a31.

| Run | Netlist | clk_dp | clk_link | clk_sram | clk_bridge | clk_ctrl |
| --- | --- | --- | --- | --- | --- | --- |
| grade 8 seed 1, release run 6 | 803c2f3 | 128.70 | | 167.08 | 118.37 | 94.19 |
| grade 8 seed 1 | d40958f without d3c00f2 | 122.10 | | 153.78 | 115.25 | 99.54 |
| grade 8 seed 3, release run 6 | 803c2f3 | 108.32 | | 144.36 | 132.26 | 79.56 |
| grade 8 seed 3 | d40958f without d3c00f2 | 130.63 | | 151.95 | 113.25 | 104.81 |
| grade 8 seed 3 | 7900a31 | 128.07 | | 165.37 | 128.21 | 90.99 |
| grade 7 seed 2, run g7f | d3a63a4 | 106.01 | 114.71 | 145.12 | 103.40 | 86.96 |
| grade 7 seed 2, gearbox enables without reset | d40958f without d3c00f2 | 99.50 | 88.96 | 138.16 | 105.54 | 73.72 |
| grade 7 seed 2, gearbox enables with reset | 9cc739e | 105.13 | 113.31 | 144.45 | 117.50 | 82.43 |

Both grade 8 seeds meet every clock, and on 7900a31 seed 3 has no register
input below zero slack in `scripts/setup_paths.py` (99,998 checked, word
clocks 207.38 MHz at the lowest). Seed 3 no longer misses, and the low-pass
copies are off the list. Seed 1 meets with less margin than in
release run 6, so the change does not raise clk_dp on every seed.

At grade 7 the gearbox change made things worse. Without a reset on the
held-payload load enables, the placer put the slot timer's `phase_zero_next`
gate mid-die beside the gearbox and routed it back to the timer:

```
g7 s2  phase_early -> u_slot.u_ref.q (4.72 ns) -> phase_zero_next (4.28 ns) -> slot timer   -2.908
g7 s2  slot timer -> g_gearbox.u_gearbox.zero_data                                          -2.026
```

With the reset back on those enables and nothing else changed, the same seed
reached 113.31 MHz on clk_link, with the link control's decisions at the top
of the list again (-0.49 ns), as in run g7f. So 9cc739e restores it. One seed
each does not prove the cause, but we did not want to land the risk.

## Four-state run and tests

`make fourstate` passes at FOLD 3 and FOLD 2 (201 checks each, no unknown
control output). To see which registers the change leaves unknown, every
register of the flattened RTL was read at the end of both runs and compared
with the same run of 803c2f3. Only the registers named above are new among
the unknown ones (line registers, marks, tag fields, envelope wait and hold
counts, generator target, bridge packet fields and word counts), together
with data registers that synthesis names by number. No valid flag, counter
or state register is among them.

`make test` at commit d40958f with three jobs: 105 passed, 0 failed,
including every chain, beamformer and host unit test, the top-level short,
control and link cases against the model (bit-exact) and both syntheses.
Planted fault m001 mutated the reset value of the bandpass `slot_last`,
which no longer has a reset, so its line is gone. It stays listed as
equivalent.

## Not run

No full seed sweep and no release run. The grade 7 figures are one seed.
The hold, crossing and I/O checks were not run on these netlists. After
9cc739e the FOLD 2 four-state run and `top_link_fold2` were run again
(four-state 201 checks, `top_link_fold2` and `top_link_window_f2` passed), the rest of the suite was not.
