# link_rx timing, runs 15 to 18: grade 7, FCO probe on untrained taps

`OOC_GRADE=7 scripts/ooc.sh link SEED OUT`, seeds 1 to 4 side by side, each
commit from its own checkout. The probe (link chapter, FCO at an untrained
tap) adds state 14, a 12-bit FCO word compare, a step counter and FCO's tap
to the control. Commit d5e342a is release 2.4's link RTL, run here for the
first time; runs 13 and 14 were on earlier commits.

| Run | Commit | Change | Seed 1 | Seed 2 | Seed 3 | Seed 4 |
| --- | --- | --- | --- | --- | --- | --- |
| 14 | 5e00ed0 | (runs/ooc-link-11.md) | 160.51 | 155.71 | 161.60 | 157.93 |
| base | d5e342a | release 2.4 | **162.42** | 147.15 | 156.42 | 157.41 |
| 15 | 24cb4dd | probe | 152.04 | **162.50** | 151.40 | 155.06 |
| 16 | 8f92841 | `steady` and the window check registered | 158.65 | **160.46** | 149.61 | **160.82** |
| 17 | 1bea2eb | first probe slot skipped | 148.37 | **160.82** | 156.32 | **165.26** |
| 18 | 6ddf613 | FCO tap counted from MOVE, LOADN in reset, held phase samples | 157.31 | 148.99 | 158.55 | 152.11 |

clk_link in MHz against the 160 MHz unit aim (120 MHz in the device).

Run 15 lost 11 MHz on seeds 1 and 3 on the control's branch decision:
five LUT levels from `enabled_branch` through the S_RUN and S_RETRY terms
into the flag OR (6.58 ns, 4.87 ns of it routing). The probe had added an
input to the S_ALIGN, S_CHECK and S_CENTER terms. In run 16 every branch
term reads `steady`, one register equal to `enabled_branch && !clock_quiet`,
and the window check is a register of its own, so each term has one input
less. From run 16 on the worst path of every seed below 160 MHz is again
the FIFO's block RAM output into the lane history, as in release 2.4's own
run:

    clk-to-q  5.05 ns [49, 46] -> [49, 46] u_link.u_fifo.u_ram.mem.0.0.DOB9
    routing   1.69 ns [49, 46] -> [63, 45] u_link.fifo_data[27]
    setup     0.00 ns [63, 45] -> [63, 45] u_link.u_align.hist_TRELLIS_FF_Q_45

| Seed 1, after synthesis / placed | d5e342a | 1bea2eb | 6ddf613 |
| --- | --- | --- | --- |
| LUT4 | 1,903 | 1,977 | 1,970 |
| TRELLIS_FF | 1,569 | 1,613 | 1,616 |
| TRELLIS_COMB placed | 3,131 | 3,247 | |

The probe costs about 70 LUT4s and 45 registers a link. Run 17 met the
160 MHz aim on two seeds of four. Run 18, the released RTL, meets it on
none: three seeds end on the block RAM path (1.31 to 1.67 ns of routing)
and seed 3 on `reading_next` into the branch flags (158.55 MHz). Its
lowest (148.99 MHz) is above release 2.4's lowest on the same seeds
(147.15 MHz) but below run 14's 155.71 MHz, which was taken before the
sweep's start rule and registered tick. The block RAM path moves with placement by up to 0.6 ns of routing;
the DP16KD output register was not tried (README known issue 3). No
placement picture: the unit is placed alone in its test wrapper. Grade 8
was not run.
