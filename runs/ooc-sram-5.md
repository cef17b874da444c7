# ooc-sram-5: packet header, FIFO output registers, address stage, turnaround

The whole-design run j (`runs/pnr-g8-6.md`) missed clk_sram on seed 3 at
128.35 MHz on the frame store's packet header logic
(`u_store.reader ... -> u_store.pkt_push_word_q`, 11 steps, 7.79 ns), and
clk_bridge on seed 2 at 88.82 MHz on a path that started at the readback
FIFO's block RAM without an output register (4.10 ns clock-to-out) and ran
into the bridge's reply multiplexer. This record times `framestore_ooc`
(`acq_pack`, `frame_store`, `sram_ctrl` with `PADS` = 0) before and after
the fixes, and with the SRAM address stage, the bus turnaround cycle and the
rule 15 change that were made in the same series of commits.

Commands, from the checkout of the commit named, seeds 1 and 2 side by side:

    yosys -q -p "read_slang --allow-use-before-declare rtl/common/rx_pkg.sv rtl/common/cdc_sync.sv \
      rtl/common/reset_sync.sv rtl/common/dc_fifo.sv rtl/common/hs_cdc.sv rtl/common/sdp_ram.sv \
      rtl/sram/store_fifo.sv rtl/sram/acq_pack.sv rtl/sram/frame_store.sv rtl/sram/sram_ctrl.sv \
      rtl/sram/framestore_ooc.sv --top framestore_ooc; \
      synth_ecp5 -nowidelut -top framestore_ooc -json framestore_ooc.json; tee -o stat.txt stat"
    nextpnr-ecp5 --85k --package CABGA554 --speed 8 --out-of-context --placer static --seed 1|2 \
      --json framestore_ooc.json --pre-pack ooc_clocks.py --freq 178 --report report_s1|2.json \
      --detailed-timing-report

`ooc_clocks.py` sets `clk_sram` and `clk_sram_cap` to 178 MHz, `clk_dp` to
160 MHz and `clk_bridge` to 133 MHz, as in ooc-sram-4. nextpnr-ecp5 0.11.1.
Figures are post-route `fmax` from the report. The run times were not
recorded.

## Runs

| Run | Commit | Change | LUT4 | FF | clk_sram s1 / s2 | clk_dp s1 / s2 | clk_bridge s1 / s2 |
| --- | --- | --- | --- | --- | --- | --- | --- |
| base | 73e5568 | before this series | 1486 | 2332 | 212.18 / 209.03 | 183.76 / 171.35 | 231.43 / 240.38 |
| r1 | cbbf99a | rule 15, address stage, turnaround, FIFO output registers, header word registered | 1492 | 2505 | 212.49 / 189.04 | 195.43 / 181.29 | 184.95 / 185.91 |
| r3 | e1e256c | abort outcomes as two assignments (four-state fix) | 1497 | 2505 | 202.35 / 207.51 | 193.54 / 189.32 | 188.89 / 183.49 |

Every run has 77 TRELLIS_DPR16X4, 2 DP16KD, no MULT18X18D and 323 (base) or
330 CCU2C. Every clock is above its target (178, 160 and 133 MHz) on both
seeds in every run. r1 and the bridge's run r2 (`runs/ooc-host-6.md`) used
the same frame store source, and the frame store's figures of r2 equal r1's.

## Causes and fixes

Out of context the packet header path is short, but on base seed 2 it is
still the worst `clk_sram` path, the same one as in run j:

    base s2 posedge clk_sram -> posedge clk_sram: 4.78 ns, routing 3.49 ns, 13 steps
      u_store.read_buffer_TRELLIS_FF_Q -> u_store.pkt_push_word_q_TRELLIS_FF_Q_4

The push word was an eight-way choice of header fields, itself indexed by
`read_buffer`, behind a choice between header and read data whose select
decoded `reader` and `length_step`. The header word is now chosen into a
register a cycle before its push (`header_word_q`), and the push register
only chooses between that register and the read data. The first data word
of a packet returns at least six cycles after the last header push, so the
two never meet.

The packet and readback FIFOs now have an output register after the block
RAM (`store_fifo` parameter `OUT_REG`), so their readers in `clk_bridge`
start from a fabric register. The block RAM's own 4.1 ns now ends there:

    r3 s2 posedge clk_bridge -> posedge clk_bridge: 5.45 ns, routing 1.19 ns, 3 steps
      u_store.u_rbk.u_ram.mem.0.0 -> u_store.u_rbk.rd_data_TRELLIS_FF_Q_19

