# Top-level link cases: drops, slips, power-ups, drift and the folded build

Commit 1ee7bfb, `TEST_JOBS=3 python3 tests/runner.py --group top` and
`make link-sweep`, Verilator 5.046, 19 to 25 us of simulated time per second.

The converter models now take their output delay, a drift ramp, DCO stops and
frame moves at run time, and every link case runs the real `rx_top` on its
pins with tables loaded over the bridge (`--tables used`). Besides the frame
packets and the registers, a link monitor compares every live sample of every
channel with the conversion that the slot grid assigns to it and each line's
first blanked sample per converter with the case. The expected blanking was
worked out first from the link chapter ("Outcomes on the real pins"), and no
expected blanking value was changed after a run. All link cases use random
apodization, because with the f-number apodization a 512-sample line gives
channels 0 to 7 and 24 to 31 no weight, so the image could not see converters
0 and 3 at all.

## Result

| Test | Simulated | Monitor | Frames | Outcome |
| --- | --- | --- | --- | --- |
| `top_link_power_down` | 558 us | 4 lines, 32,921 slots | 528 words | PASS |
| `top_link_dco_stop` | 766 us | 18 lines, 63,116 slots | 2,328 words | PASS |
| `top_link_slip` | 488 us | 6 lines, 20,076 slots | 792 words | PASS |
| `top_link_powerup_0` | 325 us | 2 errors | 240 errors | FAIL, listed |
| `top_link_powerup_1` to `_3` | 404 us each | 2 lines, 11,596 slots each | 264 words each | PASS |
| `top_link_window` | 647 us | 4 lines, 25,192 slots | 528 words | PASS |
| `top_link_drift` | 488 us | 6 lines, 25,052 slots | 792 words | PASS |
| `top_link_fold2` | 546 us | not run at FOLD 2 | 2,378 errors of 2,576 | FAIL, listed |

The six existing top cases passed in the same run. The whole group took
4 min 25 s at three jobs. At commit e2f1039 a whole `make test` at four jobs
passed 78 tests with the three listed failures in 23 min 16 s on the shared
machine, and the link tests took 459 s of its 5,187 s of test time. At
commit c7067d8 power-up 2 gained lane skews of up to 0.2 ns on converters 0
and 2 and passed again (264 words, 11,596 slots).

```
link: converter 1 blanked in slot 13392, sample 296 of frame 0 transmit 1
link: converter 1    live in slot 15619, sample 0 of frame 0 transmit 4
link: converter 2 blanked in slot 12453, sample 198 of frame 0 transmit 0
link: converter 2    live in slot 13096, sample 0 of frame 0 transmit 1
link states 8 8 8 10, frame positions 7 7 8 11, word slipped 1111       (slip case, end)
link states 8 8 8 8, frame positions 7 7 7 7, FCO taps 96 84 72 88      (power-up 1)
link states 8 8 8 8, frame positions 7 7 7 7, FCO taps 72 100 84 78     (power-up 2)
link states 8 8 8 8, frame positions 7 7 7 7, FCO taps 90 70 94 84      (power-up 3)
```

After a DCO return the link took 40.3 us to reach the run state (34.1 us of
return wait, 6.7 us of restart with one guard-band slip), 485 slots after the
line start of transmit 3 and 355 slots before that of transmit 4.

## Failures

`top_link_powerup_0` puts converter 0 at 1.0 ns, the early end of the
budget's converter terms around the simulated 2.5 ns. Its first alignment
finds p = 4, window position 2, and the link stays in retry:

```
link states 10 8 8 8, frame positions 4 6 6 6, word slipped 1111
ERROR links 0001 not aligned for training
ERROR frame_00/packet.hex: word 3 is 00000001, expected 00000000
ERROR register 0004 is 00000200, expected 00000000 under mask 00000230
```

`make link-sweep` measured the first alignment against the output delay
(converter and DCO moved together):

| Delay | p | Window position |
| --- | --- | --- |
| -5.0, -4.0 ns | 2 | 0, error |
| -3.0 to 1.0 ns | 4 | 2, error |
| 1.05 to 5.0 ns | 6 | 4 |
| 5.5 to 9.0 ns | 8 | 6 |
| 9.5 to 13.5 ns | 10 | 8 |
| 13.75, 14.0 ns | 0 | 10, error |

Every restart takes the guard band's ALIGNWD slip at the simulated link clock
phase, so first alignments move in steps of two bits, and with
`LINK_CUT_BITS` = 38 the window accepts 1.03 to 13.6 ns. The simulated
converters (2.1 to 2.9 ns) sit 1.1 to 1.9 ns from its early end instead of in
its middle. With a cut of 37 the accepted even positions would be 4, 6 and 8,
about -3.1 to 9.4 ns, which holds the budget's 1.0 to 4.0 ns. This was worked
out from the table and not run.

`top_link_fold2` runs `ci_short` on the FOLD 2 build. Every pixel word after
the first differs. The 39 printed words all match the model run with every
channel's samples one slot late (sample i holding conversion i - 1) and none
of the model runs shifted by -2, -1, 0 or 2 slots. The gearbox presents link
slot s in datapath slot s + 1 and the sequencer's line start is not delayed
to match, which the link chapter's grade 7 section already warns of.

## Checks seen to fail

Each new check was run once on a bad input:

| Check | Bad input | Seen |
| --- | --- | --- |
| blanking per line | `link_slip` expecting converter 2 blank from 200 | `blanked from sample 198, expected 200`, 24 frame words |
| live sample identity | converter 2's frame moved by 12 bits | `channel 16 in slot 13096 is 000, conversion 13092 is fff`, 15,471 errors |
| live rises only at line start, no live after blank | `link_live[2]` forced high for 30 ns while blanked | `went live at slot 12780, not at a line start`, `live again at sample 525` |
| lines seen | plan asking for 7 lines of 6 | `6 lines seen, expected 7` |
| line start latency | CONV_LATENCY 17 in the second scan | `starts 5 slots after its launch, not 4` |
| case registers | `link_power_down` expecting no loss on link 2 | `register 0026 is 00000001, expected 00000000` |
| flag set again after the retry | `link_window` with a 100 us hold | `register 0004 is 00000000, expected 00000200` |
| links aligned for training | `top_link_powerup_0` | `links 0001 not aligned for training` |
| link sweep report | model export failing (`PYTHON=false`) | `link_sweep: no link report for ...`, exit 1 |

The 12-bit move is worth noting on its own: the link finds the gap as a slip,
realigns at the same position and rejoins one encode edge late, and only the
testbench's sample check sees it.

## Not checked

The link monitor follows the grade 8 slot grid only, so the FOLD 2 case is
checked through its frame packets. No case starts a scan before a powered-up
converter has realigned. A loss during training (sweep, centre, offsets), an
empty FIFO during alignment, a window error during alignment (FCO not
steady) and a lane edge beyond tap 64 are not reached.

`make coverage` could not be used for the line figures, because
`scripts/coverage.sh` builds without `-Itests/top` and the testbench no longer
finds its included case files. A copy with the include path, run on
`link_dco_stop`, `link_slip`, `link_window`, `link_power_down` and
`link_drift` at this commit, gave 93.6% of 1,946 points and 350 of 373 lines
of `link_align`, with the clock-loss, toggle-only loss, slip, window-error and
retry branches hit.
