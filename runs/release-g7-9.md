# Release run 9, grade 7: commit 0a73021, passed

`make release GRADE=7` from a fresh clone of commit 0a73021 with no
`build/` folder, `env -i` and an empty HOME made for the run
(`PYTHON=/usr/bin/python3`), beside the grade 8 release on 15 cores
(runs/release-g8-16.md). Seeds fixed before the run in `scripts/release.sh`:
committed seed 5 from spread g7-15 (runs/pnr-spread-g7-15.md), and seeds 1,
2 and 3. The netlist's sha256 (1fe89f800d7f7fac) equals the spread's
(commit 496647f), and every clock figure repeats it. 68.9 minutes.

![placement, seed 5](img/release-g7-9.png)

| Seed | clk_link (120) | clk_dp (80) | clk_sram (133.33) | clk_bridge (100) | clk_ctrl (50) | clk_link_q (120) | every clock |
| --- | --- | --- | --- | --- | --- | --- | --- |
| 5 (committed) | 129.28 | 89.06 | 144.30 | 108.38 | 67.49 | 188.61 | yes |
| 1 | 120.00 | 103.40 | 132.57 | 108.78 | 77.34 | 183.89 | no, clk_sram |
| 2 | 128.85 | 105.90 | 149.21 | 102.46 | 68.76 | 154.13 | yes |
| 3 | 104.72 | 86.90 | 138.60 | 113.79 | 68.23 | 155.91 | no, clk_link |

```
77 rows: 71 PASS, 2 FAIL, 0 MISSING, 4 INFO, 0 MISS (stated). Release PASSED: 0 gating rows not passed.
```

The two FAIL rows do not gate and are counted in the closure row: seed 1's
clk_sram (the frame store's drop decision into the acquisition FIFO's read pointer enable, -0.04 ns) and seed 3's
clk_link (link 1's lane history into a training compare, -1.22 ns), as in
the spread. The committed seed and seed 2 meet every clock. Seed 1's
clk_link sits exactly at its 120.00 MHz target and passes.

| Check | Figure |
| --- | --- |
| synthesis | 22,979 LUT4, 7,368 CCU2C, 57,038 FF, 150 DP16KD, 116 MULT18X18D, 4.3 min |
| word clocks | 156.72 MHz lowest over all four seeds (120.02) |
| hold, every seed | 115,926 register inputs in 19 clock pairs, none negative |
| hold at 0.3 and 0.4 ns (information) | seed 5: 17 inputs, worst -0.056 ns; 1,008 inputs, worst -0.156 ns |
| routed crossings | 45 groups bounded, 0 unknown, every seed |
| I/O placement, bitstream | every seed |
| full-length frame at FOLD 2 | 589,833 words bit-exact (524,289 I/Q readback words), 32.6 min |
| three full-size frames at FOLD 2, 2 ms host pause | 196,632 words bit-exact; SRAM window worst 68.2%, average 50.2% (70%) |
| line coverage | 99.0% at FOLD 2, 99.1% at FOLD 3, 46 cases each |
| netlist smoke test (grade 7 netlist), four-state run at FOLD 2 | 201 checks each, no unknown control output |
| Murphi models, `make test` | 877,964 and 61,218 states; 214 passed, 0 failed, 54.7 min |

The `usb_clk` pin sample and bridge input budget figures are inside the
crossing and I/O rows and were not read out for this record; the `enc_ref`
route over seeds 1 to 12 of the spread is 0.97 to 1.43 ns (bound 2.0 ns).
The four INFO rows are the hold tables at larger skews.
