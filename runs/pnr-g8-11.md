# Run f, grade 8: slot phase and line start copies from flip-flops

Netlist of commit e2e41e6 (19,786 LUT4, 47,492 FF): run d's RTL with the
slot phase copies loaded from a register a cycle ahead at the slot timer,
and each link's line start copy ending the sequencer's decision itself from
`line_armed` and its own slot phase copy. The chain filters' replicated
compute-cycle registers came after it. `scripts/pnr.sh 8 SEED`, seeds 1 to 4
side by side, 624 to 726 s each, on a machine also running the first
release attempt.

![placement, seed 3](img/pnr-g8-11.png)

| Clock | Target MHz | d s1 | d s2 | d s3 | d s4 | f s1 | f s2 | f s3 | f s4 |
| --- | --- | --- | --- | --- | --- | --- | --- | --- | --- |
| clk_dp | 120.00 | 100.24 | 100.66 | 104.42 | 111.46 | 112.60 | 92.52 | 115.82 | 110.04 |
| clk_sram | 133.33 | 158.65 | 145.58 | 164.96 | 163.88 | 161.89 | 160.95 | 146.37 | 147.15 |
| clk_bridge | 100.00 | 123.23 | 110.23 | 125.20 | 109.40 | 125.13 | 113.37 | 111.43 | 112.83 |
| clk_ctrl | 50.00 | 90.11 | 68.36 | 86.52 | 86.49 | 81.02 | 81.79 | 88.35 | 83.32 |
| inputs missing clk_dp | | 56 | 57 | 28 | 19 | 10 | 109 | 11 | 51 |

Both paths of run d are gone on every seed, and clk_dp rose on three seeds,
to 115.82 MHz on seed 3, the best of any run. Every other clock meets on all
four, and the routed crossing check passes on each. What is left differs by
seed:

```
f s3  g_link[2].u_link.u_align  -0.301  link control into join_now (link_align.sv:422)
f s1  g_link[2].u_link.u_align  -0.548  position -> expected (link_align.sv:422)
f s4  g_chain[0]...u_bandpass   -0.860  compute-cycle enable into the pre-add registers
f s2  u_table_fanout, u_bf      -2.476  datapath reset copy (rx_top.sv:90) -> LSR of the
                                        beamformer's table write and event registers
```

Seeds 1 and 3 are within 0.55 ns, and what remains on them is the link's
own control, whose state decode takes seven LUT levels after the state
register (runs/ooc-link-5.md). Seed 4's bandpass path is the one the
replicated compute-cycle registers address. Seed 2 shows a reset copy that
the placer put far from the beamformer registers it clears; the reset is
released synchronously, so the release edge must meet recovery like any
other path, and the beamformer needs reset copies of its own.
