# Spread g7-4: a far copy of phase_zero_next of its own, 6 of 12

`scripts/spread.sh 7` equivalent (seeds 1 to 12 side by side,
`PNR_EXPLORE=1`, 45-minute stop) on commit 9a07d47. The load steps of
links 2 and 3 take `phase_zero_far`, `ref_rise || (slot_phase[1] &&
!(slot_phase[0] && ref_prev))`, which differs from `phase_zero_next` only in
the unreachable phase 3, so synthesis keeps it as a LUT of its own; the
floorplan holds it in slot_mid with the two load steps. Netlist sha256
a0481044ce844c61. The near LUT now pairs with a free load step:

    floorplan: g_gearbox.u_gearbox.zero_data_TRELLIS_FF_Q_1 joins its LUT in enc_ref_sync
    floorplan: 9 cells in slot_mid

Every seed legalised; place and route took 1,186 to 1,339 s a seed with 24
runs on 15 cores.

| Seed | clk_link (120.00) | clk_dp (80.00) | clk_sram (133.33) | clk_bridge (100.00) | clk_ctrl (50.00) | clk_link_q (120.00) | word clocks (120.02) | missed |
| --- | --- | --- | --- | --- | --- | --- | --- | --- |
| 1 | 116.82 | 90.96 | 131.91 | 104.77 | 84.91 | 168.63 | 160.77 | clk_link, clk_sram |
| 2 | 107.09 | 104.43 | 138.39 | 104.62 | 81.02 | 206.78 | 174.98 | clk_link |
| 3 | 115.30 | 105.22 | 144.05 | 107.96 | 87.15 | 181.95 | 180.08 | clk_link |
| 4 | 125.90 | 106.69 | 146.37 | 101.97 | 74.83 | 144.13 | 173.43 | none |
| 5 | 125.58 | 110.38 | 147.73 | 115.49 | 86.41 | 168.18 | 153.23 | none |
| 6 | 128.07 | 111.47 | 147.58 | 91.86 | 78.60 | 111.11 | 173.22 | clk_bridge, clk_link_q |
| 7 | 126.95 | 111.84 | 148.17 | 104.44 | 77.48 | 179.53 | 163.32 | none |
| 8 | 108.83 | 91.85 | 140.61 | 102.28 | 80.48 | 173.43 | 155.98 | clk_link |
| 9 | 133.33 | 101.80 | 141.16 | 105.34 | 81.45 | 161.24 | 167.93 | none |
| 10 | 130.53 | 99.63 | 152.74 | 106.64 | 84.50 | 159.08 | 151.91 | none |
| 11 | 132.54 | 99.96 | 143.45 | 109.02 | 96.96 | 181.29 | 165.84 | none |
| 12 | 120.57 | 107.39 | 147.86 | 101.68 | 76.11 | 115.15 | 157.11 | clk_link_q |

| Clock | Target | Lowest | Median | Seeds meeting |
| --- | --- | --- | --- | --- |
| clk_link | 120.00 | 107.09 | 125.74 | 8 of 12 |
| clk_dp | 80.00 | 90.96 | 104.82 | 12 of 12 |
| clk_sram | 133.33 | 131.91 | 145.21 | 11 of 12 |
| clk_bridge | 100.00 | 91.86 | 104.70 | 11 of 12 |
| clk_ctrl | 50.00 | 74.83 | 81.24 | 12 of 12 |
| clk_link_q | 120.00 | 111.11 | 168.41 | 10 of 12 |
| word clocks | 120.02 | 151.91 | 164.58 | 12 of 12 |

Seeds meeting every clock: 6 of 12 (4, 5, 7, 9, 10, 11)

Against spread g7-2 (1 of 12, clk_link median 113.53 MHz) the gearbox's
two long hops are gone. What the twelve seeds show next
(`scripts/setup_paths.py --clock clk_link`):

| Seed | Worst clk_link input | Slack |
| --- | --- | --- |
| 2 | `rst_link` register to the gearbox load step of link 1 (LSR) | -1.005 ns |
| 8 | `rst_link` to a payload enable of link 0 (LSR) | -0.856 ns |
| 8 | `rst_link` to the middle stage of the sequencer's slot copy (LSR) | -0.852 ns |
| 3 | near `phase_zero_next` to the load step of link 0 (M) | -0.340 ns |
| 3 | link 3 control, `reading_next` to the step decision (DI) | -0.245 ns |
| 1 | link 3 control, `reading_next` to the step decision (DI) | -0.227 ns |

The `rst_link` register feeds the register file's link side (51), the
configuration crossing (30), the gearbox (26) and the slot copies, and
sits among the control units, so the gearbox's marks beside PLL A and its
payload enables at both die edges are a long hop away. At FOLD 2 the
beamformer's and sequencer's slot copies have no loads, but their kept
near and middle stages were still built, placed and timed. clk_link_q
missed on seeds 6 and 12 on a half-cycle path of link 2's word-toggle
samples (3.71 ns of routing from `three_quarter_sample` to the phase
decision), which are not held (known issue 24), and clk_bridge on seed 6
on the parser's take into the request pop (-0.89 ns).

Fix that followed (spread g7-5): the gearbox's link side takes the slot
timer's reset copy beside PLL A, its payload enables take no reset, and at
FOLD 2 only the links' slot copies are built.

The grade 8 netlist of the same commit (sha256 bdafa296db90d7e2; the
tied-off copy changes abc9's mapping) met every clock on 12 of 12 seeds,
clk_dp 123.44 to 140.39 MHz, median 133.36.

![placement, spread g7-4 seed 4](img/pnr-spread-g7-4.png)
