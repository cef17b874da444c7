# Runs d and e, grade 8: fanout fixes, and a second link pass left out

Run d is the netlist of commit de9ed7c (19,826 LUT4, 47,488 FF), which adds to run c the sequencer's
line sync worked out a cycle ahead, the registered table write enables of
the chains, `cfg_cdc`'s registered capture compare, and the beamformer's
per-group weight writes and line buffer clears. The RTL of the release
commits after it is the same. Run e is run d plus a second pass on the
link's control (branch not merged): every count, tap and window decision of
`link_align` read from a register, proven equal to the old control cycle for
cycle in a lockstep testbench over four million cycles on four stimulus
seeds. Seeds 1 to 4 of each side by side, 487 to 574 s a seed.

![placement, d seed 4](img/pnr-g8-10.png)

| Clock | Target MHz | d s1 | d s2 | d s3 | d s4 | e s1 | e s2 | e s3 | e s4 |
| --- | --- | --- | --- | --- | --- | --- | --- | --- | --- |
| clk_dp | 120.00 | 100.24 | 100.66 | 104.42 | 111.46 | 101.13 | 103.32 | 105.25 | 106.54 |
| clk_sram | 133.33 | 158.65 | 145.58 | 164.96 | 163.88 | 140.92 | 129.77 | 153.66 | 140.25 |
| clk_bridge | 100.00 | 123.23 | 110.23 | 125.20 | 109.40 | 116.00 | 108.81 | 104.66 | 111.10 |
| clk_ctrl | 50.00 | 90.11 | 68.36 | 86.52 | 86.49 | 83.58 | 80.78 | 83.30 | 75.58 |
| inputs missing clk_dp | | 56 | 57 | 28 | 19 | | | | |

On d every clock but clk_dp meets on all four seeds, the word clocks at
154.68 MHz or more, and the routed crossing check passes on each (38
groups). The clk_dp misses fell from 91 to 227 inputs a seed on run c to 19
to 57. What is left (`scripts/setup_paths.py`, d seed 1):

```
clk_dp  g_link[3].u_link        -1.643  u_seq slot phase copy -> link 3 line start copy (rx_top.sv:122 -> 232)
clk_dp  copy_phase ..._7        -1.379  slot_timer phase (slot_timer.sv:40) -> a slot phase copy (rx_top.sv:122)
clk_dp  g_link[1].u_link        -1.169  link_align position (link_align.sv:422) -> link enable
clk_dp  g_link[1].u_link.u_align -0.963  link control into itself (link_align.sv:422)
clk_dp  g_chain[3]...u_bandpass -0.847  bandpass active enable (chain_bandpass.sv:105) -> pair registers
```

The slot phase copies and the line start copies are each one register away
from a decision and one route across the die from their users. With the
`enc_ref` synchronizer beside PLL A, the slot timer moved to the corner with
it, so its phase now crosses the die to the copies. Both want one more
register stage at the source, which moves the copies' answer to a resync by
a cycle, and the line start's last LUT (slot end, outcome and busy)
repeated at each link's copy.

Run e gains nothing over d: the mean clk_dp of the four seeds is 104.1 MHz
against 104.2 MHz, the link control still leads on three seeds, and clk_sram
misses on seed 2 (129.77 MHz) from placement noise. Out of context the
second pass gave 159.3 MHz mean over six seeds against 161.5 MHz before
(its record stayed with the branch), because the depth is now in
the state decode itself. We left it out.

## Not checked

Hold and I/O placement on these seeds are in the release run of the same
RTL. Grade 7 was not placed.
