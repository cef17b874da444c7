# Run m4, grade 8: bandpass product registers in the DSPs, line buffer live copies

Netlist of commit 5907198 (19,963 LUT4, 5,678 CCU2C, 47,220 FF): run m3's
netlist with the bandpass's operand registers back in the fabric and its
product register inside the MULT18X18D, the chains' table entry copies
loaded in every cycle, the table FIFO's decoded read pointer registered,
and the line buffers gating the samples with a live copy per channel.
`scripts/pnr.sh 8 SEED` with `PNR_EXPLORE=1`, seeds 1 to 8 side by side,
700 to 903 s each.

![placement, seed 4](img/pnr-g8-16.png)

| Seed | clk_dp | clk_sram | clk_bridge | clk_ctrl | inputs missing clk_dp |
| --- | --- | --- | --- | --- | --- |
| 1 | 115.94 | 161.73 | 113.73 | 97.07 | 2 |
| 2 | 112.22 | 177.12 | 122.65 | 95.13 | 6 |
| 3 | 117.97 | 151.61 | 130.02 | 95.98 | 2 |
| 4 | 125.03 | 149.61 | 130.17 | 93.41 | 0 |
| 5 | 113.39 | 144.11 | 121.39 | 93.27 | 9 |
| 6 | 108.24 | 151.01 | 117.33 | 96.38 | 37 |
| 7 | 109.93 | 162.02 | 118.93 | 93.70 | 3 |
| 8 | 111.23 | 170.24 | 134.81 | 99.33 | 10 |

clk_bridge now meets on all eight seeds (lowest 113.73 MHz, against misses
on two of eight in run m3), and no bandpass, line buffer or table path is
left. Seed 4 meets every clock. The misses on the others are few:

```
m4 s1  g_link[3].u_link.u_align  -0.292  control, eight LUTs and a PFUMX
m4 s2  u_acq                     -0.578  reset copy through a held flag's reset into wr_word
       g_link[3].u_link.u_align  -0.346  enabled -> tap enable
       g_chain[3].u_demod        -0.186  bandpass out_valid -> the trig table read register
m4 s3  g_chain[3].u_demod        -0.144  as on s2
       u_acq                     -0.063  as on s2
m4 s5  g_link[3].u_link          -0.486  link control
m4 s6  u_seq                     -0.906  rst_dp -> 37 reset inputs of the sequencer
m4 s7  g_slot_copy[5]            -0.764  first_early -> the sequencer copy's first stage,
                                         placed beside the sequencer
m4 s8  g_link[2].u_link.u_align  -0.657  control
```

The link control is still eight LUT levels deep on some seeds, and the
placer puts the slot copy stages next to their user, so the first hop from
the slot timer stays long. The next netlist gives the sequencer a copy of
rst_dp's last stage. The routed crossing and hold checks were not run on
these seeds.
