# ooc-sequencer-1: line sync outcome decided a cycle ahead

In the whole-design run b-blocks-s2 the sequencer's slot end missed clk_dp by
1.47 ns on its way to the links' line start copies, and by 1.22 ns to the
sequencer's own clock enables. The path started at the sequencer's copy of
the slot phase and went through the whole outcome decision (enable, frozen,
wait for frame sync, busy, guard count, transmit count against
TRANSMITS_PER_FRAME) before it crossed the die to the four links. In
b-blocks-s1 the same cone missed by 0.35 ns from a state register.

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

Out of context the sequencer is lower after the change, because the
prediction of the phase 2 state is now the longest cone inside it
(5.87 ns on seed 1, 17 steps, from a state register through the frame end
terms into the transmit counter). It still meets the 160 MHz aim on both
seeds. The paths that missed run to the links at the edges of the die, and
a unit placed alone cannot show them. The whole-design check of those paths
is a routed run and `scripts/setup_paths.py`, which this record does not
cover.

The sequencer's seven unit tests, both linters and the top-level cases
`top_short`, `top_freeze_cut`, `top_ctrl_average_spi`,
`top_ctrl_sync_errors`, `top_ctrl_probe_reload`, `top_ctrl_reset_dp`,
`top_ctrl_reset_dp_frozen`, `top_link_power_down` and `top_link_fold2`
passed on commit 49a5cbd with the check in place.
