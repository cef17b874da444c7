# CI run of a fresh clone, release 2.1

Commit c7c9a49 (the release 2.1 README on commit bb4c084), `.ci/run` in a
fresh clone with `env -i`, an empty HOME and no `build/` folder, with the
machine to itself:

```
disk 56 GB free under ., 8 GB wanted
0 known failures (listed in tests/known_failures.txt)
127 passed, 0 failed
real	9m37.074s
```

The 9.6 minutes are from `time` over the whole of `.ci/run`, package
installation included (8.2 minutes on commit 7ca8717, runs/test-suite-6.md).
The suite is the same 127 tests; the link tests now also run the four
simulation checks of the registered link control terms. The two release
runs of commit bb4c084 ran the same tests at two jobs beside their other
checks (21.9 and 18.9 minutes, runs/release-g8-10.md and
runs/release-g7-3.md).
