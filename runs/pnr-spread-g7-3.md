# Spread g7-3: a second phase_zero_next copy, 0 of 12; reverted

`scripts/spread.sh 7` on a clone of commit 4e8551b: the right-hand links'
gearbox load steps took their own copy of `phase_zero_next`, the phase's
top bit (`ref_rise || slot_phase[1]`), so that the LUT held beside PLL A
would feed only the near load steps and pair with a free one (spread g7-2,
runs/pnr-spread-g7-2.md). The near LUT did pair with a free load step, and
every seed legalised:

    floorplan: g_gearbox.u_gearbox.zero_data_TRELLIS_FF_Q_2 joins its LUT in enc_ref_sync

| Clock | Target | Lowest | Median | Seeds meeting |
| --- | --- | --- | --- | --- |
| clk_link | 120.00 | 96.66 | 108.68 | 0 of 12 |
| clk_dp | 80.00 | 94.32 | 104.45 | 12 of 12 |
| clk_sram | 133.33 | 131.67 | 139.69 | 9 of 12 |
| clk_bridge | 100.00 | 95.55 | 99.67 | 4 of 12 |
| clk_ctrl | 50.00 | 72.87 | 82.74 | 12 of 12 |
| clk_link_q | 120.00 | 130.45 | 170.72 | 12 of 12 |
| word clocks | 120.02 | 140.11 | 165.70 | 12 of 12 |

No seed meets every clock. The far copy is the slot counter's own clear
term, so synthesis shared it with the counter, and the far load step took
it through a second LUT that its held DI partner pulled to slot_mid:

    -2.013 ns  u_slot.u_ref.q_TRELLIS_FF_Q -> g_gearbox.u_gearbox.phase_zero_far_LUT4_D_Z_..._DI
               rtl/common/cdc_sync.sv:14 -> rtl/link/slot_timer.sv:63

clk_bridge fell on the bottom-left group's window (`offer_seen` into the
pad word registers, -0.06 to -0.11 ns) and clk_sram on three seeds, on
paths the change did not touch. The change was reverted (commit 2397d58),
so main's grade 7 netlist is that of spread g7-2 and its grade 8 netlist
that of spread g8-2. The grade 8 spread of 4e8551b was stopped before it
ended. Not tried: a far copy built from duplicated slot timer registers,
which synthesis cannot share with the counter, and a placement of the
gearbox's first load stage that gives each copy one hop.
