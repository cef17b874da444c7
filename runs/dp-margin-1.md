# dp-margin-1: clk_dp margin at grade 8 (packer flags, bank read addresses, line restart, demodulator)

Over twelve exploration seeds of the released grade 8 netlist (runs g8s,
runs/pnr-g7-13.md) clk_dp missed on seeds 1, 2, 4, 6 and 8, by up to
0.92 ns. `scripts/setup_paths.py RUN --clock clk_dp --margin 0.3 --trace`
on those runs gives one failing input a seed:

```
s2  -0.917 ns  u_acq.rst_dp_TRELLIS_FF_LSR -> u_acq.stage_valid_TRELLIS_FF_Q/M    acq_pack.sv:163 -> :223
s8  -0.358 ns  u_acq.rst_dp_TRELLIS_FF_LSR_Q_TRELLIS_FF_Q_1 -> u_seq.freeze_LUT4_C_Z_TRELLIS_FF_CE_Q_TRELLIS_FF_Q_1/CE
                                                                                  acq_pack.sv:163 -> :201
s8   0.111 ns  (same start) -> u_acq.event_stage_TRELLIS_FF_Q_27/DI                acq_pack.sv:163 -> :145
s4  -0.118 ns  u_bf.g_beam[1].u_sum.g_group[11].bank_raddr_TRELLIS_FF_Q_2 -> u_bf.g_beam[1].u_sum.g_group[0].u_mult.u_dsp/B3
s6  -0.080 ns  u_cfg_dp.capture_TRELLIS_FF_Q_23 -> u_cfg_dp.agree_TRELLIS_FF_Q/DI  cfg_cdc.sv:46 -> :69
s1  -0.415 ns  g_link[2].u_link.u_safe.meta... -> g_link[2].u_link.u_align.train_error... (link_align.sv:829)
```

## Causes

Packer (seeds 2 and 8). The start is a holding flag of `acq_pack` (`iq_held`
or `pix_held`). The OR of the eight flags (`data_held`) and the marker
selects behind it came out at five LUT levels and a multiplexer, and the
routes between them were long (seed 2: 2.74, 1.19, 1.53 and 1.11 ns), because
the holding flags also steer the wide word selects and are spread across
the packer. The same term ends in `stage_valid`, in the enable of each
marker's holding flag and in the marker word select.

Bank read address (seed 4). `bf_sum` keeps a copy of the bank read address
per group beside its LUT RAM, but in the netlist one register of each beam
drove the read address of all 12 groups' weight banks, and the other 11
copies of every beam (176 of the 192 flip-flops) had no load. Yosys's `memory_dff` takes the address register
into the LUT RAM's read port (`merged address FF to cell`), the mapping to
the asynchronous-read DPR16X4 rebuilds an address register per bank, and
`opt_merge` merges those into one. The kept originals stay behind unused. A
test module of two groups shows the same, and that an address register with
an asynchronous reset is refused by `memory_dff` (`address FF has async set
and/or reset, not supported`) and stays the bank's own.

Seed 6 ends in `cfg_cdc` (rtl/common) and seed 1 in the link control. Neither
is changed here.

## Changes

| Commit | Change | Latency |
| --- | --- | --- |
| 018da12 | `acq_pack`: `iq_any` and `data_held` registered from the next value of the holding flags; the marker selects, `take_valid` and `busy` start from them | unchanged |
| 018da12 | `beamformer`: `go` registered from `line_start` and N != 0, one kept copy per beam for the flush of its generator, tag line and sum | unchanged |
| 018da12 | `bf_sum`: bank read address copies cleared by the beam reset, so each stays beside its bank | unchanged |
| 018da12 | `chain_demod`: `chain_mult` with the DSP operand registers, fed from the table read | unchanged |
| dd420d8 | `chain_demod`: `chain_mult` REGS "OUTPUT" instead, operands back in the fabric | unchanged |
| ac223bd | `go` copies in a generate block of their own; simulation check of every copy against `go` | unchanged |

The first demodulator change put the block RAM's 4.26 ns clock-to-output,
the route and the DSP input setup in one cycle, and the chain out of
context fell to 146.91 and 140.63 MHz on that path (`u_demod.u_table.mem.0.0
-> u_demod.u_mult.u_dsp`, 6.81 and 7.11 ns). With the product register in
the DSP the chain's worst path is the table read into the fabric coefficient
register (5.45 ns). The DSP's product register replaces the fabric one, so
the latency of the stage stays 6 cycles.

