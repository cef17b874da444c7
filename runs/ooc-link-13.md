# link_rx timing, runs 19 to 21: grade 7, FIFO read pipeline and reset copies

`OOC_GRADE=7 scripts/ooc.sh link SEED OUT`, seeds 1 to 4 side by side, each
commit from its own checkout, beside place and route runs of the whole
design. Run 18 (runs/ooc-link-12.md) is commit 6ddf613's link, whose worst
path on three seeds was the FIFO's block RAM read (no output register,
5.05 ns clock to out at grade 7) routed straight into the lane history.

| Run | Commit | Change | Seed 1 | Seed 2 | Seed 3 | Seed 4 |
| --- | --- | --- | --- | --- | --- | --- |
| 18 | 6ddf613 | (runs/ooc-link-12.md) | 157.31 | 148.99 | 158.55 | 152.11 |
| 19 | db5db6c | two-word prefetch, fabric output register, reading starts at FILL_SLACK 3 | 144.34 | **164.74** | 156.32 | 137.78 |
| 20 | 3b68395 | the block RAM's own output register (`link_ram`, two DP16KD, `REGMODE_B` `OUTREG`), no reset term in `fetch`, timer mark for `lost` | **167.53** | **176.46** | **171.47** | **175.75** |
| 21 | 496647f | with the link's second reset stage in three copies | 158.73 | **173.46** | **169.15** | **161.21** |

clk_link in MHz against the 160 MHz unit aim (120 MHz in the device). Bold
meets the aim.

Run 19 kept the RAM's read register as the prefetch's first stage and added
a fabric register as the FIFO output, so the control reads every word in the
same link cycle as before (FILL_SLACK 3; a trace of every FIFO read and gap
in three link benches was identical to commit d552b2c's). The placer put the
fabric register among the control, not beside the block RAM, because its
enable comes from there, so the RAM path stayed and grew:

    clk-to-q  5.05 ns [40, 46] u_link.u_fifo.u_ram.mem.0.0  (seed 4)
    routing   2.21 ns [40, 46] -> [65, 47] u_link.u_fifo.rd_data

The Trellis timing database gives CLKB to DOB 5.05 ns with `REGMODE_B`
`NOREG` and 0.84 ns with `OUTREG` at grade 7. yosys maps memories to
DP16KD without the output register, so run 20 instantiates two DP16KD in
18-bit mode (CEB = fetch, OCEB = the output load) with a project model of
the primitive for simulation. From run 20 on no seed ends on the block RAM.
The worst paths lie inside the control: on run 21 seed 1 the placement
ring's LUT RAM read into `join_now` (6.30 ns, 4.78 ns of it routing), on
seeds 2 to 4 a timer compare through a carry chain into an observation
register (5.91 to 6.20 ns).

| Seed 1 after synthesis | 6ddf613 | db5db6c | 496647f |
| --- | --- | --- | --- |
| LUT4 | 1,970 | 1,964 | 1,971 |
| TRELLIS_FF | 1,616 | 1,653 | 1,621 |
| DP16KD | 1 | 1 | 2 |

The output register costs a second DP16KD per link: yosys had put the
512 x 36 FIFO into one block in its 36-bit mode, and that mode's output
register enables were not modelled or tried, so the whole design uses four
more block RAM (150 of 208 at grade 7, 118 at grade 8). Run 21's lowest,
158.73 MHz, is above run 14's 155.71 MHz (runs/ooc-link-11.md) and below the
160 MHz aim on seed 1 alone. No placement picture: the unit is placed alone
in its test wrapper. Grade 8 was not run.
