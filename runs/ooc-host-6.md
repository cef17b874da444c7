# ooc-host-6: the bridge with its pin engine, reply head and table range check

The bridge had not been placed out of context since its pin engine was
rewritten (commit bcf10bc). In the whole-design run j (`runs/pnr-g8-6.md`)
clk_bridge reached 88.82 MHz on seed 2 on a path from the readback FIFO's
block RAM (4.10 ns clock-to-out, no output register) through the reply
length (`rb_status_ok`, `rb_length`) and the reply multiplexer into the pin
engine's word register. The frame store half of that fix, the FIFO output
register, is in `runs/ooc-sram-5.md`. This record times the bridge alone,
before and after its half.

The pin engine instantiates its I/O registers and `BB` buffers, so the run
reads their simulation models from `sim/primitives`, turns the tristates into
logic and removes `syn_useioff`, as the earlier host runs did for the
inferred pads. The pad registers are then timed as ordinary flip-flops.
Commands, from the checkout of the commit named, seeds 1 and 2 side by side:

    yosys -q -p "read_slang --allow-use-before-declare sim/primitives/BB.v sim/primitives/IFS1P3DX.v \
      sim/primitives/IFS1P3BX.v sim/primitives/OFS1P3DX.v sim/primitives/OFS1P3BX.v \
      rtl/common/rx_pkg.sv rtl/host/host_pkg.sv rtl/common/cdc_sync.sv rtl/common/reset_sync.sv \
      rtl/common/hs_cdc.sv rtl/host/bridge_phy.sv rtl/host/bridge.sv --top bridge; \
      tribuf -formal; synth_ecp5 -nowidelut -top bridge; setattr -unset syn_useioff; \
      write_json bridge.json; tee -o stat.txt stat"
    nextpnr-ecp5 --85k --package CABGA554 --speed 8 --out-of-context --placer static --seed 1|2 \
      --json bridge.json --pre-pack clocks_bridge.py --report report_s1|2.json --detailed-timing-report

`clocks_bridge.py` sets clk_bridge to 133 MHz and clk_ctrl to 67 MHz.
nextpnr-ecp5 0.11.1, post-route `fmax` from the report. The run times were
not recorded.

## Runs

| Run | Commit | Change | LUT4 | FF | clk_bridge s1 / s2 | clk_ctrl s1 / s2 |
| --- | --- | --- | --- | --- | --- | --- |
| base | 73e5568 | before this series | 827 | 803 | 133.55 / 142.05 | 292.57 / 265.75 |
| r1 | cbbf99a without the registered word count | frame packet tail held until sent, reply head and readback length registered | 823 | 885 | 135.76 / 139.28 | 305.72 / 292.06 |
| r2 | cbbf99a | table word count registered | 831 | 900 | 153.61 / 166.11 | 324.78 / 280.03 |

Every run has 155 CCU2C, 24 TRELLIS_DPR16X4, no DP16KD and no MULT18X18D. The
bridge source did not change after cbbf99a.

## Causes and fixes

Out of context `rbk_data` is a port, so the block RAM path of run j cannot
show here. Its bridge part was the chain from the readback status word to the
reply length and through the multiplexer. The reply head (`rq_head`, a read
of the queue's LUT RAM) and the readback length are now registered in every
idle cycle of the multiplexer, and the reply states send from those
registers. Both are exact, because the multiplexer leaves the idle state only
for the head it has just registered, and that head and the held status word
do not change before the reply ends.

Base seed 1 met 133 MHz by 0.4%. Its worst path is the table range check, as
in ooc-host-4:

    base s1 posedge clk_bridge -> posedge clk_bridge: 7.49 ns, routing 4.75 ns, 29 steps
      (word count register) -> range_ok_TRELLIS_FF_Q

The word count `plength - 2` was a carry chain in front of the end-address
adder and the compare. It settles at the header, three cycles before the
check, so r2 registers it (`load_n`). The worst path is then the header
check of the next command word out of the pin engine's receive FIFO:

    r2 s1 posedge clk_bridge -> posedge clk_bridge: 6.51 ns, routing 4.86 ns, 17 steps
      u_phy.rx_rd_ptr_TRELLIS_FF_Q_2 -> header_ok_TRELLIS_FF_Q

The frame packet change (the last word taken from the FIFO only when the pin
engine reports every word sent, for ownership rule 15) added the registered
`tx_idle` and one multiplexer state and no long path.

## Before and after

| | base (73e5568) | r2 (cbbf99a) |
| --- | --- | --- |
| clk_bridge seed 1 / 2 | 133.55 / 142.05 MHz | 153.61 / 166.11 MHz |
| worst clk_bridge path, seed 1 | table range check, 7.49 ns | header check, 6.51 ns |
| LUT4, FF | 827, 803 | 831, 900 |

## Unchecked

The pad registers are plain flip-flops here, so the pad paths and the bridge
budget are not timed by this run. The frame store's readback and packet FIFOs
are not in the unit, so the block RAM to multiplexer path of run j is
checked only in the next whole-design run. Hold was not reported.
