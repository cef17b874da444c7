# Release run 1, grade 8

Commit 9195a9d, `make release GRADE=8` in a fresh clone with an empty
`build/` folder, 75.9 min of wall time. The RTL is that of run j
(runs/pnr-g8-6.md). Other jobs kept the machine at a load of 30 to 40 on
15 cores during the run, so synthesis took 14.1 min and each seed 52 to
54 min, against about 6 and 20 min on a quiet machine. The release failed,
as expected at this commit: 52 rows passed, 8 failed and 9 had no result.

## Timing

Each seed ran without the allow-fail option. nextpnr printed the missed
clocks as errors, routed to the end and wrote its reports, then exited
with 1:

    ERROR: Max frequency for clock                    '$glbnet$clk_dp': 82.64 MHz (FAIL at 120.00 MHz)
    Info: Program finished normally.

| Clock | Target | Seed 1 (committed) | Seed 2 | Seed 3 | Seed 4 |
| --- | --- | --- | --- | --- | --- |
| clk_dp | 120.00 | 82.64 | 92.50 | 81.83 | 87.60 |
| clk_sram | 133.33 | 143.39 | 137.97 | 128.35 | 149.34 |
| clk_bridge | 100.00 | 103.22 | 88.82 | 103.64 | 102.61 |
| clk_ctrl | 50.00 | 70.19 | 78.70 | 72.04 | 80.52 |
| clk_link_q | 120.00 | 215.33 | 278.40 | 278.24 | 306.18 |
| word clocks 0 to 3, lowest | 120.02 | 134.44 | 150.49 | 140.13 | 158.20 |

Seeds 2 and 3 give exactly the figures of run j, so a seed and a netlist
fix the result. No seed meets clk_dp. Seed 1's worst path is the
bandpass `active` enable of chain 3, a flop at column 4 whose net crosses
100 columns to the weight registers (9.96 ns of routing in 12.10 ns). This
is the first-sample enable pattern named for the next run.

## Other checks

| Check | Result | Figure |
| --- | --- | --- |
| Synthesis | PASS | 19,352 LUT4, 5,618 CCU2C, 51,977 FF, 114 DP16KD, 84 MULT18X18D |
| Bitstream, seeds 1 to 4 | PASS | ecppack on every routed seed |
| Routed crossings, seeds 1 to 4 | PASS | 35 groups bounded, 0 unknown, 0 failed on each |
| Hold, I/O register placement | MISSING | the two scripts are not in this commit |
| Full-length frame with I/Q readback | PASS | 589,832 words bit-exact |
| Three full-size frames, 125 us, 2 ms host pause, AVG_WEIGHT 8 | PASS | 196,632 words bit-exact, no frame dropped |
| SRAM receive-window load | MISSING | this commit's SRAM model prints no window load |
| Line coverage, FOLD 3 | PASS | 93.6% (2,376 of 2,539 points), 6 cases |
| Line coverage, FOLD 2 | FAIL | no case passes at FOLD 2 |
| Netlist smoke test | PASS | 201 checks, build 25.1 min under the load above |
| Four-state run | PASS | 201 checks |
| Murphi models | PASS | 671,984 and 28,601 states |
| `make test` | PASS | 70 passed, 0 failed, 1 known failure |

The pause run now averages (weight 8 from the second frame on) and all
three frame packets match the model, so averaging at full size, the 125 us
transmit period and the 2 ms pause hold together.

At FOLD 2 all six top-level cases fail. The links train
(`status 000000f0`), but the first frame packet's word 3 reads `0000000f`
where the model expects 0, so every converter is reported blanked, and the
pixels differ from there. The grade 7 build had never run at the top level
before this.

The coverage figure now counts every RTL file the top level instantiates.
The earlier 90.9% (runs/coverage-1.md) counted only the files with at least
one missed line, because `verilator_coverage --annotate` writes only those
unless it is given `--annotate-all`. The lowest files are `adc_spi.sv`
(45.8%), `link_align.sv` (83.9%), `slot_timer.sv` (85.7%), `regs.sv`
(86.8%) and `sequencer.sv` (88.5%). The generated `log_rom.svh` is left
out, because Verilator never counts the items of its case although the
function runs.

## The checks seen failing

Each part of the report was run once on a bad input. The report was given
a copy of runs g8j-s2 and g8j-s3 with a nextpnr error line, a missing
clock, a timed-out seed, an unknown crossing, a window load of 71.2%, a
coverage of 89.0%, a failed test and a pause case without averaging. It
marked each of them FAIL or MISSING and exited with 1. `coverage.sh --min 95`
failed on a 93.4% run. The netlist smoke test, given a netlist whose
`usb_wr_n` flop has its data input tied high, ended in
`FOURSTATE FAIL: time limit` and exit 1. A run whose every check was cut
off after 5 s gave a FAIL or MISSING row for every check.

## Not checked

Hold and I/O register placement did not run, the window load was not
measured, and grade 7 was not placed and routed.
