# Every unit out of context through `make ooc`

`make ooc UNIT=name SEED=n` (scripts/ooc.sh, commit 5fa3924, RTL as in
run j) on seeds 1 and 2 for each of the seven units. The script runs the
commands of the units' run records from committed files. It synthesizes
with `read_slang` and `synth_ecp5 -nowidelut` at FOLD 3 and places at grade
8 with `--placer static`. The clocks are set a third above their own
(scripts/ooc/*.py, or `--freq 160` for one-clock units). The link is placed
on converter A's pins in its timing wrapper, since its DELAYF and IDDRX2F
cannot be placed out of context, so its 160 MHz aim is read from the
achieved figures. Seed 1 ran while the machine was loaded (the beamformer
took 900 s), seed 2 on a quieter machine (236 s).

| Unit | Clock | Aim (MHz) | Seed 1 | Seed 2 | Last record, seeds 1 / 2 |
| --- | --- | --- | --- | --- | --- |
| beamformer | clk_dp | 160 | 167.22 | 156.99 | 169.43 / 151.35 (ooc-beamformer-9) |
| chain | clk_dp | 160 | 169.41 | 166.09 | 163.05 / 166.33 (ooc-chain-5) |
| link | clk_link | 160 | 156.59 | 165.92 | 167.17 / 162.47 (ooc-link-3) |
| link | clk_word | 160 | 236.46 | 215.66 | 237.14 / 216.59 (ooc-link-3) |
| framestore | clk_sram | 178 | 212.18 | 209.03 | 190.69 / 196.62 (ooc-sram-4 c3) |
| framestore | clk_dp | 160 | 183.76 | 171.35 | 189.65 / 198.73 (ooc-sram-4 c3) |
| framestore | clk_bridge | 133 | 231.43 | 240.38 | 240.73 / 237.47 (ooc-sram-4 c3) |
| bridge | clk_bridge | 133 | 148.79 | 143.70 | 139.9 / 134.2 (ooc-host-4) |
| regs | clk_ctrl | 67 | 144.91 | 145.77 | 150.0 / 151.9 (ooc-host-3) |
| sequencer | clk_dp | 160 | 211.15 | 214.96 | 215.1 / 217.7 (ooc-host-3) |

Two figures are under their aim. The beamformer misses on seed 2, where
nextpnr reported the miss as an error and `make ooc` failed:

    ERROR: Max frequency for clock 'clk_dp': 156.99 MHz (FAIL at 160.00 MHz)

The link misses on seed 1 (156.59 MHz) and the script fails with
`link: below 160 MHz`. Its RTL has changed since run 3 of the link record.
So the claim that every unit reaches about a third above its clock does
not hold for these two units at this commit.

Two things differ from the recorded flows. The bridge's pin logic now
instantiates its I/O primitives, so the host units read the primitive
declarations in `syn/ecp5_blackbox.sv`. The link reads the same file instead
of an uncommitted copy. Hold was not reported, and grade 7 was not run.
