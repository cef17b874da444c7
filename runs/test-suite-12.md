# Test suite 12: .ci/run on a fresh clone, 214 tests

`.ci/run` on a fresh clone of commit 7381e02 under `env -i` with an empty
HOME, `build/` in the clone under /var/cache, with nothing else running
on the machine (15 cores):

    214 passed, 0 failed
    rc 0, 1009 seconds (16.8 minutes)

The suite has 214 tests: the 202 of release 2.4, `top_link_fco_edge` at
both folds, the nine `link_probe_*` unit cases and
`link_lockstep_probe_fault`. The longest are synthesis and pack at grade 7
(229 s) and grade 8 (192 s) and the review cases (129 to 142 s). Commit
7381e02 has the RTL of release commit 77a3418 (its later commits change
run records and documents only), and the same suite passed in both
releases of 77a3418 (214 passed, 55.5 and 56.3 minutes beside the place
and route runs). The run took 2.0 minutes more than suite 11 at 202 tests;
the split of that time between the new tests and the longer link
alignments was not measured.
