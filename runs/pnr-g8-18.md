# Run m6, grade 8: acquisition take, delay group phase, slot copy middle stages

Netlist of commit dc5d18c (19,993 LUT4, 5,678 CCU2C, 47,331 FF, 114 DP16KD,
84 MULT18X18D): run m5's netlist with the acquisition packer's take as a
one-hot select and an AND-OR of the held words, a head phase copy for each
beamformer delay group, the sequencer's slot copy without its unused first
mark, and the middle stage of the slot copies for links 2 and 3, the
beamformer and the sequencer held mid-die (region `slot_mid`, X 56 to 84,
Y 24 to 44). `scripts/pnr.sh 8 SEED` with `PNR_EXPLORE=1`, seeds 1 to 8
side by side, 1,134 to 1,268 s each.

The first attempt at this run stopped in the floorplan script before
placement: its count of middle stages found 13 registers where 12 were
expected, because yosys names some link registers after the slot copy nets
and the match was by prefix. The script now takes the exact Q net name, and
the run found 11 (three for each link and the beamformer, two for the
sequencer).

![placement, seed 4](img/pnr-g8-18.png)

| Seed | clk_dp | clk_sram | clk_bridge | clk_ctrl | inputs missing clk_dp | seconds |
| --- | --- | --- | --- | --- | --- | --- |
| 1 | 105.78 | 161.73 | 118.81 | 93.20 | 15 | 1268 |
| 2 | 113.12 | 156.89 | 126.06 | 94.57 | 5 | 1255 |
| 3 | 121.55 | 154.68 | 132.91 | 93.39 | 0 | 1159 |
| 4 | 127.81 | 146.65 | 114.57 | 93.21 | 0 | 1168 |
| 5 | 120.55 | 158.00 | 122.67 | 100.99 | 0 | 1134 |
| 6 | 125.31 | 157.13 | 110.99 | 88.46 | 0 | 1158 |
| 7 | 113.53 | 134.32 | 129.50 | 91.36 | 3 | 1218 |
| 8 | 118.43 | 164.26 | 129.84 | 94.58 | 3 | 1226 |

Seeds 3 to 6 meet every clock, and for the first time two of seeds 1 to 4
do (3 and 4), which is what the release asks. The word clocks and
clk_link_q keep their room (lowest 307.69 MHz for clk_link_q on seed 4).
Seed 4 becomes the committed seed. No acquisition, beamformer or slot copy
path misses by more than 0.02 ns on any seed. What is left is the links'
alignment control alone:

```
m6 s1  g_link[2].u_link           -1.121  state -> enable and tap enables
       g_link[2].u_link.u_align   -0.540  (11 inputs)
m6 s2  g_link[2].u_link           -0.507  timer marks -> enables
m6 s7  g_link[2].u_link.u_align   -0.475  state -> tap enable
m6 s8  g_link[3].u_link.u_align   -0.111  -> upper_moved
       u_acq                      -0.018  take -> wr_word
```

The crossing, hold and I/O checks of seeds 1 to 4 run in the release
(runs/release-g8-3.md). They were not run on seeds 5 to 8.
