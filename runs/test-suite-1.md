# Whole test suite after the bridge, clock and cfg_cdc changes

Commit 68d3c1c, `make test` in a checkout with a build folder of its own,
Verilator 5.046, yosys 0.69, Icarus 13, nextpnr-ecp5 0.11.1. The run took
4 min 47 s of wall time and 26 min 43 s of CPU time, so about six tests ran
side by side (the runner's default). `tests/known_failures.txt` lists no
test.

```
FAIL  lint_verilator (3 s, exit 1), log .../build/tests/lint_verilator.log
      %Warning-SYNCASYNCNET: rtl/top/rx_top.sv:50:49: Signal flopped as both synchronous and async: 'rx_top.rst_ctrl'
                             rtl/common/cfg_cdc.sv:34:9: ... Location of async usage
                             rtl/common/cfg_cdc.sv:38:10: ... Location of sync usage
0 known failures (listed in tests/known_failures.txt)
94 passed, 1 failed
```

| Group | Tests | Passed | Longest |
| --- | --- | --- | --- |
| lint (Verilator, `read_slang`, documents) | 3 | 2 | 5 s |
| model | 1 | 1 | 48 s |
| board (pins, primitives, hold checks) | 3 | 3 | 42 s |
| unit | 58 | 58 | 19 s |
| top level (short, control and link cases) | 26 | 26 | 91 s (`top_review_weights`) |
| four-state | 1 | 1 | 35 s |
| synthesis and pack, grades 8 and 7 | 2 | 2 | 182 s (grade 7) |
| planted faults | 1 | 1 | 72 s |

Every test that had failed on earlier commits passes here:

| Test | Time | Fixed by |
| --- | --- | --- |
| `sram_bridge_reset_tail` | 3 s | 605b844, buffer freed at the bridge's take of the last word |
| `top_ctrl_reset_bridge_tail` | 20 s | the same |
| `top_ctrl_reset_dp_frozen` | 20 s | 26b9f2b, the sequencer's freeze recovery |
| `top_ctrl_reset_dp` | 31 s | 68d3c1c, cfg_cdc's held value kept through a source reset |
| `top_link_powerup_0` | 15 s | 7342b13, LINK_CUT reset value 37 |
| `top_link_fold2` | 38 s | ae723b8, grade 7 line start and rejoin gate after the gearbox |

Synthesis (`synth_ecp5 -nowidelut`, `stat` of each build):

| Cell | Grade 8, FOLD 3 | Grade 7, FOLD 2 |
| --- | --- | --- |
| LUT4 | 19,589 | 19,181 |
| CCU2C | 5,640 | 6,719 |
| TRELLIS_FF | 45,635 | 53,408 |
| TRELLIS_DPR16X4 | 476 | 560 |
| DP16KD | 114 | 146 |
| MULT18X18D | 84 | 116 |

## Cause and fix of the lint failure

At 68d3c1c the held value of `cfg_cdc` loaded only while the source was out
of reset, so `rst_ctrl` was both the asynchronous reset of the request
toggle and a synchronous enable of the held value. Commit 840c820 loads the
held value whenever the handshake allows it, also in reset, where it follows
the registers' reset values. On 840c820 both linters are clean at both folds
(`scripts/lint.sh verilator`, `scripts/lint.sh slang`), the documents parse
(6 passed) and the `cfg_cdc` testbench passes in Icarus:

```
cfg_cdc: 7421 checks, 306 output changes, 80 settled values, 41 torn captures injected, 1300 values written
cfg_cdc: 21 source resets, 11 with a request in flight
PASS tb_cfg_cdc
```

## Not run

The whole suite was not repeated on 840c820, so `top_ctrl_reset_dp` and the
other top-level cases were not run on its `cfg_cdc`. The suite does no place
and route and no full-length run.
