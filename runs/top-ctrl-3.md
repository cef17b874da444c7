# Datapath reset ending inside a sync pulse

Commits f4f7ee2 (specification), 9a97fcc (sequencer), 26928cc and 3107880
(testbench and case). `tests/top/run_top.sh ctrl_reset_sync OUT --tables
used --limit-us 1400`, with `--fold 2` for the grade 7 build, Verilator
5.046, 47 to 82 s of simulator time per run with two or three runs side by
side.

## Cause

The sequencer keeps one pad sample of each sync per slot, and a line sync is
a rising edge of those samples. The register holding the previous slot's
sample (`line_level`) was reset to 0 by `rst_dp`, while the pad flops are not
reset. A reset that ended after the launch slot's sample, while the pulse was
still high, therefore showed the sequencer a rising edge at the next slot
end, and the frame started one conversion late. No document said what such a
reset must give. `ctrl_reset_dp` ends its reset at the first clk_dp edge after
the launch, which is before the kept sample at both folds, so it never met
this case.

## Fix

The host chapter (Datapath reset) and the interface document (where requests
meet) now state the outcome. A pulse is taken in its own slot if the reset
has ended by the clk_dp edge whose pad sample the sequencer keeps, 12.5 ns
after the launching encode edge at grade 8 and 8.33 ns at grade 7. Otherwise
it is ignored without a flag, the frame is lost and the next frame sync
starts a first frame. In the RTL `line_level` has no reset and goes on
sampling at every slot end during the reset, which it can because the slot
phase runs on through `rst_dp` at both grades. The first slot end after the
reset then compares the pin with the real level of the slot before.

The new case `ctrl_reset_sync` resets the datapath between frames and ends
the reset at seven clk_dp edges around the next frame's sync pulse, which is
high from 1 to 51 ns after the launching encode edge. A frame started by the
syncs must be a first frame and bit-exact. A frame lost to the reset must
leave no packet, and the frame after it must be a first frame and bit-exact.
The case also reads ERROR_FLAGS after each reset and after a link reset,
with the early-line event toggle left high by an early line sync in frame 0.

```
FOLD 3:  533275000 ctrl: frame packet frame_03/packet.hex, 264 words, 0 errors
         535258333 ctrl: rst_dp ended 20833 ps after the launching encode edge (next), clk_dp period 8334
         632015000 ctrl: frame packet frame_05/packet.hex, 264 words, 0 errors
         TOP PASS: 2376 words compared
```

## Before and after

Old sequencer: commit 9a97fcc reverted in the working tree, with the
testbench and case of 3107880. The FOLD 3 run of the first version of the
case (26928cc, without the early line) gave the same frame errors.

| rst_dp ends at the clk_dp edge | FOLD 3 | FOLD 2 | Expected | Old sequencer | New sequencer |
| --- | --- | --- | --- | --- | --- |
| last one before the launch | -4.17 ns | -4.17 ns | frame starts | pass | pass |
| first one after the launch | 4.17 ns | 8.33 ns | frame starts | pass | pass |
| starting the launch slot's last phase | 12.50 ns | 8.33 ns | frame starts | pass | pass |
| next one | 20.83 ns | 20.83 ns | frame lost | frame started a slot late, 225 word errors | pass |
| starting the next slot's last phase | 37.50 ns | 33.33 ns | frame lost | frame started a slot late, 223 word errors | pass |
| last one before the pulse falls | 45.83 ns | 45.83 ns | frame lost | pass | pass |
| first one after the pulse falls | 54.17 ns | 58.33 ns | frame lost | pass | pass |

The old sequencer fails at both folds with the same count:

```
589395000 ERROR frame_05/packet.hex: word 9 is 26262600, expected 29292600
589395000 ctrl: frame packet frame_05/packet.hex, 264 words, 225 errors
673495000 ctrl: frame packet frame_07/packet.hex, 264 words, 223 errors
TOP FAIL: 448 errors, 2376 words compared
```

The header words of those packets match, so the frame was counted and taken
as a first frame, but its samples are one conversion late. The late packet
also ended the wait for the next frame's packet early, so in the old run the
reset of the second point fell inside a frame and not between frames.

The ERROR_FLAGS reads were checked against a `pulse_cdc` without its source
reset bridge (`dst_side_rst = dst_rst`, working tree only). The datapath
reset clears the early-line toggle, and every read after it fails:

```
420515000 ERROR register 0004 is 00000001, expected 00000000 under mask ffffffff
TOP FAIL: 8 errors, 2376 words compared
```

With the committed RTL both folds pass, 2,376 words each, 88,609 and 87,173
reset checks without a violation. ERROR_FLAGS reads 0 after every reset and
FRAME_COUNT 9 and DROPPED_COUNT 0 at the end. `ctrl_reset_dp` now also reads
ERROR_FLAGS after its mid-frame datapath reset and passes at both folds
(3,632 words each).

## Not checked

No link event is raised before the link reset, so the link crossings'
toggles are low when it comes, and the case would not see the fault of
design review row 16 on them. The resets are forced at the synchronizer input, so the reset end is
always a whole clk_dp edge; the pin's own setup and hold around the kept
sample are left to the pin and bank plan. The line sync of a later transmit
is not swept, because the sequencer ignores every line sync without a frame
sync after a reset. No unit test of the sequencer ends a reset inside a
pulse.

## Test suite

`make test PYTHON=/usr/bin/python3 TEST_JOBS=3` on commit 7d4c9a3, 20.7
minutes on three jobs beside other place and route runs on the same machine:
`107 passed, 0 failed`, no known failures. `top_ctrl_reset_sync` took 52 s
and `top_ctrl_reset_sync_f2` 57 s; the syntheses and packs of both grades,
the four-state run and the planted faults pass. The commits after it change
documents only.
