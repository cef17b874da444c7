# Run m3, grade 8: binary link control, abc9 delay target and the datapath fixes

Netlist of commit 61e4bce (19,896 LUT4, 5,678 CCU2C, 47,182 FF, 114 DP16KD,
84 MULT18X18D): the binary link control (runs/pnr-g8-13.md), abc9's delay
target and the three-stage slot copies, with the chain and beamformer fixes
(low-pass `flush_due`, the table FIFO's fetch, per-group bank addresses and
line buffer phase copies, beamformer reset copies, chain multiplier operand
registers inside the DSPs) and the grade 7 gearbox reset. `scripts/pnr.sh 8
SEED` with `PNR_EXPLORE=1`, seeds 1 to 8 side by side, 685 to 851 s each,
from an export of the commit.

![placement, seed 1](img/pnr-g8-15.png)

| Seed | clk_dp | clk_sram | clk_bridge | clk_ctrl | inputs missing clk_dp | inputs missing clk_bridge |
| --- | --- | --- | --- | --- | --- | --- |
| 1 | 124.01 | 147.95 | 121.36 | 95.04 | 0 | 0 |
| 2 | 110.11 | 164.93 | 105.51 | 91.34 | 18 | 0 |
| 3 | 116.60 | 151.13 | 97.83 | 87.94 | 12 | 8 |
| 4 | 114.40 | 157.18 | 104.66 | 98.21 | 7 | 0 |
| 5 | 110.53 | 150.65 | 118.06 | 103.36 | 17 | 0 |
| 6 | 118.25 | 153.94 | 112.02 | 97.99 | 7 | 0 |
| 7 | 108.41 | 150.63 | 111.61 | 88.92 | 36 | 0 |
| 8 | 115.11 | 169.69 | 95.46 | 94.19 | 12 | 26 |

Seed 1 meets every clock, clk_dp at 124.01 MHz and the word clocks at 180.05
MHz or more, the first run to do so. The link control leads on one seed
only. `scripts/setup_paths.py` on the others:

```
m3 s2  u_acq                     -0.749  reset copy through a held flag's reset into wr_word
       u_table_fanout.g_chain[0] -0.699  loader valid -> kind and beam decode -> entry enable
m3 s3  g_chain[3].u_bandpass     -0.614  pre-add carry chain and route -> DSP A input register
       u_tables.u_fifo.u_ram     -0.278  (clk_bridge) FIFO write through the Gray decode
m3 s4  g_chain[3].u_bandpass     -0.609  as on s3
m3 s5  u_bf.g_link[2].u_linebuf  -0.714  link 2's live gate -> LSR of sample_q
m3 s6  g_chain[2].u_bandpass     -0.274  as on s3
m3 s7  g_link[2].u_link.u_align  -0.891  link control, 33 inputs
m3 s8  g_chain[1].u_bandpass     -0.725  as on s3
       u_bridge, u_tables        -0.476  (clk_bridge) bridge input enable after the Gray decode
```

The operand registers inside the chain multipliers put the bandpass's
pre-add (a multiplexer and an 18-bit carry chain) and the route to the DSP
in one cycle ahead of the DSP's 42 ps input setup, which five seeds miss.
The fixes in the next netlist: the bandpass keeps its operand registers in
the fabric and uses the DSP's output register (2.64 ns of A setup, 0.58 ns
clock to out), the chains' table entry copies load in every cycle, the
table FIFO registers its decoded read pointer, and the line buffers gate
the samples with a live copy per channel. The acquisition's reset path and
the link control of seed 7 are left. The routed crossing and hold checks
were not run on these seeds.
