# Run m5, grade 8: sequencer reset copy, link sweep compares registered

Netlist of commit 2f59de2 (19,964 LUT4, 5,678 CCU2C, 47,245 FF, 114 DP16KD,
84 MULT18X18D): run m4's netlist with the sequencer's own copy of rst_dp's
last stage, the chain bands of the grade 7 floorplan, and the link sweep's
step compares and tap marks loaded with their steps.
`scripts/pnr.sh 8 SEED` with `PNR_EXPLORE=1`, seeds 1 to 8 side by side
beside the three grade 7 seeds of runs/pnr-g7-1.md and a `make test`, 1,449
to 1,748 s each.

![placement, seed 3](img/pnr-g8-17.png)

| Seed | clk_dp | clk_sram | clk_bridge | clk_ctrl | inputs missing clk_dp | seconds |
| --- | --- | --- | --- | --- | --- | --- |
| 1 | 108.73 | 158.76 | 120.61 | 85.02 | 6 | 1513 |
| 2 | 118.47 | 148.10 | 116.16 | 97.95 | 2 | 1748 |
| 3 | 124.05 | 162.42 | 107.28 | 93.58 | 0 | 1503 |
| 4 | 116.17 | 155.52 | 127.11 | 91.48 | 4 | 1545 |
| 5 | 120.25 | 147.80 | 121.62 | 92.46 | 0 | 1484 |
| 6 | 123.84 | 138.26 | 116.02 | 88.46 | 0 | 1579 |
| 7 | 108.55 | 165.62 | 120.25 | 92.45 | 10 | 1449 |
| 8 | 117.40 | 157.73 | 122.49 | 94.29 | 2 | 1468 |

Seeds 3, 5 and 6 meet every clock, the word clocks and clk_link_q with
room (lowest 174.58 and 315.46 MHz). On those three the routed crossing
check passes (38 groups, none unknown) and `scripts/hold_report.py` finds
no negative hold slack. The sequencer's reset, the worst input of run m4
seed 6, is gone from every seed. Of seeds 1 to 4, which the release runs,
only seed 3 meets clk_dp, so the release would still fail. The misses,
from `scripts/setup_paths.py RUN --margin 0`:

```
m5 s1  u_acq                     -0.864  held flag -> priority select -> wr_word
       g_link[0].u_link.u_align  -0.137  state -> eight LUTs -> state enable
       g_chain[0].u_demod        -0.020  bandpass out_valid -> trig table read
m5 s2  g_slot_copy[5]            -0.108  first_early -> first stage, placed at the sequencer
       u_bf.g_beam[3].u_delay    -0.004  weight write data
m5 s4  g_link[0].u_link.u_align  -0.275  state -> eight LUTs -> state enable
m5 s7  g_link[0].u_link.u_align  -0.879  timer marks -> eclk_stop
       u_bf.g_beam[1].u_delay    -0.324  phase_1 -> every group's step multiplexer
m5 s8  g_slot_copy[5]            -0.185  as on s2
       g_link[3].u_link.u_align  -0.163  link control
```

On seed 4 the state path runs through eight LUT levels, all within five
tiles at the left edge, with 6.58 ns of its 8.61 ns in routing (up to
1.21 ns a hop among the line buffers). On seeds 2 and 8 every stage of the
sequencer's slot copy sits at the sequencer (X 102, Y 31), so the first hop
from the slot timer beside PLL A crosses the die in 8.4 ns.

Fixes for the next netlist: the acquisition packer's take becomes a one-hot
select and an AND-OR of the held words (proven equal by yosys's
equivalence passes), each beamformer delay group takes its own head phase,
and the floorplan holds the middle stage of the slot copies for links 2 and
3, the beamformer and the sequencer mid-die. The link control's state
update is the remaining depth.
