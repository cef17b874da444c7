# CI run of a fresh clone

Commit f927c74, `.ci/run` in a fresh clone with `env -i`, a new, empty HOME
and no `build/` folder, on 15 cores with nothing else running. It installs
its Debian packages, then runs `make test`: 105 passed, 0 failed, 7 min 37 s
of wall time and 48 min of CPU time. `tests/known_failures.txt` lists no
test. The new test is `formal_fifo_equiv`.

| Longest tests | Seconds |
| --- | --- |
| `synth_pack_g7` (synthesis and pack at FOLD 2) | 209 |
| `synth_pack_g8` | 183 |
| `top_review_weights` | 109 |
| `top_review_lastknots` | 105 |

The machine of this run was faster than that of runs/test-suite-2.md, where
the two synthesis builds took 505 and 434 s. The suite's length still
follows them.
