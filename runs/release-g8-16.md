# Release run 16, grade 8: commit 0a73021, passed

`make release GRADE=8` from a fresh clone of commit 0a73021 with no
`build/` folder, `env -i` and an empty HOME made for the run
(`PYTHON=/usr/bin/python3`), beside the grade 7 release on 15 cores
(runs/release-g7-9.md). Seeds fixed before the run in `scripts/release.sh`:
committed seed 4 from spread g8-9 (runs/pnr-spread-g8-9.md), and seeds 1, 2
and 3. The netlist's sha256 (416f13d9c1bb1f96) equals the spread's (commit
496647f; the commits between change documents, run records and the seeds
only), and every clock figure repeats it. 69.7 minutes.

![placement, seed 4](img/release-g8-16.png)

| Seed | clk_dp (120) | clk_sram (133.33) | clk_bridge (100) | clk_ctrl (50) | clk_link_q (120) | every clock |
| --- | --- | --- | --- | --- | --- | --- |
| 4 (committed) | 134.68 | 168.21 | 123.82 | 83.68 | 434.03 | yes |
| 1 | 124.12 | 156.59 | 126.86 | 79.63 | 345.54 | yes |
| 2 | 122.03 | 164.61 | 110.24 | 90.21 | 450.05 | yes |
| 3 | 134.66 | 166.17 | 120.03 | 76.49 | 399.68 | yes |

```
73 rows: 69 PASS, 0 FAIL, 0 MISSING, 4 INFO, 0 MISS (stated). Release PASSED: 0 gating rows not passed.
```

Every seed meets every clock.

| Check | Figure |
| --- | --- |
| synthesis | 23,324 LUT4, 6,305 CCU2C, 49,249 FF, 118 DP16KD, 84 MULT18X18D, 3.7 min |
| word clocks | 202.76 MHz lowest over all four seeds (120.02) |
| hold, every seed | 103,492 register inputs in 16 clock pairs, none negative |
| hold at 0.3 and 0.4 ns (information) | seed 4: 20 inputs, worst -0.037 ns; 3,194 inputs, worst -0.137 ns |
| routed crossings | 38 groups bounded, 0 unknown, every seed |
| I/O placement, bitstream | every seed |
| full-length frame with its I/Q readback | 589,833 words bit-exact (524,289 I/Q readback words), 32.8 min |
| three full-size frames at 125 us, 2 ms host pause | 196,632 words bit-exact; SRAM window worst 68.3%, average 50.2% (70%) |
| line coverage | 99.1% at FOLD 3, 99.0% at FOLD 2, 46 cases each |
| netlist smoke test, four-state run | 201 checks each, no unknown control output |
| Murphi models, `make test` | 877,964 and 61,218 states; 214 passed, 0 failed, 57.1 min |

The DP16KD count is four above release 2.4's and commit 77a3418's (114),
because each link FIFO now reads through its block RAM's output register in
two blocks (link chapter, runs/ooc-link-13.md). The `usb_clk` pin sample and
bridge input budget figures are inside the crossing and I/O rows and were
not read out for this record; the `enc_ref` route over seeds 1 to 12 of the
spread is 0.78 to 1.21 ns (bound 2.0 ns). The four INFO rows are the hold
tables at larger skews.
