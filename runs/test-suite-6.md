# CI run of commit 74baf1b: failed on a full disk

`.ci/run` on a clean clone of commit 74baf1b (the README after release 2.0)
stopped with exit status 1 after 360 s. The tests that passed before the
disk filled passed as in runs/test-suite-5.md; from `link_drop_return` on,
Verilator builds, synthesis and the planted-fault copy failed:

```
FAIL  link_drop_return (6 s, exit 1)
      Vtb_link_pair__Syms.h:39:2: fatal error: cannot write PCH file: No space left on device
FAIL  link_slip (12 s, exit 1)
FAIL  fourstate_rtl (27 s, exit 1)
FAIL  synth_pack_g8 (109 s, exit 1)
FAIL  synth_pack_g7 (132 s, exit 1)
FAIL  planted_faults (19 s, exit 1)
      shutil.copytree(ROOT, work, ...)
```

Cause: the build machine's disk had 1.1 GB free. Kept exploration,
release and CI folders of earlier runs took 114 GB of it. The design and
tests were not at fault. The suite writes 3.3 GB under `build/` (the
`build/` of the runs/test-suite-5.md clone). A release of both grades wrote
8.9 GB (the `build/` of the runs/release-g8-9.md and runs/release-g7-2.md
clone).

Fix: the old folders were removed (82 GB free after). `scripts/prerequisites.sh`
takes `--space GB` and fails when less is free where `build/` writes.
`.ci/run` asks for 8 GB and `make release` for 10 GB, and the release
report's first row now reads "programs, Trellis database, Python modules and
disk space". Seen to fail with `--space 100000` (exit 1, "missing: disk
85200508 kB free under build, 100000 GB wanted"), and the report row to
fail on a tools.txt without a disk line and on one with 90000 GB wanted.

## After the fix

`.ci/run` on a fresh clone of commit 7ca8717, `env -i` with an empty HOME
and no `build/` folder, with the machine to itself:

```
disk 84 GB free under ., 8 GB wanted
0 known failures (listed in tests/known_failures.txt)
127 passed, 0 failed
real	8m12.999s
```

It wrote 3.2 GB under `build/`. The 8.2 minutes against about 6 in
runs/test-suite-5.md are from `time` over the whole of `.ci/run`, the
package installation included, where the earlier figure was read from the
log.
