# Test suite 9: .ci/run on a fresh clone, 164 tests

`.ci/run` on a fresh clone of commit 9e93f51 under `env -i` with an empty
HOME, `build/` linked to a new folder under /var/cache, nothing else
running on the machine (15 cores):

    164 passed, 0 failed
    real    12m11.365s
    user    77m54.124s

The suite has 164 tests: the 152 of runs/test-suite-8.md, nine directed
link offsets cases (`link_offsets_*`) and three SDIO tests of the
converter SPI model. The wall time rose from 11.3 minutes at 152 tests
with light load from other work. Run 9 is the first with the machine to
itself since the suite grew past 127 tests.
