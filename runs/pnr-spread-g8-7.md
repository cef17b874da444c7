# Spread g8-7: FCO probe, 11 of 12

Seeds 1 to 12 side by side with `PNR_EXPLORE=1` and the 45-minute stop, as
`make spread GRADE=8` from a clone of commit bc18625 (netlist sha256
8f0c872ec121fa1f), with the routed crossing and `enc_ref` checks of every
seed. The netlist has the FCO probe on untrained taps in every link (link
chapter, FCO at an untrained tap), `steady` and the window check as
registers, and LOADN held low in `rst_link`. The grade 7 spread and the
full test suite ran beside it. It is not the released netlist: the phase
detector change that followed the grade 7 spread (runs/pnr-spread-g7-11.md)
moves every seed.

| Seed | clk_dp (120.00) | clk_sram (133.33) | clk_bridge (100.00) | clk_ctrl (50.00) | clk_link_q (120.00) | word clocks (120.02) | crossings | enc_ref route (2.0) | missed |
| --- | --- | --- | --- | --- | --- | --- | --- | --- | --- |
| 1 | 125.19 | 176.62 | 127.34 | 78.70 | 313.68 | 229.62 | ok | 0.99 | none |
| 2 | 140.02 | 182.72 | 107.00 | 78.31 | 351.12 | 209.60 | ok | 1.09 | none |
| 3 | 128.02 | 169.84 | 124.89 | 73.64 | 323.21 | 198.37 | ok | 1.09 | none |
| 4 | 126.95 | 183.99 | 119.92 | 83.34 | 313.28 | 224.62 | ok | 1.09 | none |
| 5 | 124.91 | 175.62 | 126.79 | 76.59 | 323.42 | 210.44 | ok | 0.96 | none |
| 6 | 123.96 | 178.54 | 113.60 | 84.77 | 363.37 | 208.68 | ok | 0.58 | none |
| 7 | 137.27 | 167.42 | 126.82 | 81.65 | 324.68 | 213.72 | ok | 0.58 | none |
| 8 | 119.79 | 166.83 | 136.33 | 81.67 | 307.69 | 219.93 | ok | 0.99 | clk_dp |
| 9 | 125.06 | 163.80 | 117.98 | 78.81 | 333.33 | 210.66 | ok | 0.77 | none |
| 10 | 137.44 | 173.01 | 127.93 | 82.10 | 256.94 | 211.91 | ok | 0.99 | none |
| 11 | 145.03 | 158.55 | 125.61 | 90.69 | 318.07 | 212.00 | ok | 0.99 | none |
| 12 | 121.74 | 152.91 | 117.18 | 82.54 | 352.86 | 221.53 | ok | 0.99 | none |

| Clock | Target | Lowest | Median | Seeds meeting |
| --- | --- | --- | --- | --- |
| clk_dp | 120.00 | 119.79 | 126.07 | 11 of 12 |
| clk_sram | 133.33 | 152.91 | 171.42 | 12 of 12 |
| clk_bridge | 100.00 | 107.00 | 125.25 | 12 of 12 |
| clk_ctrl | 50.00 | 73.64 | 81.66 | 12 of 12 |
| clk_link_q | 120.00 | 256.94 | 323.31 | 12 of 12 |
| word clocks | 120.02 | 198.37 | 211.95 | 12 of 12 |

Seeds meeting every clock, crossing and enc_ref bound: 11 of 12 (1, 2, 3, 4, 5, 6, 7, 9, 10, 11, 12)

The one miss is clk_dp on seed 8, -0.015 ns, on `rst_link_slot` into the
reset of a slot copy's `near_first` register (`scripts/setup_paths.py`), a
path this change does not touch. Release 2.4's netlist met on 10 of 12
(runs/pnr-spread-g8-6.md). Every seed bounds all crossing groups and Gray
pointers, and `enc_ref` reaches its first register in 0.58 to 1.09 ns
(bound 2.0 ns).

![placement, spread g8-7 seed 2](img/pnr-spread-g8-7.png)
