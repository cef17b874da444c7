# Run g7p1, grade 7: frame store grant view, pin-side regions with whole bridge groups

Netlist of commit b197ddb with the `keep` declarations of commit ab4ed84 in
the bridge pin engine (19,628 LUT4, 6,744 CCU2C, 55,271 FF, 146 DP16KD,
116 MULT18X18D). The floorplan held the pin-side registers of the bridge,
the SRAM data pins and the four links in ten regions beside their pads, and
for the bridge the whole copy of each group's window schedule, first stage
included. `PNR_EXPLORE=1 scripts/pnr.sh 7 SEED` on seeds 3 and 4, the seeds
of run g7f with the bridge miss and the worst frame store miss, 1,569 and
1,442 s.

![placement, seed 3](img/pnr-g7-pin-1.png)

| Run, seed | clk_link (120) | clk_dp (80) | clk_sram (133.33) | clk_bridge (100) | clk_ctrl (50) |
| --- | --- | --- | --- | --- | --- |
| g7f 3 | 109.21 | 99.41 | 124.39 | 85.46 | 73.36 |
| g7f 4 | 112.70 | 96.48 | 114.96 | 106.81 | 92.87 |
| g7p1 3 | 100.14 | 108.05 | 127.11 | 32.95 | 80.64 |
| g7p1 4 | 91.82 | 102.67 | 126.01 | 32.34 | 80.89 |

Every region was found and checked (`floorplan: 48 cells in bridge_left`,
`81 cells in bridge_top`, `64 cells in sram_dq_left`, `32 cells in
link0_word` and so on), and the placer kept the left group at X 15 to 18,
Y 86 to 89, beside its pads. But clk_bridge fell to a third of its clock:

```
g7p1 s3  clk_bridge  state_next ... -> g_group[0].release_q   -20.603
           routing 6.44 ns [74, 33] -> [16, 87]
           routing 7.20 ns [16, 87] -> [79, 8]
g7p1 s4  clk_bridge  state_next ... -> g_group[0].release_q   -21.121
```

The first stage of a group (`release_q`, `offer_seen`, `next_valid_copy`)
takes the engine's decisions, which are LUTs behind the engine's state, and
the same LUTs feed all three groups. With every group's first stage held at
its pads, the placer put some of those LUTs beside the left group, and the
path to the top group ran down to the bottom left corner and back up. The
floorplan now holds only each group's count and places, the pad-side window
and output registers and the top strobe logic, and leaves the first stage
free (runs/pnr-g7-pin-2.md).

The frame store's old paths are gone from the lists. clk_sram missed on a
new path, the zero flag of the reads in flight, which compared the next
count and so put the adder's carry chain in front of it:

```
g7p1 s3  clk_sram  u_sram.tag_pipe[5] -> pkt_none (adder, compare)   -0.529
g7p1 s4  clk_sram  u_sram.rd_valid   -> pkt_none (adder, compare)   -0.598
g7p1 s3  clk_sram  pkt_inflight -> pkt_room                          -0.088
```

The flag is now decoded from the present count and the cycle's grant and
return (commit 23f5658). clk_link fell on both seeds, in the link control as
on every grade 7 run; the link word regions sit beside it at the edges, and
whether they cost anything was not separated from seed scatter. Hold, I/O and
crossings were not run.
