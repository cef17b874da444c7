# link_rx timing, run 7: one-hot control state

Commit 6316a70 against its parent 2f59de2, `scripts/ooc.sh link SEED OUT`
for seeds 1 to 12 of each, the parent from an export of its tree. The RTL
placed for 6316a70 was its tree before one blank line was added.

In run m4 (runs/pnr-g8-16.md) the links' control still missed clk_dp on
four of eight seeds, by up to 0.66 ns, on seed 1 through eight LUTs and a
PFUMX. The binary state had one clock enable for all four bits, set on any
transition, so the case branch's own decision, the lost-clock override and
the disable were merged into it. The state is now one-hot by hand. Each bit's next
value is a small sum of the branches that enter or keep its state, with
both overrides folded in, and every state test reads one bit. The timer
clear is gathered per state from the same decisions.

| Seed | 2f59de2 `clk_link` | 6316a70 `clk_link` |
| --- | --- | --- |
| 1 | 163.00 MHz | 171.67 MHz |
| 2 | 161.52 MHz | 170.97 MHz |
| 3 | 161.63 MHz | 169.66 MHz |
| 4 | 160.44 MHz | 177.40 MHz |
| 5 | 172.32 MHz | 165.37 MHz |
| 6 | 164.04 MHz | 162.10 MHz |
| 7 | 167.48 MHz | 172.83 MHz |
| 8 | 163.51 MHz | 175.25 MHz |
| 9 | 167.25 MHz | 174.52 MHz |
| 10 | 149.43 MHz | 180.73 MHz |
| 11 | 160.23 MHz | 167.59 MHz |
| 12 | 154.13 MHz | 171.38 MHz |
| Mean | 162.1 MHz | 171.6 MHz |
| At or above 160 MHz | 10 of 12 | 12 of 12 |

| Resource | 2f59de2 | 6316a70 |
| --- | --- | --- |
| LUT4 | 1,308 | 1,315 |
| CCU2C | 218 | 218 |
| TRELLIS_FF | 1,370 | 1,380 |

On 2f59de2 the worst `clk_link` path starts in the control on seven
seeds, three of them ending at the state's clock enable (seeds 7, 9 and
11, up to 6.24 ns). On 6316a70 eight run from the slot timer through the
wrapper's line start, `join_now` and `live` into the wrapper's `observed`
registers, two lie inside the wrapper, and two start in the control and
end in `link_align` (seed 2, 5.85 ns, a control register, and seed 4,
5.64 ns, `position` into `expected`).

We also counted mapped cells (LUT4, PFUMX, L6MUX21, CCU2C entered from
its A or B input) from any register to each register input, on
`link_align` alone with the flow of `scripts/synth.sh` and on the whole
design from `scripts/synth.sh 8`:

| Deepest input | 2f59de2 | 6316a70 |
| --- | --- | --- |
| State, `link_align` alone | 8, clock enable | 6 |
| Any register, `link_align` alone | 8, timer and state | 6, timer and `in_state[S_ALIGN]` |
| State, whole design | 10, clock enable | 7 |
| Any `link_align` register, whole design | 10, timer | 8, timer |

Without the inverted S_OFF bit the same logic placed at 173.40 to 192.01
MHz (mean 183.2 MHz), with the same wrapper paths worst. It was dropped
because the top-level testbench clocks the links before their reset, and
the all-zero state it started from stopped the simulation in the unique
case.

A yosys induction (`equiv_make`, `equiv_simple -seq 2`, `equiv_induct -seq
2`) against the parent's `link_align`, with a wire `in_state = 1 << state`
added to the parent's copy, proved all 2,215 compared signals equal, which
covers every register and output. With the lost-clock term taken out of
S_CENTER's timer clear it left ten unproven. That script is not part of
the tree. The lockstep test (seeds 1 to 3 and the planted fault), the five
link unit tests, `top_link_dco_stop`, `top_link_slip` and lint pass.

Not checked here: the whole design placed and routed with this commit.
