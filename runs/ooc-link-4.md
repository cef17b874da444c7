# link_rx timing, run 4: the cut as a register

Commit 64a9bab against its parent line 73e5568, `tests/unit/link/smoke/timing.sh
SEED 160` with `LINK_BLACKBOX=syn/ecp5_blackbox.sv`, seeds 1 and 2 of each
side by side. The timing wrapper now loads the cut from a pin through a
shift register, so synthesis cannot fold it into constants.

The first run with the cut as an input (commit b2b5db9) failed: the link
divided the cut by 12 for its slots and rest, and yosys built a divider of
three carry chains in front of `cut_slots`, 8.76 ns.

```
b2b5db9 seed 1: ERROR: Max frequency for clock '$glbnet$clk_link': 114.21 MHz (FAIL at 120.00 MHz)
b2b5db9 seed 2: ERROR: Max frequency for clock '$glbnet$clk_link': 119.22 MHz (FAIL at 120.00 MHz)
  ... rtl/link/link_align.sv:190 (cut_bits / 12) ... setup 8.76 ns, 4.00 ns logic, 4.76 ns routing
```

The cut only matters in the config state, dozens of cycles after a restart
or a sweep step begins, so the link now loads it at that start and subtracts
12 once a cycle until the rest is below 12, at most six steps. The divider is
gone from the reports.

| Seed | 73e5568 `clk_link` | 64a9bab `clk_link` | 64a9bab `clk_word` | 64a9bab `clk_link_q` |
| --- | --- | --- | --- | --- |
| 1 | 156.59 MHz | 156.49 MHz | 228.52 MHz | 409.50 MHz |
| 2 | 165.92 MHz | 160.33 MHz | 226.60 MHz | 368.46 MHz |

| Resource | 73e5568 | 64a9bab |
| --- | --- | --- |
| LUT4 | 1,327 | 1,347 |
| CCU2C | 207 | 211 |
| TRELLIS_FF | 1,273 | 1,290 |
| DPR16X4 | 26 | 26 |
| DP16KD | 1 | 1 |

The worst `clk_link` path on both commits and seeds lies in the link's
control state machine: a magnitude compare on `timer` (a carry chain,
`link_align.sv` lines 448 and 498) and four to five LUT levels into the state
register's clock enable or `lane_offset`, 6.4 ns, about three quarters of it
routing. The cut logic is not on it. Seed 1 reaches 156.5 MHz on both
commits, 30% above 120 MHz and 2% short of the 160 MHz aim; run 3 at commit
b0a3b47 had 167.17 and 162.47 MHz with the same script, so the shortfall
came in between and was not traced here. Registering the state machine's
timer compares is the next step for this unit.

Not checked here: hold, seeds 3 and 4, the whole design and the grade 7
build.
