# Test suite 10: .ci/run on a fresh clone, 193 tests

`.ci/run` on a fresh clone of commit 6553419 under `env -i` with an empty
HOME, `build/` linked to a new folder under /var/cache, nothing else
running on the machine (15 cores):

    193 passed, 0 failed
    real    16m9.625s
    user    100m5.971s

The suite has 193 tests: the 166 of release 2.2 and the tests of release
2.3's repairs, among them ten new top-level cases at both folds, the PLL
VCO check and new unit tests of the frame store, sequencer, bridge and
`cfg_cdc`. The wall time rose from 12.2 minutes at 164 tests
(runs/test-suite-9.md). Commit 6553419 differs from the later commits of
release 2.3 in the README and run records only.
