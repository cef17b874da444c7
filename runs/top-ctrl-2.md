# Datapath reset case on the grade 7 build

Commits 5498c8e (before), 307fd96 (testbench), e34518c (gearbox reset) and
28ab0bf (CI entry). `tests/top/run_top.sh ctrl_reset_dp OUT --tables used
--limit-us 1200`, with `--fold 2` for the grade 7 build, Verilator 5.046, 34
to 39 s of simulator time per run.

## Cause

The case resets the datapath in transmit 1 of frame 1 and lets `rst_dp` end
just after the encode edge that launches frame 2's syncs, so that the
sequencer's first slot end after the reset takes them in their own slot. The
release was a fixed 16 ns before that edge. With three stages of `reset_sync`
that ends the reset 4.17 ns after the launch at 120 MHz, but 20.83 ns after
it at 80 MHz, where it is the slot's end rather than the edge that starts its
last phase. The case's timing check caught this, and that check was the only
error at FOLD 2: frame 2's packet matched the model word for word. Its error
count of 1 was the timing message, which fell while the packet was awaited.

```
425788500 ERROR rst_dp ended at 425758333, not in the cycle of the line sync at 425738500
480905000 ctrl: frame packet frame_02/packet.hex, 264 words, 1 errors
TOP FAIL: 1 errors, 3632 words compared
```

With the release taken from the grade's own clk_dp edges (below), the reset
ends 8.33 ns after the launch at FOLD 2, and frames 2 and 3 then differ in
123 of 264 words each (frame 3 is averaged with frame 2). The first unit to
differ is the sequencer. At grade 7 the datapath takes its slot phase from
`link_gearbox`, whose datapath side was reset by `rst_dp` to phase 1 (the
last phase). After the reset its `middle_seen` register is still 0, so the
first half-slot after the reset shows phase 1 again. The sequencer sees two
slot ends in a row, and its delay line shifts twice in one slot. A
temporary monitor (not committed) shows the event reaching tap 1 in the
first half of the next slot, one slot early:

```
time (ps)   phase  pad  level  delay[3:0]
425758333   01     1    0      0000      slot end of the launch slot
425770833   01     1    1      0001      first half of the next slot, should be 00
425783333   01     1    1      0010      extra shift
425795833   00     1    1      0100
```

`line_start` therefore came a slot early and every sample of transmit 0 was
taken one conversion early. At grade 8 the datapath's slot phase copies are
in `clk_link` and reset with `rst_link` only, so `rst_dp` never touches them.
This broke the rule of the clocks and resets chapter that each slot copy
equals the slot timer in every cycle once the phase is found, and the
outcome that the host chapter gives for this case (frame 2 a first frame,
bit-exact). The old 16 ns release hid it by chance. There the reset ended at
the launch slot's end, which the sequencer missed, and the spurious slot end
in the next half-slot stood in for it. This was read from the RTL and not
traced, but the same late reset end with the gearbox fix in place gives a
wrong frame 2 (below), as it should.

## Fix

- The testbench measures the clk_dp period and phase three slots before the
  launch and releases the reset halfway between the edges three and two
  periods before the first clk_dp edge after the launching encode edge. The
  check now asks for `rst_dp` to end at that edge (after the launch, within
  one clk_dp period). At FOLD 3 the reset ends at the same edge as before.
- In `rx_top` the gearbox's datapath side takes `rst_link` through a
  `reset_sync` in clk_dp instead of `rst_dp`, so the slot phase runs through
  a datapath reset at grade 7 as it does at grade 8. `link_gearbox` itself is
  unchanged, and the FOLD 3 branch of `rx_top` is untouched.
- The clocks and resets chapter, the link chapter's gearbox section and the
  host chapter's reset table say so. `top_ctrl_reset_dp_f2` joins CI in
  `tests/list.d/top_ctrl.list`.

## Before and after

| Run | FOLD | rst_dp ends after launch | Frame 2, 3 word errors | Result |
| --- | --- | --- | --- | --- |
| 5498c8e | 3 | 4.17 ns | 0, 0 | pass, 3,632 words, 52,893 reset checks |
| 5498c8e | 2 | 20.83 ns | 0, 0 | fail, timing check only |
| new release, old gearbox reset | 2 | 8.33 ns | 123, 123 | fail, 246 errors |
| new release, gearbox on `rst_link` | 2 | 8.33 ns | 0, 0 | pass, 3,632 words, 50,649 reset checks |
| new release, gearbox on `rst_link` | 3 | 4.17 ns | 0, 0 | pass, 3,632 words, 52,893 reset checks |

The last three rows were run from the working tree while the testbench's
check still compared the reset end for equality with the predicted edge;
the committed form checks the interval after the launch and was run by
`make test` (below).

## Checks seen to fail on bad inputs

The release was moved one clk_dp period later by a temporary edit (not
committed), with the gearbox fix in place:

```
FOLD 2: 425788500 ERROR rst_dp ended at 425758333, not at the first clk_dp edge after the launch at 425737500
        frame 2 124 errors, frame 3 122 errors
FOLD 3: 390438500 ERROR rst_dp ended at 390400000, not at the first clk_dp edge after the launch at 390387500
        frame 2 and frame 3 match
```

At FOLD 2 that reset ends at the launch slot's end, after the sample that
the sequencer keeps, while the sync is still high. The sequencer takes it as
a rising edge in the next slot and frame 2 starts a slot late. At FOLD 3 one
period later is still before the launch slot's end, so the frame is right.
A FOLD 3 release late enough to miss the launch slot's end was not run.

## Test suite

`make test PYTHON=/usr/bin/python3 TEST_JOBS=3` on commit 28ab0bf, 12.4
minutes on three jobs: `100 passed, 0 failed`, no known failures. Among them
`top_ctrl_reset_dp` (rst_dp ends at 390391666 ps, launch at 390387500 ps,
52,893 reset checks) and `top_ctrl_reset_dp_f2` (425745833 ps after a launch
at 425737500 ps, 50,649 reset checks), both 3,632 words; the nine other
control cases, the four FOLD 2 link cases, both syntheses and packs, the
four-state run and the planted faults all pass.

The nine other control cases were also run at FOLD 2 on the same commit,
outside CI, three at a time (1.9 minutes):

| Case | Words compared at FOLD 2 |
| --- | --- |
| `ctrl_average_spi` | 3,368 |
| `ctrl_bridge_clock` | 3,104 |
| `ctrl_host_errors` | 1,840 |
| `ctrl_sync_errors` | 3,896 |
| `ctrl_probe_reload` | 3,104 |
| `ctrl_reset_store` | 3,888 |
| `ctrl_reset_link` | 1,584 |
| `ctrl_reset_bridge_tail` | 792 |
| `ctrl_reset_dp_frozen` | 2,840 |

Every one ends in `TOP PASS`.

## Not covered

Only `ctrl_reset_dp` joins CI at FOLD 2; the other nine were run once by
hand. Line coverage was not measured, so the FOLD 2 coverage row has not
been run again. The new `reset_sync` from `rst_link` into clk_dp exists only in the
grade 7 build, which has not been placed and routed and has no crossing
check.
