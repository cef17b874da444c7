# Spread g7-2: grade 7 legalises, but 1 of 12 seeds meets clk_link

`scripts/spread.sh 7` on a clone of commit 799c48b: the demodulator's
product register in the fabric at FOLD 2, the ring write slot and offsets
start of run xdemod's paths, and the floorplan's new rule for LUT pairs.

## Why grade 7 stalled

Before this rule the same netlist (commit febbdaa) stalled in strict
legalisation on all twelve seeds again. The heap placer, tried on the same
netlist, stopped with the cause:

    ERROR: Unable to find legal placement for cell
    'g_gearbox.u_gearbox.phase_zero_next_LUT4_Z' of type 'TRELLIS_COMB' after
    130190627 attempts, check constraints and utilisation.

The floorplan holds the `phase_zero_next` LUT beside PLL A. The packer
pairs a LUT with the flip-flop that takes its output on DI, and on febbdaa
(and on the netlist of spread g7-1) that partner was a gearbox load step of
a right-hand link, held in slot_mid. A pair in two regions has no legal
place. On the netlists that legalised (runs g7x, xdemod, and one more build
with the offsets start undone, yoi) the partner was a free flip-flop. A
nextpnr pre-place script printed each LUT's DI partner and confirmed both
cases. The floorplan now gives a held LUT's free DI partner the LUT's
region and moves a LUT with a held partner to the partner's region.

## Result

All twelve seeds legalised and routed. With its partner held in slot_mid,
the LUT moved there, and the gearbox path took two long hops:

| Clock | Target | Lowest | Median | Seeds meeting |
| --- | --- | --- | --- | --- |
| clk_link | 120.00 | 105.63 | 113.53 | 1 of 12 |
| clk_dp | 80.00 | 99.86 | 107.06 | 12 of 12 |
| clk_sram | 133.33 | 134.81 | 140.67 | 12 of 12 |
| clk_bridge | 100.00 | 101.51 | 110.72 | 12 of 12 |
| clk_ctrl | 50.00 | 76.51 | 84.47 | 12 of 12 |
| clk_link_q | 120.00 | 146.71 | 174.56 | 12 of 12 |
| word clocks | 120.02 | 149.01 | 171.77 | 12 of 12 |

Seed 8 alone meets every clock. The worst inputs of seeds 4 and 12:

    -1.006 ns  phase_early_... -> g_gearbox.u_gearbox.zero_data_TRELLIS_FF_Q_2/M
    -1.134 ns  phase_early_... -> g_gearbox.u_gearbox.load_middle_TRELLIS_FF_Q/M

A second copy of `phase_zero_next` for the right-hand links was tried next
and reverted (runs/pnr-spread-g7-3.md), so this is the grade 7 netlist of
main, and seed 8, the only seed that meets every clock, is the committed
grade 7 seed in `scripts/release.sh`. Seeds 1, 2 and 3, fixed beside it,
miss clk_link, so a grade 7 release of this netlist would fail its closure
row.

![placement, spread g7-2 seed 8](img/pnr-spread-g7-2.png)
