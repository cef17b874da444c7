# Release run 8, grade 7: commit 77a3418, failed its seed rule

`make release GRADE=7` from a fresh clone of commit 77a3418 with no
`build/` folder, `env -i` and an empty HOME (`PYTHON=/usr/bin/python3`),
beside the grade 8 release on 15 cores (runs/release-g8-15.md). Seeds fixed
before the run in `scripts/release.sh`: committed seed 10 from spread g7-12
(runs/pnr-spread-g7-12.md), and seeds 1, 2 and 3. The netlist's sha256
(00ae8e87b2d93b23) equals the spread's, and every clock figure repeats it.
73.5 minutes.

![placement, seed 10](img/release-g7-8.png)

| Seed | clk_link (120) | clk_dp (80) | clk_sram (133.33) | clk_bridge (100) | clk_ctrl (50) | clk_link_q (120) | every clock |
| --- | --- | --- | --- | --- | --- | --- | --- |
| 10 (committed) | 122.14 | 94.77 | 140.90 | 101.15 | 81.26 | 150.60 | yes |
| 1 | 120.41 | 101.36 | 131.06 | 93.66 | 78.90 | 153.99 | no, clk_sram and clk_bridge |
| 2 | 127.13 | 95.13 | 141.16 | 93.90 | 74.60 | 174.16 | no, clk_bridge |
| 3 | 130.51 | 96.98 | 127.65 | 95.95 | 77.66 | 150.65 | no, clk_sram and clk_bridge |

```
77 rows: 67 PASS, 6 FAIL, 0 MISSING, 4 INFO, 0 MISS (stated). Release FAILED: 1 gating rows not passed.
```

The gating FAIL is the closure row: the committed seed meets every clock
and none of the three fixed seeds does. The other five FAIL rows are those
seeds' clocks. The clk_bridge misses are the pin engine's `offer_seen`
into the pads of group 2 and `rst_bridge` into the receive skid, and the
clk_sram misses the frame store's `head_pixel` into its line end register
(runs/pnr-spread-g7-12.md). None of these units changed in this commit's
repair, which is in the link; the spread of the netlist before the held
phase samples also met on 2 of 12, with different seeds and paths
(runs/pnr-spread-g7-11.md). No third netlist was placed.

| Check | Figure |
| --- | --- |
| synthesis | 22,713 LUT4, 7,368 CCU2C, 57,007 FF, 146 DP16KD, 116 MULT18X18D, 5.4 min |
| hold, every seed | 115,796 register inputs in 19 clock pairs, none negative |
| hold at 0.3 and 0.4 ns (information) | seed 10: 36 inputs, worst -0.005 ns; 951 inputs, worst -0.105 ns |
| routed crossings | 45 groups bounded, 0 unknown, every seed |
| I/O placement, bitstream | every seed |
| full-length frame at FOLD 2 | 589,833 words bit-exact (524,289 I/Q readback words), 38.0 min |
| three full-size frames at FOLD 2, 2 ms host pause | 196,632 words bit-exact; SRAM window worst 68.2%, average 50.2% (70%) |
| line coverage | 99.0% at FOLD 2, 99.1% at FOLD 3, 46 cases each |
| netlist smoke test (grade 7 netlist), four-state run at FOLD 2 | 201 checks each, no unknown control output |
| Murphi models, `make test` | 877,964 and 61,218 states; 214 passed, 0 failed, 55.5 min |

Every check but the seed rule passed. The `usb_clk` pin sample and bridge
input budget figures are inside the crossing and I/O rows and were not
read out for this record; the `enc_ref` route over seeds 1 to 12 of the
spread is 1.02 to 1.50 ns (bound 2.0 ns). The four INFO rows are the hold
tables at larger skews.
