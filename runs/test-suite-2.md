# CI run of a fresh clone

Commit aed7652, `.ci/run` in a fresh clone with `env -i`, a new, empty HOME
and no `build/` folder, on 15 cores with nothing else running. It installs
its Debian packages, then runs `make test`: 104 passed, 0 failed, 15 min
9 s of wall time and 98 min of CPU time. `tests/known_failures.txt` lists
no test.

| Longest tests | Seconds |
| --- | --- |
| `synth_pack_g7` (synthesis and pack at FOLD 2) | 505 |
| `synth_pack_g8` | 434 |
| `fourstate_rtl` | 240 |
| `top_review_weights` | 177 |
| `top_review_lastknots` | 164 |

Synthesis with the abc9 delay target (`scripts/synth.sh`) sets the length
of the run, as the two builds take over seven minutes each beside the other
tests.

A run on commit b4c8c49 before it failed one test, `model_tests`, with 103
passed: the model tests read every JSON file in `tests/cases` as a
scenario, and the crossing check's report case lay there. It moved to
`tests/cases/reports` in aed7652.
