# Run g, grade 8: the link's registered decisions on the release RTL

Commit 89afa9c (release run 2's RTL) with the second link pass merged on a
side branch: every count, tap and window decision of `link_align` read from
a register loaded with its operand, proven equal to the old control cycle
for cycle by a lockstep testbench (four million cycles on four stimulus
seeds). On the release netlist seed 1's only misses were the control's
`count` through its compares back into `count`, which this pass shortens.
`scripts/pnr.sh 8 SEED`, seeds 1 to 4 side by side, 573 to 623 s each.

| Clock | Target MHz | release s1 | s2 | s3 | s4 | g s1 | g s2 | g s3 | g s4 |
| --- | --- | --- | --- | --- | --- | --- | --- | --- | --- |
| clk_dp | 120.00 | 115.83 | 109.81 | 110.75 | 109.33 | 103.06 | 109.58 | 109.58 | 104.14 |
| clk_sram | 133.33 | 163.40 | 163.61 | 159.18 | 157.36 | 161.79 | 159.49 | 168.24 | 142.13 |
| clk_bridge | 100.00 | 114.55 | 116.93 | 117.05 | 110.73 | 112.56 | 111.38 | 116.28 | 109.54 |
| inputs missing clk_dp | | 5 | 33 | 54 | 22 | 29 | 26 | 43 | 79 |

Every seed is slower or no better, and on every seed the links' control
leads (`g_link[*].u_link.u_align` and the link wrapper's enable, -0.79 to
-1.37 ns). The registered marks add flip-flops and loads to the control's
block at the die edge, and the depth left is the state decode and the OR of
its transitions, which this pass does not touch. Three attempts on the
link's control (the timer compares, runs/ooc-link-5.md; these decisions,
runs/pnr-g8-10.md and here) have not closed clk_dp; the pass stays out of
the design. What is left to try is a control split over two cycles with
its state encoded for the transitions, which moves event times and must
change the link chapter and the model with it.
