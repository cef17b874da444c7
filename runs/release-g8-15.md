# Release run 15, grade 8: commit 77a3418, passed

`make release GRADE=8` from a fresh clone of commit 77a3418 with no
`build/` folder, `env -i` and an empty HOME (`PYTHON=/usr/bin/python3`),
beside the grade 7 release on 15 cores (runs/release-g7-8.md). Seeds fixed
before the run in `scripts/release.sh`: committed seed 4 from spread g8-8
(runs/pnr-spread-g8-8.md), and seeds 1, 2 and 3. The netlist's sha256
(5647067e2ac43a6a) equals the spread's, and every clock figure repeats it.
71.8 minutes.

![placement, seed 4](img/release-g8-15.png)

| Seed | clk_dp (120) | clk_sram (133.33) | clk_bridge (100) | clk_ctrl (50) | clk_link_q (120) | every clock |
| --- | --- | --- | --- | --- | --- | --- |
| 4 (committed) | 142.23 | 157.26 | 127.16 | 86.81 | 413.91 | yes |
| 1 | 117.88 | 171.91 | 117.91 | 89.30 | 300.66 | no, clk_dp |
| 2 | 127.93 | 181.13 | 123.58 | 92.39 | 492.61 | yes |
| 3 | 131.63 | 163.48 | 127.84 | 84.30 | 445.24 | yes |

```
73 rows: 68 PASS, 1 FAIL, 0 MISSING, 4 INFO, 0 MISS (stated). Release PASSED: 0 gating rows not passed.
```

The FAIL row is seed 1's clk_dp, on chain 2's bandpass (-0.577 ns,
runs/pnr-spread-g8-8.md), which does not gate and is counted in the
closure row: the committed seed and seeds 2 and 3 meet every clock.

| Check | Figure |
| --- | --- |
| synthesis | 23,074 LUT4, 6,291 CCU2C, 49,218 FF, 114 DP16KD, 84 MULT18X18D, 4.7 min |
| word clocks | 200.88 MHz lowest (120.02) |
| hold, every seed | 103,362 register inputs in 16 clock pairs, none negative |
| hold at 0.3 and 0.4 ns (information) | seed 4: 8 inputs, worst -0.037 ns; 3,153 inputs, worst -0.137 ns |
| routed crossings | 38 groups bounded, 0 unknown, every seed |
| I/O placement, bitstream | every seed |
| full-length frame with its I/Q readback | 589,833 words bit-exact (524,289 I/Q readback words), 37.0 min |
| three full-size frames at 125 us, 2 ms host pause | 196,632 words bit-exact; SRAM window worst 68.3%, average 50.2% (70%) |
| line coverage | 99.1% at FOLD 3, 99.0% at FOLD 2, 46 cases each |
| netlist smoke test, four-state run | 201 checks each, no unknown control output |
| Murphi models, `make test` | 877,964 and 61,218 states; 214 passed, 0 failed, 56.3 min |

The `usb_clk` pin sample and bridge input budget figures are inside the
crossing and I/O rows and were not read out for this record; the
`enc_ref` route over seeds 1 to 12 of the spread is 0.33 to 1.13 ns
(bound 2.0 ns). The four INFO rows are the hold tables at larger skews.
