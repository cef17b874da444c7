# Spread g8-1: grade 8, seeds 1 to 12, all meet every clock

`make spread GRADE=8` (`scripts/spread.sh 8`) on a clone of commit 66c7fbb:
the link's offsets step after its compare, the datapath changes of run
dp-margin-1 (packer's registered any-held flags, registered `go` with a copy
per beam, weight bank read address copies, demodulator product register in
its multiplier) and the bridge's registered receive ready with PLL C at VCO
800 MHz (run bridge-capture-1). Twelve seeds side by side with `PNR_EXPLORE=1`
beside the grade 7 spread, about 30 minutes a seed with 24 runs on 15 cores.
Netlist sha256 begins 1632664b3539 (in `build/spread-g8/netlist.sha256`).

![placement, spread g8-1 seed 2](img/pnr-spread-g8-1.png)

| Clock | Target | Lowest | Median | Seeds meeting |
| --- | --- | --- | --- | --- |
| clk_dp | 120.00 | 122.55 | 129.56 | 12 of 12 |
| clk_sram | 133.33 | 133.64 | 166.69 | 12 of 12 |
| clk_bridge | 100.00 | 114.94 | 128.30 | 12 of 12 |
| clk_ctrl | 50.00 | 87.37 | 97.05 | 12 of 12 |
| clk_link_q | 120.00 | 276.24 | 307.13 | 12 of 12 |
| word clocks | 120.02 | 175.28 | 211.92 | 12 of 12 |

Every seed meets every clock. On the release 2.1 netlist seven of twelve
did, with clk_dp from 108.11 MHz (runs/pnr-g7-13.md). The lowest clk_dp,
seed 2, has one input within 0.5 ns of setup, the bandpass's rounding valid
into the demodulator table's output register (0.17 ns):

    0.173 ns  g_chain[0].u_chain.u_bandpass.u_round.out_valid_TRELLIS_FF_Q ->
              g_chain[0].u_chain.u_demod.u_table.mem.0.0_DOB7_TRELLIS_FF_Q/DI

clk_sram on seed 9 meets by 0.3% (133.64 MHz). Crossings, hold and I/O were
not checked here; the release checks its four seeds. The netlist is the
release candidate's only if no RTL changes after 66c7fbb; the release
records its own spread.
