# Run g7x: offsets step a cycle after its compare, grade 7

Netlist of commit c42cb76 at grade 7: the link control takes the training's
offsets step a cycle after its compare, from registers alone, works out the
expected training pattern in two registered steps, and gives the branch
flags their own copy of the registered `enable` (link chapter, "Decisions
in two cycles" and "Timing and resources"). The release commit f42c6a5 adds
two review rules to the same change (a disable cancels the compare-cycle
step, `train_done` stays low under a pending request), two gates on
registers already there. Floorplan as in release 2.1. `PNR_EXPLORE=1
scripts/pnr.sh 7 SEED`, seeds 1 to 4 side by side, 29 to 32 minutes each
with about 28 jobs on 15 cores.

![placement, run g7x seed 2](img/pnr-g7-14.png)

| Seed | clk_link (120), run g7s | clk_link, run g7x | clk_dp (80) | clk_sram (133.33) | clk_bridge (100) | clk_ctrl (50) |
| --- | --- | --- | --- | --- | --- | --- |
| 1 | 124.86 | **130.46** | 83.44 | 147.58 | 103.41 | 92.23 |
| 2 | 118.57 | **120.71** | 108.55 | 136.76 | 88.75 | 83.23 |
| 3 | 105.40 | **121.97** | 101.26 | 147.95 | 101.13 | 89.20 |
| 4 | 123.79 | **128.35** | 104.24 | 138.93 | 111.83 | 84.54 |

Every clk_link figure meets 120 MHz; in run g7s two of these four seeds
did. In seeds 2 and 3 `scripts/setup_paths.py --margin 0.4` finds 5 and 1
clk_link inputs within 0.4 ns of setup, where seeds 1 to 12 of run g7s had
131, 59 of them on the offsets step. The thinnest now are the slot timer's
phase into the gearbox's middle mark (0.05 ns, seed 2), the branch flags
from the enable copy (0.13 ns, seed 3) and one offsets enable from the FIFO
valid copy (0.37 ns):

    0.049 ns  phase_early_..._DI -> g_gearbox.u_gearbox.load_middle_TRELLIS_FF_Q/M
              rtl/link/slot_timer.sv:51 -> rtl/link/link_gearbox.sv:60
    0.134 ns  g_link[0].u_link.u_align.enabled_branch_TRELLIS_FF_Q -> ...branch_next_..._DI
              rtl/link/link_align.sv:157 -> rtl/link/link_align.sv:681

Seed 2 misses clk_bridge at 88.75 MHz, which the bridge's own changes
address. The spread over twelve seeds was not run on this netlist; the
release commit's spread records it. Crossings, hold and I/O were not
checked here.
