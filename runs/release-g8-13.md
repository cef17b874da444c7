# Release run 13, grade 8: commit 14dc824, release 2.3, passed

`make release GRADE=8` from a fresh clone of commit 14dc824 with no
`build/` folder, `env -i` and an empty HOME (`PYTHON=/usr/bin/python3`),
beside the grade 7 release on 15 cores. Seeds fixed before the run in
`scripts/release.sh`: committed seed 6 from spread g8-5
(runs/pnr-spread-g8-5.md), and seeds 1, 2 and 3. The netlist's sha256
(caa450277d149c1c) equals the spread's, and every clock figure repeats
it. 61.7 minutes.

![placement, seed 6](img/release-g8-13.png)

| Seed | clk_dp (120) | clk_sram (133.33) | clk_bridge (100) | clk_ctrl (50) | clk_link_q (120) | every clock |
| --- | --- | --- | --- | --- | --- | --- |
| 6 (committed) | 133.87 | 162.02 | 122.40 | 84.82 | 276.24 | yes |
| 1 | 128.19 | 175.81 | 131.79 | 81.56 | 332.01 | yes |
| 2 | 127.70 | 173.34 | 130.06 | 83.82 | 277.01 | yes |
| 3 | 132.86 | 164.26 | 127.28 | 91.67 | 325.10 | yes |

```
73 rows: 69 PASS, 0 FAIL, 0 MISSING, 4 INFO, 0 MISS (stated). Release PASSED: 0 gating rows not passed.
```

| Check | Figure |
| --- | --- |
| synthesis | 20,868 LUT4, 5,805 CCU2C, 48,759 FF, 114 DP16KD, 84 MULT18X18D, 3.4 min |
| word clocks | 186.36 MHz lowest (120.02) |
| hold, every seed | 102,646 register inputs in 16 clock pairs, none negative |
| hold at 0.3 and 0.4 ns (information) | seed 6: 8 inputs, worst -0.037 ns; 3,311 inputs, worst -0.137 ns |
| routed crossings | 38 groups and 16 Gray pointer spreads bounded, 0 unknown, every seed; `usb_clk` pin samples 0.96 and 0.83 ns (seed 6, bound 0.4 to 2.6 ns) |
| `enc_ref` to its first register | 0.978 to 1.144 ns (seed 6, bound 2.0 ns) |
| I/O placement and routed budgets | every seed; bridge input setup/hold 0.76/0.56 ns top edge, 0.36/0.16 ns bottom edge (seed 6) |
| bitstream | packs on every seed |
| full-length frame | 589,833 words bit-exact (524,288 I/Q readback words and one register read), 32.7 min |
| three full-size frames, 2 ms host pause | 196,632 words bit-exact; SRAM window worst 68.3%, average 50.2% (70%) |
| line coverage | 99.3% at FOLD 3, 99.2% at FOLD 2, 44 cases each |
| netlist smoke test, four-state run | 201 checks each, no unknown control output |
| Murphi models | 877,964 and 61,218 states |
| `make test` | 193 passed, 0 failed, 49.7 min beside the place and route of both grades |

Against release run 12 (release 2.2, commit 83d1668, runs/release-g8-12.md)
the bridge's bottom-edge input setup/hold margins move from 0.34/0.19 to
0.36/0.16 ns, so the thinner side loses 0.03 ns, the cost of PLL C's
coarser 0.179 ns phase step at 700 MHz (pin and bank plan). The full-length frame shows one word more than release 2.2 because
the testbench now counts a register read of its plan as a compared word,
which the report adds to the readback words (524,288 I/Q words and one
register read). The four INFO rows are the hold
tables at larger skews (clock and reset plan, Hold).
