# Run m7, grade 8: one-hot link control, grade 7 gearbox enables

Netlist of commit 6f09ad4 (19,920 LUT4, 5,678 CCU2C, 47,371 FF, 114 DP16KD,
84 MULT18X18D): the release netlist of commit 953144b with the links'
alignment control on a one-hot state (runs/ooc-link-7.md) and the grade 7
gearbox's load enables, which leave the grade 8 logic as it was.
`scripts/pnr.sh 8 SEED` with `PNR_EXPLORE=1`, seeds 1 to 8 side by side
beside release run 3 and a `make test`, 1,063 to 1,190 s each. The two
grade 7 seeds started beside them stopped in the floorplan script, whose
count of slot copy middle stages found none for the beamformer: at FOLD 2
the beamformer and sequencer take the gearbox's phase, and their copies
are removed in synthesis. The script now expects links 2 and 3 only at
FOLD 2.

![placement, seed 2](img/pnr-g8-19.png)

| Seed | clk_dp | clk_sram | clk_bridge | clk_ctrl | clk_link_q | inputs missing | seconds |
| --- | --- | --- | --- | --- | --- | --- | --- |
| 1 | 131.77 | 150.67 | 137.08 | 85.11 | 324.68 | 0 | 1190 |
| 2 | 133.16 | 162.81 | 110.19 | 91.27 | 319.49 | 0 | 1177 |
| 3 | 115.47 | 163.32 | 113.69 | 89.24 | 323.62 | 9 | 1063 |
| 4 | 108.65 | 155.62 | 90.37 | 90.80 | 380.52 | 50 | 1123 |
| 5 | 110.82 | 142.98 | 108.07 | 90.08 | 273.37 | 9 | 1073 |
| 6 | 107.22 | 143.99 | 119.06 | 85.93 | 337.84 | 11 | 1121 |
| 7 | 129.85 | 135.69 | 112.31 | 80.08 | 380.52 | 0 | 1102 |
| 8 | 131.18 | 149.75 | 124.24 | 95.77 | 307.31 | 0 | 1181 |

No input of the link control misses on any seed, and the four seeds that
meet every clock reach 129.85 to 133.16 MHz, against 120.55 to 127.81 on
run m6. The other four miss elsewhere, by more than before:

```
m7 s3  g_chain[3].u_bandpass      -0.440  valid_q -> pair registers (8 inputs)
       u_bf                       -0.327  delay reset -> align_tail
m7 s4  u_bridge (clk_bridge)      -1.101  table FIFO wr_ptr -> level compare -> in_data enables (34)
       u_acq                      -0.871  held words -> take -> wr_word (12)
m7 s5  phase_early                -0.691  rst_link -> its reset, beside PLL A
       u_acq                      -0.690
       u_bf.g_beam[3]             -0.339
m7 s6  u_acq                      -0.994  held word -> six LUTs -> wr_word (11)
```

On seed 6 the acquisition take is six LUT levels with 7.85 ns of its
9.33 ns in routing, with hops of 2.11 and 2.58 ns over four tiles in the
chain band. The fixes for the next netlist: the take in two register
steps (one more cycle into the FIFO), the dual-clock FIFO's full flag
registered from the pointers' next values, and a copy of rst_link's last
stage for the slot timer's corner. The crossing, hold and I/O checks were
not run on these seeds.
