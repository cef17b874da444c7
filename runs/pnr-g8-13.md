# Run l1, grade 8: the link control kept binary and counted per state

Netlist of commit 27e7100 (19,774 LUT4, 5,682 CCU2C, 47,752 FF): main's RTL
(release run 2) with the link control rebuilt for depth and proven equal
cycle for cycle (link chapter, Timing and resources). `scripts/pnr.sh 8
SEED` with `PNR_EXPLORE=1`, seeds 1 to 4 side by side, 570 to 608 s each.

![placement, seed 1](img/pnr-g8-13.png)

## Cause

The whole-design synthesis log of release run 2 shows yosys extracting
`u_align.state` of every link as an FSM and recoding it one-hot
(`Recoding FSM ... mapping auto encoding to one-hot`). Its compares then
became ORs over the fourteen state bits: the worst path of release run 2
seed 1 is nine LUT levels from `count` to `count`, most of them that OR.
The link's out-of-context wrapper brings `state_code` out to its pins,
which stops the extraction there, so no out-of-context run ever showed it.
Only the whole design leaves `state_code` open.

A depth count of the link (`link_rx` synthesized alone with `state_code`
left open, LUT levels to every flip-flop input):

| LUT levels | release RTL | 27e7100 |
| --- | --- | --- |
| 7 | 79 inputs | 14 |
| 6 | 46 | 6 |
| 5 | 219 | 67 |

## Fix

`fsm_encoding` "none" on the state, a counter per counting state cleared
outside it, the zero timer flagged by a register, the window and distance
checks registered, and the training lane compares' upper halves taken a
cycle early. `tb_lockstep` compares every output every cycle against the
release copy for 4 million cycles (seeds 1 to 6: no mismatch; seed 4 sees
no successful training and fails on that alone) and fails on a planted
alignment fault. The link unit tests and all 13 top-level link cases pass.

## Result

| Clock | Target MHz | release s1 | s2 | s3 | s4 | l1 s1 | s2 | s3 | s4 |
| --- | --- | --- | --- | --- | --- | --- | --- | --- | --- |
| clk_dp | 120.00 | 115.83 | 109.81 | 110.75 | 109.33 | 119.05 | 108.87 | 104.14 | 117.34 |
| clk_sram | 133.33 | 163.40 | 163.61 | 159.18 | 157.36 | 149.19 | 149.30 | 164.10 | 152.23 |
| clk_bridge | 100.00 | 114.55 | 116.93 | 117.05 | 110.73 | 101.74 | 107.16 | 120.88 | 113.87 |
| clk_ctrl | 50.00 | 83.91 | 85.28 | 90.17 | 81.87 | 86.48 | 78.18 | 79.16 | 84.86 |
| inputs missing clk_dp | | 5 | 33 | 54 | 22 | 1 | 4 | 126 | 2 |

From `scripts/setup_paths.py` on each seed:

```
l1 s1  g_chain[1]...u_lowpass   -0.067  take_q -> product_q (chain_lowpass.sv:266), a route
l1 s2  u_seq                    -0.852  phase_ahead (7,11) -> the sequencer's slot copy (98,25),
                                        8.13 ns of route
l1 s3  u_bf.g_link[2].u_linebuf -1.269  link 2's live gate -> LSR of 96 sample_q bits
       g_link[2].u_link.u_align -0.548  control, five LUTs with 0.6 to 1.5 ns routes between
l1 s4  u_seq                    -0.189  the same slot copy route
       g_link[3].u_link.u_align -0.137  tap -> a compare register's enable
```

The link control no longer leads on seeds 1, 2 and 4. Seed 1 misses by one
input at 67 ps and seed 4 by two. The sequencer's slot copy is a single
route from the slot timer by PLL A to the sequencer, which now gets two
register stages per unit (commit after 27e7100). The line buffer's
`sample_q` stage takes the link's `live` gate as a synchronous reset of 96
bits, which seed 3 spreads over the line buffer. The routed crossing and
hold checks were not run on these seeds.
