# Release run 7, grade 7: commit 918115b, release 2.4, passed

`make release GRADE=7` from a fresh clone of commit 918115b with no
`build/` folder, `env -i` and an empty HOME (`PYTHON=/usr/bin/python3`),
beside the grade 8 release on 15 cores (runs/release-g8-14.md). Seeds
fixed before the run in `scripts/release.sh`: committed seed 12 from spread
g7-10 (runs/pnr-spread-g7-10.md), and seeds 1, 2 and 3. The netlist's
sha256 (86048e70f1f6d05a) equals the spread's, and every clock figure
repeats it. 65.8 minutes.

![placement, seed 12 (the same layout as spread g7-10 seed 12)](img/pnr-spread-g7-10.png)

| Seed | clk_link (120) | clk_dp (80) | clk_sram (133.33) | clk_bridge (100) | clk_ctrl (50) | clk_link_q (120) | every clock |
| --- | --- | --- | --- | --- | --- | --- | --- |
| 12 (committed) | 124.84 | 99.36 | 154.15 | 103.14 | 73.92 | 141.80 | yes |
| 1 | 127.15 | 94.40 | 150.01 | 98.04 | 73.46 | 117.21 | no, clk_bridge and clk_link_q |
| 2 | 120.95 | 90.88 | 135.17 | 99.42 | 70.20 | 130.21 | no, clk_bridge |
| 3 | 124.67 | 90.08 | 137.99 | 101.83 | 76.44 | 123.46 | yes |

```
77 rows: 70 PASS, 3 FAIL, 0 MISSING, 4 INFO, 0 MISS (stated). Release PASSED: 0 gating rows not passed.
```

The three FAIL rows are seed 1's clk_bridge and clk_link_q and seed 2's
clk_bridge, which do not gate and are counted in the closure row: the
committed seed and seed 3 meet every clock. Seed 1's and seed 2's clk_bridge
misses are the receive FIFO read into `header_ok` (-0.49 ns) and `push`
into `rd_n_pre` (-0.12 ns), and seed 1's clk_link_q the word toggle
samples placed apart (runs/pnr-spread-g7-10.md, README known issues 24
and 29).

| Check | Figure |
| --- | --- |
| synthesis | 22,761 LUT4, 7,326 CCU2C, 56,819 FF, 146 DP16KD, 116 MULT18X18D, 4.5 min |
| clk_ctrl, word clocks | 70.20 MHz lowest (50); 143.97 MHz lowest (120.02) |
| hold, every seed | 115,388 register inputs in 19 clock pairs, none negative |
| hold at 0.3 and 0.4 ns (information) | seed 12: 29 inputs, worst -0.055 ns; 1,088 inputs, worst -0.155 ns |
| routed crossings | 45 groups and 16 Gray pointer spreads bounded, 0 unknown, every seed; `usb_clk` pin samples 1.35 and 1.11 ns (seed 12), 0.86 to 1.35 ns over the four seeds (bound 0.4 to 2.6 ns) |
| `enc_ref` to its first register | 1.669 ns after clk_link on seed 12, the most of the four (bound 2.0 ns) |
| I/O placement and routed budgets | every seed; bridge input setup/hold 0.65/0.49 ns top edge, 0.25/0.09 ns bottom edge (seed 12) |
| bitstream | packs on every seed |
| full-length frame at FOLD 2 | 589,833 words bit-exact (524,288 I/Q readback words and one register read), 35.2 min |
| three full-size frames at FOLD 2, 2 ms host pause | 196,632 words bit-exact; SRAM window worst 68.2%, average 50.2% (70%) |
| line coverage | 99.0% at FOLD 2, 99.1% at FOLD 3, 45 cases each |
| netlist smoke test (grade 7 netlist), four-state run at FOLD 2 | 201 checks each, no unknown control output |
| Murphi models, `make test` | 877,964 and 61,218 states; 202 passed, 0 failed, 50.1 min |

Against release run 6 (release 2.3, runs/release-g7-6.md) the committed
seed's smallest margin falls from 5.1% (clk_bridge 105.10 MHz) to 3.1%
(clk_bridge 103.14 MHz), and `enc_ref` takes up to 1.67 ns against 1.40
ns, within its 2.0 ns bound. The four INFO rows are the hold tables at
larger skews.
