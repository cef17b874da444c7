# Release run 6, grade 7: commit 14dc824, release 2.3, passed

`make release GRADE=7` from a fresh clone of commit 14dc824 with no
`build/` folder, `env -i` and an empty HOME (`PYTHON=/usr/bin/python3`),
beside the grade 8 release on 15 cores (runs/release-g8-13.md). Seeds
fixed before the run in `scripts/release.sh`: committed seed 4 from spread
g7-8 (runs/pnr-spread-g7-8.md), and seeds 1, 2 and 3. The netlist's sha256
(1be192bb0e881b7f) equals the spread's, and every clock figure repeats it.
62.8 minutes.

![placement, seed 4](img/release-g7-6.png)

| Seed | clk_link (120) | clk_dp (80) | clk_sram (133.33) | clk_bridge (100) | clk_ctrl (50) | clk_link_q (120) | every clock |
| --- | --- | --- | --- | --- | --- | --- | --- |
| 4 (committed) | 130.74 | 100.55 | 154.94 | 105.10 | 76.19 | 173.13 | yes |
| 1 | 131.11 | 88.72 | 143.29 | 100.53 | 67.24 | 151.24 | yes |
| 2 | 115.13 | 103.08 | 141.26 | 96.91 | 80.17 | 197.47 | no, clk_link and clk_bridge |
| 3 | 121.80 | 94.30 | 143.86 | 102.22 | 60.43 | 208.94 | yes |

```
77 rows: 71 PASS, 2 FAIL, 0 MISSING, 4 INFO, 0 MISS (stated). Release PASSED: 0 gating rows not passed.
```

The two FAIL rows are seed 2's clk_link and clk_bridge, counted in the
closure row, which passed with seed 4 and seeds 1 and 3 meeting every
clock. Seed 1 meets clk_bridge by 0.53%.

| Check | Figure |
| --- | --- |
| synthesis | 20,478 LUT4, 6,884 CCU2C, 56,548 FF, 146 DP16KD, 116 MULT18X18D, 4.1 min |
| word clocks | 155.71 MHz lowest (120.02) |
| hold, every seed | 115,080 register inputs in 19 clock pairs, none negative |
| hold at 0.3 and 0.4 ns (information) | seed 4: 22 inputs, worst -0.062 ns; 969 inputs, worst -0.162 ns |
| routed crossings | 45 groups and 16 Gray pointer spreads bounded, 0 unknown, every seed; `usb_clk` pin samples 1.82 and 1.36 ns (seed 4, bound 0.4 to 2.6 ns) |
| `enc_ref` to its first register | 1.127 to 1.404 ns (seed 4, bound 2.0 ns) |
| I/O placement and routed budgets | every seed; bridge input setup/hold 0.65/0.49 ns top edge, 0.25/0.09 ns bottom edge (seed 4) |
| bitstream | packs on every seed |
| full-length frame at FOLD 2 | 589,833 words bit-exact (524,288 I/Q readback words and one register read), 33.3 min |
| three full-size frames at FOLD 2, 2 ms host pause | 196,632 words bit-exact; SRAM window worst 68.2%, average 50.2% (70%) |
| line coverage | 99.2% at FOLD 2, 99.3% at FOLD 3, 44 cases each |
| netlist smoke test (grade 7 netlist), four-state run | 201 checks each, no unknown control output |
| Murphi models | 877,964 and 61,218 states |
| `make test` | 193 passed, 0 failed, 48.6 min beside the place and route of both grades |

Against release run 5 (release 2.2, runs/release-g7-5.md) the bridge's
bottom-edge input setup/hold margins move from 0.23/0.11 to 0.25/0.09 ns,
so the thinner side loses 0.02 ns, the cost of PLL C's 0.179 ns phase step
at 700 MHz (pin and bank plan). The four INFO
rows are the hold tables at larger skews (clock and reset plan, Hold).
