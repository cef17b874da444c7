# CI run of a fresh clone

Commit c509ba8, `.ci/run` in a fresh clone with `env -i`, an empty HOME and
no `build/` folder, beside the grade 7 release of run rebuild3 (four place
and route seeds and the full-length runs on the same 15 cores). It installs
its Debian packages, runs `scripts/prerequisites.sh`, then `make test`:

```
126 passed, 0 failed
real  11m23.667s
user  58m44.634s
```

`tests/known_failures.txt` lists no test. Against runs/test-suite-3.md
(105 tests, 7 min 37 s with the machine to itself) the suite gained the
sequencer reset, link readiness, link event, full-scale, SRAM-burst reset,
exact-count and `cfg_cdc` reset cases, several of them at FOLD 2, and the
frame store smoke and `vtest.sh` checks. Its time with the machine to
itself was not measured.
