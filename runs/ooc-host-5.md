# Out-of-context timing of the host units after the freeze, busy and cut changes

Commit 64a9bab against its parent line 73e5568, `tests/unit/host/smoke/ooc.sh
UNIT SEED`, seeds 1 and 2. The script runs the commands of run 1 (the pin
flops lose `syn_useioff`, the SPI data tristate becomes logic) with every
clock a third above its own: `clk_dp` and `clk_link` 160, `clk_ctrl` 66.67,
`clk_sram` 177.78 and `clk_bridge` 133.33 MHz.

| Unit | Clock | 73e5568 seed 1 | 73e5568 seed 2 | 64a9bab seed 1 | 64a9bab seed 2 |
| --- | --- | --- | --- | --- | --- |
| `sequencer` | `clk_dp` | 211.15 MHz | 214.96 MHz | 211.51 MHz | 218.34 MHz |
| `regs` | `clk_ctrl` | 144.91 MHz | 145.77 MHz | 146.09 MHz | 154.42 MHz |
| `table_loader` | `clk_bridge` | not run | not run | 154.13 MHz | not run |
| `table_loader` | `clk_dp` | not run | not run | 253.04 MHz | not run |

| Unit | LUT4 | CCU2C | TRELLIS_COMB | FF | DPR16X4 |
| --- | --- | --- | --- | --- | --- |
| `sequencer` 73e5568 | 149 | 10 | 183 | 149 | 0 |
| `sequencer` 64a9bab | 152 | 10 | 186 | 152 | 0 |
| `regs` 73e5568 | 749 | 159 | 1,137 | 818 | 0 |
| `regs` 64a9bab | 811 | 203 | 1,299 | 880 | 0 |
| `table_loader` 64a9bab | 75 | 9 | 227 | 134 | 20 |

LUT4 and CCU2C are from synthesis, TRELLIS_COMB from nextpnr (seed 1).

The sequencer gained `pipe_busy_q` and the two-bit wait after a reset. The
register file gained `LINK_CUT` with its range compare and the 16-bit
crossing of the frame positions. Every unit stays above its aim. The
register file's other clocks reach only synchronizer flops (428 MHz and
more).

Out of context `pipe_busy` is a port, so these runs cannot show the path that
the register removes: in the whole design (run i, seed 3) it ran from the
acquisition packer's busy logic into the sequencer's blanking enable in
19 steps, 10.52 ns. Whether it has left the worst paths needs the next
whole-design place and route, which was not run for this change. Hold was
not reported, and the bridge, which these commits did not touch, was not
run.
