# Spread g8-5: the repaired design, 9 of 12

Seeds 1 to 12 side by side with `PNR_EXPLORE=1` and the 45-minute stop,
as `make spread GRADE=8` from a clone of commit ed50c7d, with the routed
crossing check and the `enc_ref` route check of every seed. The netlist
(sha256 caa450277d149c1c) carries every design repair of this release:
the readback drop and the tail report with its `usb_clk` pin samples in
the frame store and bridge, the frame copy of the LOG settings, the
sequencer's input window, the link control's outcomes for moved frames
and lost clocks, the bridge's write hold and parity shift, PLL B at
666.67 MHz, PLL C at 700 MHz and PLL D for `clk_ctrl`. Place and route
took about 30 minutes a seed, with the grade 7 spread and `make test`
beside it on 15 cores. The commit after it adds only tests and documents,
so the netlist is that of the release commit.

| Seed | clk_dp (120.00) | clk_sram (133.33) | clk_bridge (100.00) | clk_ctrl (50.00) | clk_link_q (120.00) | word clocks (120.02) | crossings | enc_ref route (2.0) | missed |
| --- | --- | --- | --- | --- | --- | --- | --- | --- | --- |
| 1 | 128.19 | 175.81 | 131.79 | 81.56 | 332.01 | 205.55 | ok | 0.99 | none |
| 2 | 127.70 | 173.34 | 130.06 | 83.82 | 277.01 | 216.64 | ok | 1.24 | none |
| 3 | 132.86 | 164.26 | 127.28 | 91.67 | 325.10 | 186.36 | ok | 0.96 | none |
| 4 | 132.91 | 185.08 | 127.19 | 83.54 | 293.26 | 214.04 | ok | 1.09 | none |
| 5 | 113.61 | 163.32 | 124.42 | 95.68 | 351.12 | 211.95 | ok | 0.80 | clk_dp |
| 6 | 133.87 | 162.02 | 122.40 | 84.82 | 276.24 | 216.73 | ok | 0.99 | none |
| 7 | 129.72 | 173.55 | 130.09 | 78.22 | 363.11 | 187.27 | ok | 0.78 | none |
| 8 | 125.91 | 181.46 | 107.97 | 84.76 | 312.30 | 195.24 | ok | 0.60 | none |
| 9 | 116.77 | 163.43 | 126.89 | 89.74 | 273.67 | 200.72 | ok | 1.10 | clk_dp |
| 10 | 128.60 | 175.10 | 124.88 | 95.79 | 311.92 | 218.48 | ok | 0.86 | none |
| 11 | 115.27 | 173.16 | 127.63 | 87.61 | 291.89 | 209.73 | ok | 1.14 | clk_dp |
| 12 | 131.35 | 170.71 | 123.35 | 82.94 | 325.10 | 213.40 | ok | 0.99 | none |

| Clock | Target | Lowest | Median | Seeds meeting |
| --- | --- | --- | --- | --- |
| clk_dp | 120.00 | 113.61 | 128.39 | 9 of 12 |
| clk_sram | 133.33 | 162.02 | 173.25 | 12 of 12 |
| clk_bridge | 100.00 | 107.97 | 127.04 | 12 of 12 |
| clk_ctrl | 50.00 | 78.22 | 84.79 | 12 of 12 |
| clk_link_q | 120.00 | 273.67 | 312.11 | 12 of 12 |
| word clocks | 120.02 | 186.36 | 210.84 | 12 of 12 |

Seeds meeting every clock, crossing and enc_ref bound: 9 of 12 (1, 2, 3, 4, 6, 7, 8, 10, 12)

The three misses are all clk_dp in the receive chains, on the valid flags
that fan out into the chain's stages (`scripts/setup_paths.py`):

| Seed | Worst input | Slack |
| --- | --- | --- |
| 5 | bandpass `valid_q` enable into the pair registers of `g_mult[0]`, chain 1 | -0.616 ns |
| 9 | bandpass rounding `out_valid` into the demodulator table output register, chain 0 | -0.231 ns |
| 11 | low-pass rounding `out_valid` into `iq_index`, chain 0 | -0.545 ns |

None of the three touches a changed unit. Release 2.2's netlist met on all
twelve seeds (runs/pnr-spread-g8-3.md), so the aim of 9 of 12 holds with
no seed to spare. Every seed bounds all 38 crossing groups and its 16 Gray
pointers, the `usb_clk` pin samples route in 0.77 to 2.07 ns (bound 0.4 to
2.6 ns), and `enc_ref` reaches its first register in 0.60 to 1.24 ns
(bound 2.0 ns).

Committed grade 8 seed for `scripts/release.sh`: seed 6, whose smallest
margin over every clock is the largest of the nine that meet (clk_dp
133.87 MHz, 11.6%). The release's fixed seeds beside it are 1, 2 and 3,
all of which meet here.

![placement, spread g8-5 seed 6](img/pnr-spread-g8-5.png)
