#!/bin/bash
# Release checks of one grade from committed files: release.sh GRADE [OUTDIR]
set -uo pipefail
cd "$(dirname "$0")/.."
grade=$1
out=${2:-build/release-g$grade}
# The committed seed of each grade comes from the exploration of seeds 1 to
# 12 on this netlist (runs/pnr-spread-g8-9.md, runs/pnr-spread-g7-15.md). The
# other three seeds are fixed here, the first three of 1 to 4 that are not
# the committed seed, and are never chosen from results. Neither can be set
# from outside.
case $grade in
  8) seed=4 ;;
  7) seed=5 ;;
  *) echo "release: grade must be 8 or 7"; exit 1 ;;
esac
seeds=$seed
for s in 1 2 3 4; do
  if [ "$s" != "$seed" ] && [ "$(wc -w <<< "$seeds")" -lt 4 ]; then
    seeds="$seeds $s"
  fi
done
PYTHON=${PYTHON:-python3}
export PYTHON
fold=3
other_fold=2
if [ "$grade" = 7 ]; then
  fold=2
  other_fold=3
fi
rm -rf "$out"
mkdir -p "$out/logs"
logs=$out/logs
start=$(date +%s)

# check NAME TIMEOUT COMMAND...: log, exit status and run time of one check
check() {
  local name=$1 limit=$2 begin status seconds
  shift 2
  begin=$(date +%s)
  echo "release: $name started"
  timeout --kill-after=60 "$limit" "$@" < /dev/null > "$logs/$name.log" 2>&1
  status=$?
  seconds=$(( $(date +%s) - begin ))
  if [ $status -eq 124 ] || { [ $status -eq 137 ] && [ $seconds -ge "$limit" ]; }; then
    status=timeout
  fi
  echo "$status $seconds $limit" > "$logs/$name.status"
  echo "release: $name ended ($status)"
}

git rev-parse HEAD > "$out/commit.txt" 2>/dev/null || echo unknown > "$out/commit.txt"
git status --porcelain --untracked-files=no > "$out/dirty.txt" 2>/dev/null

# A missing program or Python module stops the release here, before hours of
# runs end in a test row that cannot start.
# both grades wrote 8.9 GB under build/ (runs/test-suite-6.md)
if ! scripts/prerequisites.sh --list "$out/tools.txt" --space 10; then
  echo "release: no check was started"
  command -v "$PYTHON" > /dev/null || PYTHON=python3
  $PYTHON scripts/release_report.py "$out" "$grade" --seed "$seed" --seeds "$seeds"
  exit 1
fi

# Implementation: synthesis, then the four seeds side by side with their
# routed checks, and the netlist smoke test beside them. Each seed takes one
# core and is not counted in the six cores of the other lanes.
(
  check synth 3600 scripts/synth.sh "$grade" "$out/synth"
  # A place and route takes 10 to 22 minutes at either grade. The static
  # placer's final legalisation has stood for over 30 minutes on tight
  # regions, so a seed is stopped after 45 and counts as failed.
  for s in $seeds; do
    (
      run=$out/pnr-s$s
      check pnr-s$s 2700 scripts/pnr.sh "$grade" "$s" "$out/synth" "$run"
      check bitstream-s$s 900 ecppack --compress "$run/rx_top.config" "$run/rx_top.bit"
      check crossings-s$s 1800 $PYTHON scripts/crossings.py --grade "$grade" "$run/report.json"
      check hold-s$s 1800 $PYTHON scripts/hold_report.py "$run" --enc-ref --skew-list 0.3,0.4
      check io-s$s 1800 $PYTHON scripts/io_placement.py "$run"
    ) &
  done
  check netlist-smoke 7200 env NETLIST_JOBS=2 scripts/netlist_smoke.sh "$out/synth" "$out/netlist-smoke"
  check test 7200 env TEST_JOBS=2 make -s test
  wait
) &

# full-length runs, one core each
check full-frame 7200 make -s full-frame GRADE="$grade" BUILD="$out" &
check full-pause 9000 make -s full-pause GRADE="$grade" BUILD="$out" &

# coverage at both folds, two cases at a time
(
  check coverage-f$fold 7200 scripts/coverage.sh "$out/coverage-f$fold" --fold $fold --jobs 2 --min 90
  check coverage-f$other_fold 7200 scripts/coverage.sh "$out/coverage-f$other_fold" --fold $other_fold --jobs 2
) &

(
  check fourstate 1800 scripts/fourstate.sh "$out/fourstate" $fold
  check model 1800 make -s model
) &

wait
echo "$(( $(date +%s) - start ))" > "$out/seconds.txt"
$PYTHON scripts/release_report.py "$out" "$grade" --seed "$seed" --seeds "$seeds"