That is why `clk_bridge` of the unit fell from 231.43 and 240.38 MHz to
188.89 and 183.49 MHz, which is still far above 133 MHz. The acquisition FIFO keeps its
latency (`OUT_REG` = 0).

The series added 173 flip-flops (the address stage with the longer write
data and tag pipelines, the header word register and the two FIFO output
registers) and six LUT4, and the turnaround rule in the grant logic made no
new worst path.
The worst `clk_sram` paths of r3 are the dropped count and the table update
behind the token and ownership flags:

    r3 s1 posedge clk_sram -> posedge clk_sram: 4.94 ns, routing 3.83 ns, 11 steps
      buffer_state_TRELLIS_FF_Q_1 -> dropped_count_TRELLIS_FF_Q_7
    r3 s2 posedge clk_sram -> posedge clk_sram: 4.82 ns, routing 3.52 ns, 13 steps
      u_store.tokens_full_next_..._TRELLIS_FF_Q -> buffer_state_TRELLIS_FF_Q

## Before and after

| | base (73e5568) | r3 (e1e256c) |
| --- | --- | --- |
| clk_sram seed 1 / 2 | 212.18 / 209.03 MHz | 202.35 / 207.51 MHz |
| clk_dp seed 1 / 2 | 183.76 / 171.35 MHz | 193.54 / 189.32 MHz |
| clk_bridge seed 1 / 2 | 231.43 / 240.38 MHz | 188.89 / 183.49 MHz |
| worst clk_sram path, seed 2 | header push word, 4.78 ns | table update, 4.82 ns |
| LUT4, FF | 1486, 2332 | 1497, 2505 |

## Load and turnaround checks on this series

`make full-pause` on commit 9c60b48 (three product-size frames at 125 us a
transmit, averaging off, a 2 ms host pause when the first frame's read
begins), Verilator 5.046, 1,682 s of wall time:

    frame packet frame_00/packet.hex compared, 65544 words
    frame packet frame_01/packet.hex compared, 65544 words
    frame packet frame_02/packet.hex compared, 65544 words
    sram writes 1179648 reads 393216, host errors 0, sram errors 0
    TOP PASS: 196632 words compared
    sram window load: worst 68.3% average 50.2%
    sram model: 192 receive windows, 98507 turnaround edges, worst window from edge 1462598

All three frames are bit-exact with no frame dropped, no read and write met
on adjacent edges, and the worst of the 192 receive windows carried 68.3% of
the SRAM's peak against the 70% limit and the 68.3% derived in the frame
store chapter. The average runs from the first window to the last one, in
which the bridge read two of the three frames, so it is below the 52.3% of a
steady stream of frames.

`sram_bridge_cap` on commit 28df699 (RTL of e1e256c) acquires two
full-length lines at 125 us a transmit while the bridge reads a frame at the
16 M words/s cap through the first receive window:

    window load: 2 windows, worst 68.22%, average 57.34%, acquisition FIFO level at most 7
    sram window load: worst 68.2% average 57.3%

The same test with the turnaround rule taken out of the grant logic (each
stream's want used directly) fails on the SRAM model's new check, with 832
reads or writes on the edge after the other direction:

    CHECK FAIL SRAM model errors: got 832 (340), want     0 (0) (t=1278093750)

`sram_bridge_reset_tail` with the abort deciding FULL at once, without
waiting for the end of the bridge reset, fails 20 checks, two for each reset
from 0.1 to 16 ns after the last word was taken (the buffer is FULL and the
frame is offered a second time). `tests/pins/budget.py --turnaround 0`
fails on the two overlaps (-1.47 and -3.09 ns at grade 7), and the default
of one turnaround cycle passes.

## Unchecked

The paths between `clk_sram` and `clk_sram_cap` are reported only as routed
delays (at most 1.57 ns from the falling `clk_sram` edge, 1.19 ns back),
because nextpnr treats the clocks as unrelated out of context. Hold was not
reported. The `PADS` = 1 controller, and so the placement of the address
stage between the store and the bank 8 pads, was not placed out of context;
it is timed only in the whole-design run, which this record does not include.
