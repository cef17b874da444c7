# Top-level link cases: ready bit, power-down events and LINK_CUT

Commit 98c8a7c with the host chapter's window row corrected, `TEST_JOBS=3
python3 tests/runner.py --jobs 3`, Verilator 5.046, 19 to 24 us of simulated
time per second.

LINK_STATUS bits 31:28 now show each link ready, a register per link in
`rx_top` set while `state_code` is 8 (run), crossed with the other link
levels in `cdc_sync`. Five new cases run at FOLD 3 and FOLD 2. Their
outcomes were written first in the link chapter ("Outcomes on the real
pins") and the interface document, and no expected value was changed after
a run. At FOLD 2 the link monitor is off, so those runs compare the frame
packets and registers only.

## Result

| Test | Simulated | Monitor (FOLD 3) | Frames | FOLD 3 | FOLD 2 |
| --- | --- | --- | --- | --- | --- |
| `top_link_power_ready` | 551 us | 4 lines, 32,109 slots | 528 words | PASS | PASS |
| `top_link_power_early` | 572 us | 6 lines, 35,297 slots | 784 words | PASS | PASS |
| `top_link_train_lost` | 532 us | 4 lines, 18,936 slots | 528 words | PASS | PASS |
| `top_link_align_window` | 1.08 ms | 6 lines, 98,441 slots | 792 words | PASS | PASS |
| `top_link_cut` | 452 us | 4 lines, 18,992 slots | 528 words | PASS | PASS |

The ten runs take 20 to 59 s each. The whole suite passed 114 of 115 tests
in 24 min 28 s at three jobs. `model_tests` failed there only because the
`python3` on that shell's path has no pytest, and passed with
`PYTHON=/usr/bin/python3`.

```
poll: register 0022 is f77770fd after 42020 ns                   (ready case, link 1 back)
link: converter 1    live in slot 17937, sample 0 of frame 1 transmit 0
link: converter 3 state 8, slot 18956                            (early case)
link: converter 3    live in slot 19311, sample 0 of frame 1 transmit 2
link: converter 1 state 6, slot 17768                            (window case)
link: converter 1 state 10, slot 17786
poll: register 0022 is f77870fd after 476360 ns
link: converter 0    live in slot 12323, sample 0 of frame 0 transmit 0   (cut 25)
```

In the early case the link reached the run state 12.1 us after the line
start of transmit 1 and 8.9 us before that of transmit 2. In the window case
the moved frames reached the link 18 slots into its align state, inside the
checks that run from about slot 8 to slot 25, and the ready bit rose
552.8 us after the window error. In the training case link 0 was ready again
before the other three had finished training, so its ready poll passed at
once and this case does not see the bit rise.

## Checks seen failing

Each new check was run once on a bad input (case copies outside the
project, and one scratch copy of the RTL):

| Bad input | Result |
| --- | --- |
| ready bit driven from `live` instead of the run state | poll of LINK_STATUS timed out after 100 us, TOP FAIL |
| early case expecting the join at transmit 1 | 112 frame words differ, TOP FAIL |
| window case without the frame move | poll of LINK_WINDOW timed out, 253 errors |
| window case expecting frame position 7 for link 1 | LINK_STATUS read `f77870ff`, TOP FAIL |
| training case without the clock stop | train done, LINK_DROP and LINK_COUNT_0 reads failed, 3 errors |
| cut case with CONV_LATENCY 16 | link monitor and frame packets, 80,645 errors |

## Not run

Both grades were synthesized and packed in the suite (`synth_pack_g8`,
`synth_pack_g7`), but neither was placed and routed with the new registers
and synchronizer bits, and the routed crossing check was not run on them.
The link control's state split was not merged when these ran.
