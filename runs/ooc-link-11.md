# link_rx timing, run 14: grade 7, sweep frame check on every lane

`OOC_GRADE=7 scripts/ooc.sh link SEED OUT`, seeds 1 to 4 side by side, on
commit 5e00ed0, where the sweep checks the words of all nine lanes at every
compare instead of FCO alone (link chapter, Training). Seed 1 was also run
on commit 70760a1, the design before the change, for the unit's size.

| Run | Commit | Change | Seed 1 | Seed 2 | Seed 3 | Seed 4 |
| --- | --- | --- | --- | --- | --- | --- |
| 13 | a817ba0 | (runs/ooc-link-10.md) | 149.19 | 160.38 | 160.82 | 155.91 |
| - | 70760a1 | before the change | 154.87 | | | |
| 14 | 5e00ed0 | sweep frame check on every lane | **160.51** | 155.71 | **161.60** | 157.93 |

clk_link in MHz against the 160 MHz unit aim (120 MHz in the device).

| Resource (seed 1) | 70760a1 | 5e00ed0 |
| --- | --- | --- |
| LUT4 after synthesis | 1,413 | 1,753 |
| TRELLIS_FF after synthesis | 1,503 | 1,556 |
| TRELLIS_COMB placed | 2,289 | 2,901 |

The check costs 340 LUT4s and 53 registers per link, about 1,360 LUT4s for
the four links. Each lane's upper eight bits are compared a cycle before
the compare, the lower four in it, and the AND of the nine lanes a cycle
later, so no new path reaches the control in one cycle. The worst path is
still the FIFO's block RAM output into the lane history:

    clk-to-q  5.05 ns [58, 46] -> [58, 46] u_link.u_fifo.u_ram.mem.0.0
    routing   1.18 ns [58, 46] -> [62, 47] u_link.fifo_data[20]
    setup     0.00 ns [62, 47] -> [62, 47] u_link.u_align.hist_TRELLIS_FF_Q_46

The unit meets its aim on two seeds of four, as in run 13. No placement
picture: the unit is placed alone in its test wrapper. Grade 8 was not run.
