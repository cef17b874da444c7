# Spread g8-8: FCO probe with held phase samples, 11 of 12

Seeds 1 to 12 side by side with `PNR_EXPLORE=1` and the 45-minute stop, as
`make spread GRADE=8` from a clone of commit 6ddf613 (netlist sha256
5647067e2ac43a6a), with the routed crossing and `enc_ref` checks of every
seed. The netlist has the FCO probe on untrained taps with FCO's tap
counted from the MOVE outputs, LOADN held low in `rst_link`, `steady` and
the window check as registers, and both word toggle samples held on the
rising edge before the phase compare (runs/pnr-spread-g7-11.md). The grade
7 spread and the full test suite (214 passed) ran beside it. Later
commits before the release change the seeds, run records and documents
only, so this is the released netlist.

| Seed | clk_dp (120.00) | clk_sram (133.33) | clk_bridge (100.00) | clk_ctrl (50.00) | clk_link_q (120.00) | word clocks (120.02) | crossings | enc_ref route (2.0) | missed |
| --- | --- | --- | --- | --- | --- | --- | --- | --- | --- |
| 1 | 117.88 | 171.91 | 117.91 | 89.30 | 300.66 | 200.88 | ok | 0.63 | clk_dp |
| 2 | 127.93 | 181.13 | 123.58 | 92.39 | 492.61 | 202.80 | ok | 0.99 | none |
| 3 | 131.63 | 163.48 | 127.84 | 84.30 | 445.24 | 210.75 | ok | 0.99 | none |
| 4 | 142.23 | 157.26 | 127.16 | 86.81 | 413.91 | 217.49 | ok | 0.99 | none |
| 5 | 133.80 | 170.85 | 132.35 | 86.67 | 491.16 | 218.25 | ok | 0.78 | none |
| 6 | 132.42 | 180.25 | 119.20 | 92.17 | 361.53 | 208.42 | ok | 0.33 | none |
| 7 | 131.82 | 158.55 | 106.69 | 93.35 | 430.66 | 195.12 | ok | 0.80 | none |
| 8 | 141.82 | 141.86 | 120.69 | 95.20 | 293.60 | 213.04 | ok | 0.99 | none |
| 9 | 135.69 | 168.21 | 115.73 | 83.51 | 353.86 | 206.95 | ok | 0.98 | none |
| 10 | 135.54 | 171.23 | 122.28 | 87.37 | 413.91 | 171.47 | ok | 0.99 | none |
| 11 | 138.85 | 170.65 | 119.39 | 100.13 | 532.48 | 209.86 | ok | 1.13 | none |
| 12 | 132.29 | 177.43 | 120.57 | 76.73 | 370.10 | 218.20 | ok | 1.09 | none |

| Clock | Target | Lowest | Median | Seeds meeting |
| --- | --- | --- | --- | --- |
| clk_dp | 120.00 | 117.88 | 133.11 | 11 of 12 |
| clk_sram | 133.33 | 141.86 | 170.75 | 12 of 12 |
| clk_bridge | 100.00 | 106.69 | 120.63 | 12 of 12 |
| clk_ctrl | 50.00 | 76.73 | 88.34 | 12 of 12 |
| clk_link_q | 120.00 | 293.60 | 413.91 | 12 of 12 |
| word clocks | 120.02 | 171.47 | 209.14 | 12 of 12 |

Seeds meeting every clock, crossing and enc_ref bound: 11 of 12 (2, 3, 4, 5, 6, 7, 8, 9, 10, 11, 12)

The one miss is clk_dp on seed 1, -0.577 ns, on the bandpass of chain 2
(`valid_q` into a multiplier pair register, `scripts/setup_paths.py`),
a unit this change does not touch. Release 2.4's netlist met on 10 of 12
(runs/pnr-spread-g8-6.md) and the probe's first netlist on 11
(runs/pnr-spread-g8-7.md). Every seed bounds all crossing groups and Gray
pointers, and `enc_ref` reaches its first register within the 2.0 ns
bound.

Committed grade 8 seed for `scripts/release.sh`: seed 4, whose smallest
relative margin over every clock is the largest of the eleven that meet
(clk_sram 157.26 MHz, 17.9%). The release's fixed seeds beside it are 1, 2
and 3, of which 2 and 3 meet here.

![placement, spread g8-8 seed 4](img/pnr-spread-g8-8.png)