Two simulation checks come with the changes. In `acq_pack` the registered
flags are compared with the OR of the holding flags in every cycle, and in
`beamformer` every `go` copy with `go`. Each was seen to stop its test on a
planted error: `data_held` loaded without the pixel flags stopped
`sram_smoke` at 670,726 ns, and a `go` copy loaded from `line_start` alone
stopped `beamformer_line` on its N = 0 line. The synthesized grade 8
netlist of ac223bd was read with a script: each of the 192 weight bank LUT
RAMs takes its read address from its own group's register (704 address bits
came from another group's register in the released netlist), and the only
flip-flops without a load are the output pads' own registers.

## Results

Whole design at grade 8, `scripts/synth.sh 8` and `PNR_EXPLORE=1
scripts/pnr.sh 8 SEED` on commit ac223bd, floorplan as in the release.
Every clock met on both seeds:

```
seed 1  clk_dp 131.54  clk_sram 153.35  clk_bridge 129.68  clk_ctrl 99.78  clk_word 235.79 lowest  (MHz)
seed 2  clk_dp 133.05  clk_sram 149.88  clk_bridge 113.53  clk_ctrl 104.04  clk_word 214.82 lowest
setup_paths --clock clk_dp --margin 0.3: 92307 register inputs checked, 0 below 0.30 ns slack (both seeds)
```

| Item | Released netlist (runs g8s) | ac223bd |
| --- | --- | --- |
| clk_dp seed 1 | 114.31 MHz | 131.54 MHz |
| clk_dp seed 2 | 108.11 MHz | 133.05 MHz |
| clk_dp inputs within 0.3 ns, seed 1 / seed 2 | 1 / 1 | 0 / 0 |
| worst `u_acq` input, seed 2 | -0.917 ns | 2.281 ns (seed 1 1.890 ns) |
| worst `u_bf.g_beam[*].u_sum` input, seed 2 | 0.667 ns | 1.755 ns (seed 1 2.211 ns) |
| LUT4, CCU2C, TRELLIS_FF | 20,586, 5,750, 48,619 | 20,523, 5,744, 48,557 |

Within 1.0 ns of setup the new seed 1 has four inputs (link align 0.731 ns,
a beam's delay table write data 0.760 ns, the demodulator's read address
from the bandpass valid 0.816 and 0.981 ns) and seed 2 two in the sequencer
(0.817 ns), none on a changed path.

Out of context, `scripts/ooc.sh UNIT SEED`, grade 8, 160 MHz asked:

| Unit | Commit | Seed 1 | Seed 2 | TRELLIS_FF | Worst path |
| --- | --- | --- | --- | --- | --- |
| beamformer | 5860b22 | 174.40 | 176.65 | 24,593 | knot table, apodization table read |
| beamformer | 018da12 | 168.72 | 180.77 | 24,609 | line buffer, apodization table read |
| beamformer | ac223bd | 186.22 | 174.61 | 24,609 | apodization table read (both) |
| chain | 5860b22 | 169.98 | 171.67 | 3,166 | demodulator `coef` through the DSP into `product` |
| chain | 018da12 | 146.91 | 140.63 | not read | demodulator table read into the DSP operand register |
| chain | dd420d8 (= ac223bd) | 183.35 | 180.77 | 3,146 | demodulator table read into `coef` |
| frame store, clk_dp | 5860b22 | 195.96 | 184.33 | | |
| frame store, clk_dp | ac223bd | 214.32 | 198.29 | | |

The frame store's clk_sram (221.34 and 199.08 before, 211.95 and 220.36
after) and clk_bridge (187.44 and 187.37, then 186.60 and 189.57) moved
with placement only. Every beamformer run ends on a block RAM read, so its
spread is placement, and the `go` path of runs/ooc-beamformer-14.md no
longer shows.

Tests on the RTL of ac223bd (later commits change a comment and documents
only): lint at both folds, every `chain_*`, `beamformer_*` and `sram_*` unit
test (36), `top_short` and `top_first` at FOLD 3, `top_link_fold2` at FOLD 2,
`fourstate_rtl` and `synth_pack_g7` pass. The grade 7 netlist takes 20,279
LUT4, 56,270 TRELLIS_FF, 116 MULT18X18D and 146 DP16KD (20,238 LUT4 and
56,332 FF released), and each of its 256 weight bank LUT RAMs takes its read
address from its own group's register.

## Not checked

Only seeds 1 and 2 were placed, so the netlist change voids the release
seed choice (seeds 7, 9, 10, 11): a new exploration of twelve seeds is
needed before the release. No grade 7 place and route was run, nor the
grade 7 chain or beamformer out of context, so the grade 7 clk_dp margin
(80 MHz) is not measured after the change. The `cfg_cdc` and link paths of
seeds 6 and 1 are unchanged and may return on other seeds. `make test`
as a whole, the netlist smoke test, coverage and the full-length runs were
not run. The reason for the `bf_sum` address reset rests on the yosys
version here (0.69); a yosys that folds such a register differently would
merge the copies again without a warning, and no check in CI reads the
netlist for it.
