# ooc-bridge-1: the bridge range checks in two stages

In the whole-design run b-hard-s1 (grade 8, netlist of commit 2a6171c)
clk_bridge missed 100 MHz on 13 register inputs of the bridge. The worst was
the table range check, 51 steps through the end address add and two
compares, and the others were enables of the parser registers, all starting
at the table FIFO's read pointer synchronizer:

    -0.774 ns  u_bridge.load_n_TRELLIS_FF_Q_8 -> u_bridge.range_ok_TRELLIS_FF_Q/DI (arrival 10.774)
    -0.029 ns  u_tables.u_fifo.u_rd_gray.meta_..._Q_1 -> u_bridge.rb_range_..._TRELLIS_FF_Q/CE (arrival 10.029)
     0.665 ns  u_tables.u_fifo.u_rd_gray.meta_..._Q_1 -> u_bridge.pdata_TRELLIS_FF_Q_31/CE (arrival 9.335)
     0.750 ns  u_tables.u_fifo.u_rd_gray.meta_..._Q_1 -> u_bridge.rb_first_TRELLIS_FF_Q_12/CE (arrival 9.250)

This record times the bridge alone before and after the fix.

## Causes and fixes

`range_ok` added the start address and the word count (33 bits) and compared
both ends against the table size in one cycle, and `rb_range` did the same
with the readback first point and count. We split each into two registered
stages. The first stage (end address add, start or count compare) is loaded
from the input register in every cycle of the start or count state, so its
last load is the word taken. The second stage (end compare) runs in the wait
state, which always lasts one cycle, and the check state reads the result as
before. The parser's states and cycle counts did not change, so no reply
moves. A simulation check in the bridge compares each `range_ok` and
`rb_range` read in a check state with the one-stage check of the held words
and stops the run on a difference. With the wait state removed from either
sequence, the check stopped `host_regs_scanning` (table load) and
`host_reply_order` (readback).

The enables came from the shared `pop`, which is `in_valid` and the state's
`take`, and `take` holds the table FIFO's `tw_ready` for the load state.
Synthesis does not use the state to drop that term, so every parser register
saw the FIFO flag. States that take every word now use `in_valid` (r1), and
the header state uses `in_valid` and a free reply place (r2). We walked the
fan-in of every flip-flop enable in the out-of-context yosys netlist back to
the `tw_ready` port, stopping at flip-flops and LUT RAM (a one-off script,
not in the project). In r2 the port reaches 29 parser enables (load address
and count, which need it) against 157 in the base, and as before the 34 of
the input register and valid flag through `rx_ready` and 4 of the pin
engine's receive pointer.

## Runs

`make ooc UNIT=bridge SEED=1|2 BUILD=build` at each commit, nextpnr-ecp5
0.11.1, post-route figures from `scripts/timing_report.py`. LUT4 and CCU2C
are from the yosys statistics, TRELLIS_COMB and FF from nextpnr. Every run
has 24 TRELLIS_DPR16X4 and no block RAM or multiplier.

| Run | Commit | Change | LUT4 | CCU2C | TRELLIS_COMB | FF | clk_bridge s1 / s2 (MHz) | clk_ctrl s1 / s2 (MHz) |
| --- | --- | --- | --- | --- | --- | --- | --- | --- |
| base | 2a6171c | | 823 | 142 | 1,317 | 935 | 147.62 / 149.61 | 279.25 / 285.71 |
| r1 | de29681 | two-stage range checks, `in_valid` in the states that take every word | 839 | 152 | 1,357 | 985 | 164.77 / 167.25 | 284.41 / 247.52 |
| r2 | 2205962 | header state's own pop | 842 | 152 | 1,360 | 985 | 154.92 / 161.47 | 275.63 / 297.35 |

The base figures are lower than r2 of `runs/ooc-host-6.md` (153.61 / 166.11
at cbbf99a), from source changes since then and from `ooc.sh`, which reads
the project's common files and blackbox library rather than the primitive
models. The 50 extra flip-flops are the two 33-bit end addresses and two
compare flags, less the 18 upper start address bits that are no longer used.

Worst clk_bridge paths:

    base s1  6.77 ns, routing 4.66 ns, 27 steps  load_n_TRELLIS_FF_Q_2 -> range_ok_TRELLIS_FF_Q
    r1 s1    6.07 ns, routing 4.41 ns, 17 steps  u_phy.rx_rd_ptr_TRELLIS_FF_Q_3 -> header_ok_TRELLIS_FF_Q
    r2 s1    6.46 ns, routing 4.03 ns, 51 steps  u_phy.rx_rd_ptr_TRELLIS_FF_Q_2 -> header_ok_TRELLIS_FF_Q
    r2 s2    6.19 ns, routing 3.99 ns, 35 steps  u_phy.rx_rd_ptr_TRELLIS_FF_Q -> header_ok_TRELLIS_FF_Q

The worst path is now the header check of the next word out of the pin
engine's receive FIFO, as in ooc-host-6 r2. r2 differs from r1 only in the
header state's enable and its reply queue push, and its lower seed 1 figure
is on that unchanged header path.

## Tests

At r2: the bridge unit tests of the control list (11), lint, the host smoke
bridge testbench, and `top_ctrl_host_errors`, `top_ctrl_bridge_clock` and
`top_ctrl_reset_bridge_tail` passed. `host_reply_order` now also sends the
readback range edges (first + count of 262,144 and 262,145, first point
262,144 and 2^31, counts 0, 262,144 and 2^31 + 1). Made to accept an end of
exactly 262,144 as bad, the bridge failed that test on the first edge.

`make test PYTHON=/usr/bin/python3 TEST_JOBS=3` on the r2 sources passed all
95 listed tests, with no known failures listed. Commit a597178 after it
changed only a comment in the bridge.

## Unchecked

The table FIFO is not in the unit, so the enable paths from its pointer
synchronizer were checked only in the netlist's fan-in, not timed. The whole
design was not placed again, so the b-hard-s1 slack of the bridge after
this change is not known. Hold was not reported.
