# Test suite 11: .ci/run on a fresh clone, 202 tests

`.ci/run` on a fresh clone of commit c0cd8e6 under `env -i` with an empty
HOME, `build/` in the clone under /var/cache, nothing else running on the
machine (15 cores):

    202 passed, 0 failed
    rc 0, 885 seconds (14.8 minutes)

The suite has 202 tests: the 193 of release 2.3, the top-level case
`top_link_sweep_move` at both folds and the seven `link_sweep_*` unit
cases of the sweep check. The wall time was 16.2 minutes at 193 tests
(runs/test-suite-10.md); the new tests are short, and why this run took
less time was not looked into. Commit c0cd8e6 differs from release commit
918115b in run records only, and later commits change documents and run
records only.
