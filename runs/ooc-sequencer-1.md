# ooc-sequencer-1: line sync outcome decided a cycle ahead

In the whole-design run b-blocks-s2 the sequencer's slot end missed clk_dp by
1.47 ns on its way to the links' line start copies, and by 1.22 ns to the
sequencer's own clock enables. The path started at the sequencer's copy of
the slot phase and went through the whole outcome decision (enable, frozen,
wait for frame sync, busy, guard count, transmit count against
TRANSMITS_PER_FRAME) before it crossed the die to the four links. In
b-blocks-s1 the same cone missed by 0.349 ns from a state register.

We now work out the outcome in phase 1 of the slot from the tap and from the
state that the registers will hold in phase 2, and register it. In phase 2
one LUT combines the registered outcome with the slot end and the registered
`pipe_busy`, so `line_start_next` and the sequencer's enables are one LUT
from registers. The guard count's nonzero flag is a register of its own. A
simulation check beside the logic compares every outcome with the one made
from the phase 2 state and stops the simulation on a difference. With the
tap read one slot too far (`line_delay[tap + 1]`) the `outcomes` unit test
stopped with a difference (a frame start from the phase 2 state, none from
the prediction), which shows that the check runs.

Commands, from this checkout, seeds 1 and 2 side by side:

    make ooc UNIT=sequencer SEED=1|2 BUILD=build

Before is commit 35cb0de, after is commit 49a5cbd. clk_dp is set to 160 MHz.

| Seed | Commit | Fmax clk_dp | TRELLIS_COMB | TRELLIS_FF | nextpnr time |
| --- | --- | --- | --- | --- | --- |
| 1 | 35cb0de | 211.51 MHz | 186 | 152 | 8 s |
| 2 | 35cb0de | 218.34 MHz | 186 | 152 | 8 s |
| 1 | 49a5cbd | 170.44 MHz | 203 | 157 | 7 s |
| 2 | 49a5cbd | 191.31 MHz | 203 | 157 | 7 s |
| 1 | a3b4a18 | 206.19 MHz | 279 | 166 | 8 s |
| 2 | a3b4a18 | 212.04 MHz | 279 | 166 | 9 s |

On 49a5cbd the sequencer was lower out of context, because the prediction
of the phase 2 state read the taps through their multiplexers and was its
longest cone (5.87 ns on seed 1, 17 steps). Commit a3b4a18 reads the taps
from registers that hold their next value and keeps the guard's "more than
one cycle left" flag in a register, and the figures return to about the
level before the change. Both commits meet the 160 MHz aim on both seeds.

## Whole design

The paths that missed run to the links at the edges of the die, which a unit
placed alone cannot show, so the whole design was placed and routed on
grade 8, seed 1, with `PNR_EXPLORE=1 make pnr GRADE=8 SEED=1`, and listed
with `scripts/setup_paths.py RUN --margin 0.8 --paths 30`. Neither run
contains the envelope, link alignment or bridge changes made elsewhere.

| Commit | clk_dp | Inputs below 0.8 ns | u_seq and line start copies | u_cfg_dp | bandpass coefficient CE |
| --- | --- | --- | --- | --- | --- |
| b-blocks-s1 (35cb0de) | 110.07 MHz | 670 | -0.349 ns | -0.204 ns | -0.767 ns |
| b-blocks-s2 (35cb0de) | 92.52 MHz | 674 | -1.465 ns | 0.067 ns | -0.273 ns |
| 49a5cbd | 103.42 MHz | 373 | -1.260 ns | 0.785 ns | none listed |
| a3b4a18 | 109.11 MHz | 215 | none listed | none listed | none listed |

On 49a5cbd the line start copies and the decision registers still missed by
up to 1.26 ns, from a state register of the sequencer through the frozen,
wait and guard terms and the tap multiplexers into the decision registers. On a3b4a18 no sequencer, line start, `cfg_cdc` or bandpass
coefficient input is below 0.8 ns of slack. clk_dp is then limited by the
envelope (-0.832 ns) and link alignment (-0.682 ns) paths. clk_sram came out
at 132.96 MHz against 133.33 MHz in that run (a path inside `u_store`,
-0.021 ns). A single seed was run, so the clk_dp figures
include placement noise.

`make test` passed 95 of 95 tests on the RTL of commit 49a5cbd. On
a3b4a18 the sequencer's seven unit tests, both linters and `top_short`,
`top_first`, `top_clamp`, `top_freeze_cut`, `top_ctrl_average_spi`,
`top_ctrl_sync_errors`, `top_ctrl_reset_dp`, `top_ctrl_reset_dp_frozen` and
`top_link_fold2` passed with the check in place. The whole suite was not
repeated on a3b4a18.
