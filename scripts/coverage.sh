#!/bin/bash
# Line coverage of the RTL by the top-level testbench: coverage.sh OUTDIR [--fold N] [--jobs N] [--min PERCENT] [CASE...]
# Without CASE it runs every top-level case of tests/list.d with its own options.
# It fails if any case fails or the total is below --min (90 unless given).
set -euo pipefail
cd "$(dirname "$0")/.."
out=$1
shift
fold=3
jobs=2
minimum=90
selected=()
while [ $# -gt 0 ]; do
  case "$1" in
    --fold) fold=$2; shift 2 ;;
    --jobs) jobs=$2; shift 2 ;;
    --min) minimum=$2; shift 2 ;;
    *) selected+=("$1"); shift ;;
  esac
done
PYTHON=${PYTHON:-python3}
rm -rf "$out"
mkdir -p "$out"

# cases from the test lists
# Every case runs at both folds in the lists. The fold is forced here, so
# rows that differ only in --fold and their build folder run once.
grep -h "run_top.sh" tests/list.d/*.list | grep -v "^ *#" | sed 's/ *| */|/g' \
  | awk -F'|' '{ n = split($4, word, " "); key = word[2];
                 for (i = 4; i <= n; i++) if (word[i] == "--fold") i++; else key = key " " word[i];
                 if (!(key in seen)) { seen[key] = 1; print } }' > "$out/cases.txt" || true
[ -s "$out/cases.txt" ] || { echo "coverage: no top-level cases in tests/list.d"; exit 1; }
# an empty list is no failure, a missing one is
[ -f tests/known_failures.txt ] || { echo "coverage: tests/known_failures.txt missing"; exit 1; }
known=$( (grep -v '^#' tests/known_failures.txt || true) | cut -d'|' -f1 | tr -d ' ')

run_case() {
  local name=$1 limit=$2 command=$3
  set -- $command
  [ "$1" = tests/top/run_top.sh ] || { echo "coverage: $name: command not understood: $command"; return 1; }
  local case_name=$2
  shift 3
  TOP_COVERAGE=1 timeout "$limit" tests/top/run_top.sh "$case_name" "$out/$name" "$@" --fold "$fold" \
    > "$out/$name.log" 2>&1
}

# Known failures are not run: a line hit by a run that does not match the
# model is not counted as covered.
failed=0
while IFS='|' read -r name group limit command; do
  if [ ${#selected[@]} -gt 0 ] && [[ ! " ${selected[*]} " == *" $name "* ]]; then
    continue
  fi
  if echo "$known" | grep -qx "$name"; then
    echo "coverage: $name is a known failure, left out"
    continue
  fi
  while [ "$(jobs -rp | wc -l)" -ge "$jobs" ]; do wait -n || true; done
  echo "$name" >> "$out/run.txt"
  ( run_case "$name" $((limit * 3)) "$command" && touch "$out/$name.pass" ) < /dev/null &
done < "$out/cases.txt"
wait

dats=()
for name in $(cat "$out/run.txt"); do
  if [ -f "$out/$name.pass" ] && [ -f "$out/$name/coverage.dat" ]; then
    echo "coverage: $name passed"
    dats+=("$out/$name/coverage.dat")
  else
    echo "coverage: $name FAILED, log $out/$name.log"
    tail -5 "$out/$name.log"
    failed=$((failed + 1))
  fi
done
[ ${#dats[@]} -gt 0 ] || { echo "coverage: no case passed at FOLD $fold, $failed failed"; exit 1; }

verilator_coverage --write "$out/merged.dat" "${dats[@]}" > /dev/null
verilator_coverage --annotate "$out/annotated" --annotate-all --annotate-min 1 "$out/merged.dat" > "$out/annotate.log"
echo "FOLD $fold, ${#dats[@]} cases merged, $failed failed"
$PYTHON scripts/coverage_summary.py "$out/annotated" --min "$minimum" | tee "$out/summary.txt"
[ $failed -eq 0 ]
