# CI run with every top-level case at both folds

Before this change `make test` ran 33 top-level cases at FOLD 3 and only 11
of them at FOLD 2. The FOLD 2 forms of the rest ran only in the release's
FOLD 2 coverage run, which takes every `run_top.sh` row of the lists with
its own options and forces the fold. We added a FOLD 2 row for each of the
23 missing cases, with the options of its FOLD 3 row (the coverage run takes
the same ones) and its build folder ending in `-f2`. `top_link_fold2`
(`ci_short` with only the used knots) had no FOLD 3 form in `make test`, so
`top_link_fold3` now runs it. `top_link_fold2` moved to
`build/top-ci_short-used-f2`, because `top_short_f2` takes
`build/top-ci_short-f2`.

| List | Rows added |
| --- | --- |
| `30-top.list` | `top_short_f2`, `top_first_f2`, `top_review_weights_f2`, `top_review_lastknots_f2`, `top_clamp_f2`, `top_freeze_cut_f2`, `top_full_scale_f2` |
| `top_link.list` | `top_link_power_down_f2`, `top_link_powerup_0_f2` to `top_link_powerup_3_f2`, `top_link_drift_f2`, `top_link_fold3` |
| `top_ctrl.list` | `top_ctrl_average_spi_f2`, `top_ctrl_bridge_clock_f2`, `top_ctrl_host_errors_f2`, `top_ctrl_sync_errors_f2`, `top_ctrl_probe_reload_f2`, `top_ctrl_reset_store_f2`, `top_ctrl_reset_link_f2`, `top_ctrl_reset_bridge_tail_f2`, `top_ctrl_reset_dp_frozen_f2`, `top_ctrl_reset_store_burst_f2` (with their `--limit-us`) |
| `00-lint.list` | `test_lists` |

`tests/runner.py --check-lists` (the `test_lists` row) fails when two tests
name one `build/` folder, when a top-level case and its options lack a FOLD
3 or a FOLD 2 row, or when a row asks for another fold. On a copy of the
lists with `top_clamp_f2` removed, `top_link_cut_f2` pointed at
`build/top-link_cut` and a row at `--fold 4`, it reported all three and
exited 1:

```
lists: build/top-link_cut is written by top_link_cut, top_link_cut_f2
lists: top_odd: clamp at FOLD 4, which no build has
lists: top_clamp, top_odd: clamp --tables full has no FOLD 2 row
lists: 151 tests, 34 top-level cases, 3 errors
```

## Results

The 24 new rows passed the first time they ran (3.3 minutes at six jobs),
so no case needed a fix and `tests/known_failures.txt` stays empty. Every
FOLD 2 case compares as many words as its FOLD 3 form, from 264
(`link_powerup`) to 18,440 (`review_weights`, `review_lastknots`), and the
link monitor reports no error at either fold, for example:

```
top_link_drift_f2:  link monitor: 6 lines, 25756 converter slots compared, 0 errors
top_link_drift:     link monitor: 6 lines, 25688 converter slots compared, 0 errors
```

We timed `.ci/run` on fresh clones of the branch (`git clone`, `build/`
linked to a new empty folder under /var/cache, an empty HOME, six jobs as
the runner's default). Other work shared the 15 cores in every run, so the
load average is given beside each time. The sum is the total of the
runner's per-test seconds.

| Run | Commit | Environment | Tests | `.ci/run` | Sum of test times | Load average, median (range) |
| --- | --- | --- | --- | --- | --- | --- |
| test-suite-7 | c7c9a49 | `env -i`, machine alone | 127 passed | 9.6 min | 3,320 s | not sampled |
| 1 | 7979094 | `env -i`, PATH given | 152 passed | 23.5 min | 8,360 s | 29.4 (18.2 to 34.4), 14 nextpnr runs of other work |
| 2 | 7979094 | `env -i`, PATH given | 152 passed | 11.3 min | 3,988 s | 9.4 (6.0 to 12.0), 0 to 3 nextpnr runs |
| 3 | 47dfde8 | `env -i`, no PATH | 152 passed | 12.8 min | 4,487 s | 15.4 (2.4 to 18.9), 3 to 10 nextpnr runs |

The 24 new rows took 896 s of the 3,988 s in run 2. In run 2 all six
slots were busy from the first minute to the eleventh, and the longest
tests (`synth_pack_g7`, 212 s, and `synth_pack_g8`, 181 s, in run 2)
ended minutes before the last link case, so the order leaves no tail worth
changing. Run 1 is over 20 minutes only because each test took about twice
its time beside fourteen place and route runs. We kept six jobs. On the CI
machine (15 cores, 48 GB, nothing else running) six jobs leave room for the
shared simulator builds (`verilator -j 4`, one for each fold) and the
planted-fault check, which runs its own four-job runner. The suite wrote
3.3 GB under `build/`, and at least 33 GB of memory stayed free.

A first attempt at run 1 used `env -i` with no PATH and failed 135 of 152
tests in 5.7 minutes. bash sets a default PATH but does not export it, and
gcc looks for cc1plus through PATH:

```
c++: fatal error: cannot execute 'cc1plus': execvp: No such file or directory
FAIL: FOLD 3 does not build
```

`.ci/run` now exports PATH, and run 3 passed in that same environment.

## Not run

The release's coverage script was not run. It takes every `run_top.sh` row
at the forced fold, so each fold now runs 68 rows instead of 44, and 34 of
them repeat another row. At two jobs that should add about eight minutes
to each fold's coverage run, which was 14 minutes at each fold in the last
release. The release's `make test` at two jobs was not rerun either.
