# Release run 2, grade 8

Commit 86bfae6, `make release GRADE=8 PYTHON=/usr/bin/python3` in a fresh
clone with an empty `build/` folder, 25.6 min of wall time on 15 cores.
The release failed on timing closure and on the FOLD 2 coverage row: 69
rows, 63 PASS, 6 FAIL, 0 MISSING.

An attempt before it on commit cdd6eed was stopped after its coverage rows
failed in 0 s: `scripts/coverage.sh` ended at once under `pipefail` when the
known-failures list held no entry, and once past that, Verilator's line
coverage build could not compile a `wait` on a function call in the control
cases. Both are fixed (commits 379cbd9 and 964b648), and rumur,
which the Murphi row needs, was installed from Debian's packages.

![placement, seed 1](img/release-g8-2.png)

## Timing

| Clock | Target MHz | Seed 1 (committed) | Seed 2 | Seed 3 | Seed 4 |
| --- | --- | --- | --- | --- | --- |
| clk_dp | 120.00 | 115.83 | 109.81 | 110.75 | 109.33 |
| clk_sram | 133.33 | 163.40 | 163.61 | 159.18 | 157.36 |
| clk_bridge | 100.00 | 114.55 | 116.93 | 117.05 | 110.73 |
| clk_ctrl | 50.00 | 83.91 | 85.28 | 90.17 | 81.87 |
| clk_link_q | 120.00 | 370.92 | 400.32 | 320.51 | 307.69 |
| word clocks, lowest | 120.02 | 162.13 | 150.85 | 155.52 | 171.00 |

Every clock but clk_dp meets on all four seeds. Each seed routed in 7.7 to
10.9 min and nextpnr exited with 1 for the missed clock, as the release
asks (no allow-fail option). `scripts/setup_paths.py` on the routed seeds:

| Seed | Inputs missing clk_dp | Worst | Where |
| --- | --- | --- | --- |
| 1 | 5 | -0.300 ns | link 0 and 2 control (`link_align.sv:422`): `count` through its compares and the state's muxes back into `count` |
| 2 | 33 | -0.774 ns | link 1 control, table FIFO read, line buffer 1 |
| 3 | 54 | -0.696 ns | link 0 and 2 control, beam 2 weight sum |
| 4 | 22 | -0.814 ns | chain 1 low-pass load enable, link 2 control |

On seed 1 nextpnr's worst path is 19 steps, nine LUT levels from `count`
through its compares and the control's muxes to its own next value, with
0.45 to 1.04 ns between LUTs at the left edge among the line buffers.

## Other checks

| Check | Result | Figure |
| --- | --- | --- |
| Synthesis | PASS | 19,923 LUT4, 5,654 CCU2C, 47,564 FF, 114 DP16KD, 84 MULT18X18D, 2.9 min |
| Bitstream, seeds 1 to 4 | PASS | 1,269,556 to 1,275,153 bytes |
| Routed crossings, seeds 1 to 4 | PASS | 38 groups bounded, 0 unknown, 0 failed on each |
| Hold, seeds 1 to 4 | PASS | 99,772 register inputs in 17 clock pairs; thinnest 0.006 ns into a `cfg_cdc` capture (clk_sram to clk_ctrl), 0.063 ns within clk_dp |
| `enc_ref` sampled as data | PASS | 0.92 to 1.06 ns from PLL A, 2.86 ns of setup slack (seed 1) |
| I/O register placement, seeds 1 to 4 | PASS | thinnest bridge margin the bottom edge's input setup, 0.18 ns |
| Full-length frame with I/Q readback | PASS | 589,832 words bit-exact, 16.9 min simulated |
| Three full-size frames, 125 us, 2 ms host pause, AVG_WEIGHT 8 | PASS | 196,632 words bit-exact, no frame dropped |
| SRAM receive-window load | PASS | worst 68.3%, average 50.2% (limit 70%) |
| Line coverage, FOLD 3 | PASS | 98.3% (2,758 of 2,807 points), 26 cases |
| Line coverage, FOLD 2 | FAIL | 97.2% (2,745 of 2,824 points) over the 16 cases that ran, 10 of 26 failed |
| Netlist smoke test | PASS | 201 checks, build 4.9 min |
| Four-state run | PASS | 201 checks |
| Murphi models | PASS | 877,964 and 61,218 states |
| `make test` | PASS | 96 passed, 0 failed, 17.6 min at two jobs |

At FOLD 2 the nine link cases stop at once, because the link monitor
follows the grade 8 slot grid only (`link_watch follows the fold 3 slot
grid only`), and `top_ctrl_reset_dp` releases its datapath reset at a time
worked out for the grade 8 clock, so its check of the line sync in the
reset's last cycle fails and one word of frame 2 differs. The FOLD 2 figure
is therefore over the 16 cases that ran, and the row stays a failure.

The lowest files at FOLD 3 are `slot_timer.sv` (85.7%, the lock loss
paths), `chain_round.sv` (92.3%), `link_align.sv` (94.4%) and
`chain_log.sv` (94.7%).

## Not checked

Grade 7 was not placed and routed. Hold rests on the assumed clock tree
skews of `scripts/hold_report.py` (0.2 ns on one clock, 0.4 ns between two
PLL outputs), so its 6 ps into `cfg_cdc` is a figure of that assumption.
