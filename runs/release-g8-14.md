# Release run 14, grade 8: commit 918115b, release 2.4, passed

`make release GRADE=8` from a fresh clone of commit 918115b with no
`build/` folder, `env -i` and an empty HOME (`PYTHON=/usr/bin/python3`),
beside the grade 7 release on 15 cores (runs/release-g7-7.md). Seeds fixed
before the run in `scripts/release.sh`: committed seed 3 from spread g8-6
(runs/pnr-spread-g8-6.md), and seeds 1, 2 and 4. The netlist's sha256
(aade4a194f81d457) equals the spread's, and every clock figure repeats it.
65.0 minutes.

![placement, seed 3 (the same layout as spread g8-6 seed 3)](img/pnr-spread-g8-6.png)

| Seed | clk_dp (120) | clk_sram (133.33) | clk_bridge (100) | clk_ctrl (50) | clk_link_q (120) | every clock |
| --- | --- | --- | --- | --- | --- | --- |
| 3 (committed) | 138.31 | 177.09 | 122.88 | 87.18 | 294.64 | yes |
| 1 | 121.82 | 179.69 | 125.50 | 83.15 | 315.26 | yes |
| 2 | 124.18 | 179.47 | 129.17 | 80.71 | 305.81 | yes |
| 4 | 138.06 | 165.32 | 117.63 | 74.47 | 279.02 | yes |

```
73 rows: 69 PASS, 0 FAIL, 0 MISSING, 4 INFO, 0 MISS (stated). Release PASSED: 0 gating rows not passed.
```

| Check | Figure |
| --- | --- |
| synthesis | 22,859 LUT4, 6,253 CCU2C, 49,030 FF, 114 DP16KD, 84 MULT18X18D, 3.9 min |
| word clocks | 198.61 MHz lowest (120.02) |
| hold, every seed | 102,954 register inputs in 16 clock pairs, none negative |
| hold at 0.3 and 0.4 ns (information) | seed 3: 8 inputs, worst -0.037 ns; 3,137 inputs, worst -0.137 ns |
| routed crossings | 38 groups and 16 Gray pointer spreads bounded, 0 unknown, every seed; `usb_clk` pin samples 1.60 and 1.06 ns (seed 3), 0.76 to 1.60 ns over the four seeds (bound 0.4 to 2.6 ns) |
| `enc_ref` to its first register | 0.994 ns after clk_dp on seed 3, 1.143 ns the most (seed 2, bound 2.0 ns) |
| I/O placement and routed budgets | every seed; bridge input setup/hold 0.76/0.56 ns top edge, 0.36/0.16 ns bottom edge (seed 3) |
| bitstream | packs on every seed |
| full-length frame | 589,833 words bit-exact (524,288 I/Q readback words and one register read), 34.9 min |
| three full-size frames, 2 ms host pause | 196,632 words bit-exact; SRAM window worst 68.3%, average 50.2% (70%) |
| line coverage | 99.1% at FOLD 3 (3,004 of 3,032), 99.0% at FOLD 2 (3,042 of 3,074), 45 cases each |
| netlist smoke test, four-state run | 201 checks each, no unknown control output |
| Murphi models | 877,964 and 61,218 states |
| `make test` | 202 passed, 0 failed, 51.1 min beside the place and route of both grades |

Against release run 13 (release 2.3, commit 14dc824, runs/release-g8-13.md)
the netlist has 1,991 LUT4s, 448 CCU2Cs and 271 flip-flops more, nearly
all in the four links' sweep check. Line coverage falls from 99.3% to
99.1% at FOLD 3 and from 99.2% to 99.0% at FOLD 2; which of the points
left unmet are new was not listed. The four INFO rows are the hold tables at larger skews (clock and
reset plan, Hold).
