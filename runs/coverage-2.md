# Coverage 2: FOLD 2 with the link cases

Commit 3f78c60, `scripts/coverage.sh build/coverage-f2 --fold 2 --jobs 4`,
about 7 minutes. Every top-level case of the test lists runs on the grade 7
build (FOLD 2) with Verilator's line coverage; the link cases now compare
their frame packets with the model there and leave the link monitor off.

```
FOLD 2, 28 cases merged, 1 failed
RTL line coverage: 98.2% (2773 of 2824 points)
```

Against release run 2 (runs/release-g8-2.md, commit 86bfae6), where the
nine link cases stopped at once on the monitor's fold check, 27 of 28 cases
now pass and the figure rises from 97.2% to 98.2%. The one failure is
`top_ctrl_reset_dp`, whose datapath reset is released at a time worked out
for the grade 8 clock (README known issue 24), so the script exits with 1
and the FOLD 2 row would still fail a release. The lowest files are
`slot_timer.sv` (85.7%), `chain_round.sv` (92.3%), `link_align.sv` (94.4%)
and `chain_log.sv` (94.7%), as at FOLD 3. The RTL is that of release run 2.
