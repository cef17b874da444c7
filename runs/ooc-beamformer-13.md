# Beamformer out-of-context run 13: bank write copies and line buffer input stage

Commit 8988526 against its parent 35cb0de, FOLD = 3, grade 8, seeds 1 and 2
side by side with `make ooc UNIT=beamformer SEED=n`. Both meet 160 MHz
before and after.

```
35cb0de seed 1: Info: Max frequency for clock 'clk_dp': 181.55 MHz (PASS at 160.00 MHz)
35cb0de seed 2: Info: Max frequency for clock 'clk_dp': 167.79 MHz (PASS at 160.00 MHz)
8988526 seed 1: Info: Max frequency for clock 'clk_dp': 180.18 MHz (PASS at 160.00 MHz)
8988526 seed 2: Info: Max frequency for clock 'clk_dp': 186.85 MHz (PASS at 160.00 MHz)
```

## Cause

Two kinds of beamformer paths missed 120 MHz in the whole-design runs with
the committed floorplan (setup_paths lists of b-blocks-s1 and b-blocks-s2).

```
-0.750 ns  u_bf.g_beam[3].u_sum.wb_addr_TRELLIS_FF_Q_2 -> u_bf.g_beam[3].u_sum.g_group[5].weights.0.2$DPRAM_COMB0/WAD3 (arrival 9.083)
-0.390 ns  u_bf.g_beam[3].u_sum.wb_data_TRELLIS_FF_Q_4 -> u_bf.g_beam[3].u_sum.g_group[10].weights.0.1$DPRAM_COMB1/WD (arrival 8.723)
-1.220 ns  g_link[3].u_link.line_start_TRELLIS_FF_Q -> u_bf.g_link[3].u_linebuf.hold_TRELLIS_FF_Q/LSR (arrival 9.266)
```

One `wb_addr` register of a beam drove the write address of all 48 LUT RAMs
of its 12 groups, which sit beside their multipliers across the beamformer
region. The hold registers of a line buffer were cleared by the link's live
gate (`sample = live ? sample_held : 0` in the link), which yosys maps to
the hold registers' synchronous reset, so one logic output in the link fed
the LSR of about 96 hold bits at the edge. The same net shows from
`delay_loadn` and `clock_lost` registers of the link on b-hard-s1 (-0.04 ns)
and b-blocks-s2 (+0.79 ns), because they feed the same gate.

## Change

Every group now takes the bank write (enable, address, data) from its own
kept register, loaded from the shared one. To keep the 40-cycle bound of a
table write into bank 0, the zone 0 fill between lines now loops with no
gap cycle between passes (32 instead of 33 cycles a pass), which takes back
the cycle that the copies add.

Each line buffer takes `sample` into a register stage (96 bits a link)
before its hold chain, so the live gate clears flip-flops that can be placed
beside it. The stage is one cycle behind, and the hold chain loads in slot
phase 2 + HOPS_OUT (mod F), which is 2 at F = 3 and 1 at F = 2 and 4, never
the first cycle of a slot, so it loads the same value as before. The line
buffer fails to elaborate when 2 + HOPS_OUT is a multiple of F.

| Item | 35cb0de | 8988526 |
| --- | --- | --- |
| TRELLIS_FF | 22,687 | 24,079 |
| TRELLIS_COMB (placed) | 13,236 | 13,226 |
| LUT4 / CCU2C | 5,466 / 2,661 | 5,456 / 2,661 |
| DPR16X4 / DP16KD / MULT18X18D | 211 / 100 / 48 | 211 / 100 / 48 |
| Fmax seed 1 | 181.55 MHz | 180.18 MHz |
| Fmax seed 2 | 167.79 MHz | 186.85 MHz |
| Slack, lowest bin (ps), seed 1 / 2 | `[742, 985)` / `[290, 556)` | `[700, 945)` / `[898, 1133)` |
| nextpnr run time seed 1 / 2 | 261 / 280 s | 198 / 219 s |

The 1,392 added flip-flops are 4 x 96 sample registers and 4 beams x 12
groups x 21 bank write bits.

## Worst paths

| Run | Path | Routing | Total |
| --- | --- | --- | --- |
| 35cb0de seed 1 | apodization table of beam 2 (DP16KD, 4.26 ns) to `wb_data` | 1.25 ns | 5.51 ns |
| 35cb0de seed 2 | line buffer ring, link 3 lane 7, port B (4.26 ns) to its first register | 1.70 ns | 5.96 ns |
| 8988526 seed 1 | knot table 9 of beam 3 (DP16KD, 4.26 ns) to `knot_q` | 1.29 ns | 5.55 ns |
| 8988526 seed 2 | `phase_ahead` of beam 2 through `fire` to the CE of `fetch_addr_ahead` | 4.06 ns | 5.35 ns |

The unit alone never showed the two paths above, because the weight banks
fit in a small area when nothing else is placed and the link's gate is
outside the unit. The out-of-context figures only show that the change
costs nothing here. Whether the whole-design paths close needs a new
routed run with setup_paths, which was not made.

## Tests

With the RTL of commit 8988526 (the same in 2ef37a4, which adds the test) the unit tests `beamformer_line`, `_zones`,
`_lastknots`, `_clamp` and `_tables_midline` pass at FOLD 3 and 2, and the
new `beamformer_bank_fill` passes at FOLD 3 and 2 with 9 to 40 cycles from
`tbl_we` to bank 0. The top-level cases `ci_short` (2,576 words),
`review_weights` (18,440 words), `ci_short` at FOLD 2 (2,576 words),
`link_slip` (792), `link_power_down` (528) and `link_dco_stop` (2,328) pass
bit-exact against the model. Verilator and slang lint are clean.

The whole `make test PYTHON=/usr/bin/python3 TEST_JOBS=3` then passed all
96 tests (0 known failures), started on commit 789f7d5. Commit 68940c6
changed only RTL comments while it ran.

Seen to fail on purpose, each in a copy of the tree:

| Change | Test | Result |
| --- | --- | --- |
| gap cycle between zone 0 passes put back | `beamformer_bank_fill` | 41 cycles, FAIL at FOLD 3 and 2 |
| line buffer input stage two cycles deep | `beamformer_line` | FOLD 2: 7,672 errors in 1,932 outputs, FOLD 3 passes |

The second row shows that FOLD 3 alone would not catch a stage of two
cycles, because its hold chain loads in the last cycle of the slot.
`beamformer_line` at FOLD 3 and 2, as listed, catches it. The old gap
cycle with the bank write copies passed every `beamformer_*` scenario test,
since their lines read bank 0 far later than 40 cycles after the last
write, so only `beamformer_bank_fill` holds the bound. Hold was not checked
and no netlist simulation was run.
