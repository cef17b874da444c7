# Spread g8-9: timing repairs of the probe's layout, 11 of 12

Seeds 1 to 12 side by side with `PNR_EXPLORE=1` and the 45-minute stop, as
`make spread GRADE=8` from a clone of commit 496647f (netlist sha256
416f13d9c1bb1f96), with the routed crossing and `enc_ref` checks of every
seed, beside the grade 7 spread (runs/pnr-spread-g7-15.md), the full test
suite (214 passed) and the link out of context (runs/ooc-link-13.md). The
netlist adds to spread g8-8's (runs/pnr-spread-g8-8.md, commit 6ddf613) the
timing repairs made for grade 7: the bridge groups' pick, place and word
bits built for every outcome of their first stage, the header flag without
the skid select, the frame store's registered marker kinds, reset copies
for the bridge pins, the slot phase copies, the register file and each
link's second reset stage, and the link FIFO read from the block RAM's
output register. Later commits before the release change the seeds, run
records and documents only, so this is the released netlist.

| Seed | clk_dp (120.00) | clk_sram (133.33) | clk_bridge (100.00) | clk_ctrl (50.00) | clk_link_q (120.00) | word clocks (120.02) | crossings | enc_ref route (2.0) | missed |
| --- | --- | --- | --- | --- | --- | --- | --- | --- | --- |
| 1 | 124.12 | 156.59 | 126.86 | 79.63 | 345.54 | 216.73 | ok | 1.02 | none |
| 2 | 122.03 | 164.61 | 110.24 | 90.21 | 450.05 | 214.22 | ok | 1.05 | none |
| 3 | 134.66 | 166.17 | 120.03 | 76.49 | 399.68 | 202.76 | ok | 0.99 | none |
| 4 | 134.68 | 168.21 | 123.82 | 83.68 | 434.03 | 211.73 | ok | 0.99 | none |
| 5 | 130.86 | 156.96 | 114.57 | 81.83 | 347.22 | 217.72 | ok | 0.78 | none |
| 6 | 120.88 | 172.86 | 128.70 | 84.15 | 301.02 | 217.91 | ok | 1.21 | none |
| 7 | 119.88 | 156.84 | 111.33 | 85.42 | 451.67 | 200.64 | ok | 1.09 | clk_dp |
| 8 | 129.79 | 168.98 | 125.53 | 75.94 | 444.84 | 211.42 | ok | 0.99 | none |
| 9 | 132.01 | 169.46 | 129.55 | 71.60 | 372.30 | 187.48 | ok | 1.09 | none |
| 10 | 129.68 | 164.37 | 126.87 | 88.87 | 325.31 | 191.39 | ok | 0.99 | none |
| 11 | 133.10 | 172.44 | 131.01 | 77.55 | 358.94 | 225.17 | ok | 0.78 | none |
| 12 | 120.64 | 169.43 | 119.05 | 85.47 | 418.76 | 205.59 | ok | 0.99 | none |

| Clock | Target | Lowest | Median | Seeds meeting |
| --- | --- | --- | --- | --- |
| clk_dp | 120.00 | 119.88 | 129.74 | 11 of 12 |
| clk_sram | 133.33 | 156.59 | 167.19 | 12 of 12 |
| clk_bridge | 100.00 | 110.24 | 124.68 | 12 of 12 |
| clk_ctrl | 50.00 | 71.60 | 82.75 | 12 of 12 |
| clk_link_q | 120.00 | 301.02 | 385.99 | 12 of 12 |
| word clocks | 120.02 | 187.48 | 211.57 | 12 of 12 |

Seeds meeting every clock, crossing and enc_ref bound: 11 of 12 (1, 2, 3, 4, 5, 6, 8, 9, 10, 11, 12)

| Clock, seeds 1 to 12 | Release 2.4 (g8-6) | 6ddf613 (g8-8) | 496647f (g8-9) |
| --- | --- | --- | --- |
| clk_dp | 114.03 / 127.55 / 10 | 117.88 / 133.11 / 11 | 119.88 / 129.74 / 11 |
| clk_sram | 160.69 / 171.29 / 12 | 141.86 / 170.75 / 12 | 156.59 / 167.19 / 12 |
| clk_bridge | 113.52 / 124.88 / 12 | 106.69 / 120.63 / 12 | 110.24 / 124.68 / 12 |
| every clock | 10 of 12 | 11 of 12 | 11 of 12 |

Lowest / median in MHz, and seeds meeting.

The one miss is clk_dp on seed 7 by 0.009 ns, chain 3's low-pass
`load_copy` into the LSR of its history registers
(`scripts/setup_paths.py`), a unit these changes do not touch. Every seed
bounds all crossing groups and Gray pointers, and `enc_ref` reaches its
first register within the 2.0 ns bound.

Committed grade 8 seed for `scripts/release.sh`: seed 4, whose smallest
relative margin over every clock is the largest of the eleven that meet
(clk_dp 134.68 MHz, 12.2%; seed 3 follows at 134.66 MHz). The release's
fixed seeds beside it are 1, 2 and 3, which all meet here.

![placement, spread g8-9 seed 4](img/pnr-spread-g8-9.png)
