# Test suite 13: .ci/run on a fresh clone, 214 tests

`.ci/run` on a fresh clone of commit 59e9364 under `env -i` with an empty
HOME made for the run, `build/` in the clone under /var/cache, with nothing
else running on the machine (15 cores):

    214 passed, 0 failed
    rc 0, 943 seconds (15.7 minutes)

Commit 59e9364 has the RTL of release commit 0a73021 (its later commits
change run records and documents only). The suite has the same 214 tests
as suite 12 (runs/test-suite-12.md); the DP16KD model's testbench runs
inside the existing `primitive_models` row, under Icarus and Verilator. The
same suite passed in both releases of 0a73021 (214 passed, 57.1 and 54.7
minutes beside the place and route runs). The run took 1.1 minutes less
than suite 12; where the time went was not measured.
