# Spread g7-1: grade 7 never legalised; bisect over the datapath changes

`make spread GRADE=7` on a clone of commit 66c7fbb, beside the grade 8
spread (runs/pnr-spread-g8-1.md). All twelve seeds reached the static
placer's final step and stopped there:

    Info: Strict legalising 56875 cells...

The log of every seed stood still from 16:55 on; at 17:33, 38 minutes
later and past the time a whole grade 7 run had taken (run g7x, 29 to 32
minutes), the runs were stopped. Known issue 24 records one such stall
before, on held link registers; the floorplan's region counts were the same
as run g7x's cell for cell, so no region had grown.

## Bisect

The netlist differed from run g7x's (commit c42cb76, which legalised on all
four seeds) by the bridge changes, which had legalised on six grade 7 seeds
alone (runs/bridge-capture-1.md), and four datapath changes
(runs/dp-margin-1.md), none of which had been placed at grade 7. Each
datapath change was undone alone on top of 66c7fbb and placed at grade 7 on
seeds 1 and 2 (`PNR_EXPLORE=1`):

| Build | Change undone | Seed 1 | Seed 2 |
| --- | --- | --- | --- |
| xbfsum | weight bank read address copies | stalled in strict legalisation | stalled |
| xgo | registered `go` with a copy per beam | stalled | stalled |
| xacq | packer's registered any-held flags | stalled | stalled |
| xdemod | demodulator product register in the DSP | legalised, routed in 814 s | legalised, 865 s |

So undoing the demodulator's product register in the MULT18X18D let grade
7 legalise, and the register was kept in the fabric at FOLD 2 and in the
DSP at FOLD 3 (chain chapter), so the grade 8 netlist keeps it. The next
spread (runs/pnr-spread-g7-2.md) stalled again without it and found the
real cause: a LUT held beside PLL A paired by the packer with a flip-flop
held in another region. Undoing the demodulator change had only moved that
pairing onto a free flip-flop. The bisect's conclusion was wrong, and the
FOLD 2 product register stays in the fabric because the DSP form was not
placed again.

## What xdemod showed

| Seed | clk_link (120) | clk_dp (80) | clk_sram (133.33) | clk_bridge (100) | clk_ctrl (50) |
| --- | --- | --- | --- | --- | --- |
| 1 | 114.35 | 108.93 | 138.60 | 109.19 | 90.20 |
| 2 | 115.90 | 108.18 | 144.95 | 106.47 | 82.20 |

clk_link missed on both, on two link paths and the reset of the register
file's training synchronizer:

    -0.412 ns  g_gearbox.u_gearbox.rst_link -> u_regs.g_link[3].u_train.u_sync.q/LSR
    -0.375 ns  g_link[2]...write_slot -> ...ring.0.0_DO... (link_align.sv, ring read into candidate)
    -0.295 ns  g_link[2]...valid_copy -> ...offsets registers /CE (the offsets start)

The ring's write slot is now a register loaded a cycle ahead and the
offsets start without the FIFO check (link chapter, Timing and resources).
The reset path was not changed. The spread of the changed netlist is
runs/pnr-spread-g7-2.md.
