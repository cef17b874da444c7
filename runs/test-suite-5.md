# CI run of a fresh clone, release 2.0

Commit e971726 (the release 2.0 README on commit 82c5966), `.ci/run` in a
fresh clone with `env -i`, an empty HOME and no `build/` folder, with the
machine to itself. It installs its Debian packages, runs
`scripts/prerequisites.sh`, then `make test`:

```
0 known failures (listed in tests/known_failures.txt)
127 passed, 0 failed
```

About 6 minutes from the clone to the last line (wall clock of the log, not
`time`). Against runs/test-suite-4.md the suite gained `host_spi_model_hold`
and planted fault m008 in `planted_faults`. The two release runs of commit
82c5966 ran the same 127 tests at two jobs beside their other checks (22.6
and 18.5 minutes, runs/release-g8-9.md and runs/release-g7-2.md).
