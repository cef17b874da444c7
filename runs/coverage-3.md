# Coverage 3: every top-level case at both folds, link monitor on at FOLD 2

`scripts/coverage.sh build/coverage-f2 --fold 2 --jobs 3 --min 90` on commit
29d93ec, then the same at FOLD 3 on commit 0cc068a (documents only since
29d93ec) with the 90% default of the next commit, about 16 and 15 minutes on
three cores. Every top-level case
of the test lists ran, among them the new `top_full_scale` and
`top_ctrl_reset_store_burst`, and all nine link cases now run the link
monitor on the grade 7 build.

```
FOLD 2, 32 cases merged, 0 failed
RTL line coverage: 98.9% (2883 of 2916 points)
FOLD 3, 32 cases merged, 0 failed
RTL line coverage: 98.9% (2840 of 2873 points)
```

At FOLD 2 the monitor watches the `link_join` outputs in clk_dp at the
gearbox's `dp_slot_first`, with the slot count that crossed beside the
samples. In the FOLD 2 run each of the twelve link rows (the nine cases and
their three `_f2` rows) ends with its monitor line, for example from `top_link_slip_f2`:

```
link: frame 0 transmit 0 converter 2 blanked from sample 198, expected 198
link monitor: 6 lines, 20592 converter slots compared, 0 errors
```

| Case | Slots compared, FOLD 3 | Slots compared, FOLD 2 |
| --- | --- | --- |
| `top_link_slip` | 20,541 | 20,592 |
| `top_link_dco_stop` | 64,704 | 64,776 |
| `top_link_window` | 25,496 | 25,532 |
| `top_link_power_down` | 34,165 | 34,306 |
| `top_link_powerup_0` | 12,212 | 12,284 |

The counts differ slightly because the monitor starts at the first line
start, which falls a little later on the grade 7 build. Every blanking
outcome is the same at both folds.

The checks were seen to fail on planted faults in a copy of the tree, none
of them committed:

| Planted fault | Run | Result |
| --- | --- | --- |
| link 2's payload held one slot late in `link_gearbox` | `coverage.sh --fold 2 --min 0 top_link_slip_f2 top_link_fold2` | both FAILED, exit 1; 26,704 link monitor errors in `top_link_slip_f2` |
| bandpass pre-add cut to 16 bits | `full_scale` and `ci_short` at FOLD 3 | `full_scale` fails on its first packet, `ci_short` passes |
| SRAM command accepted with the reset request | `ctrl_reset_store_burst` at FOLD 3 | `SRAM selected at edge 4 of an SRAM-domain reset`, TOP FAIL; its frames still match |

In `full_scale` every channel reaches a converter rail, the beam reaches
32,337 and the pre-added pairs 64,201, which is 98.7% and 98.0% of the
largest magnitudes that 32 full-scale samples with full weights can give.
In `ctrl_reset_store_burst` the reset is forced after the sixth write of an
acquisition burst. Four more writes reach the pins, the burst ends after
ten, `rst_store` follows at the chapter's cycle, and the next two frames
match the model with frame numbers 1 and 2.

Not run here: `make test` on this commit, the release script, and the
netlist runs.
