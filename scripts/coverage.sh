#!/bin/bash
# Line coverage of the RTL by the top-level testbench: coverage.sh OUTDIR CASE...
# Builds the top-level testbench with line coverage, runs each case and merges
# the results; prints the percentage of RTL lines hit.
set -euo pipefail
cd "$(dirname "$0")/.."
out=$1
shift
PYTHON=${PYTHON:-python3}
mkdir -p "$out"

files=$(scripts/rtl_files.sh)
waivers=$(find rtl -name lint.vlt | sort)
verilator --binary --timing -O2 -j 8 --coverage-line -Wno-fatal -Wno-lint -Wno-style \
  --top-module tb_top -Mdir "$out/obj" -o simv \
  -Isim/primitives -Irtl/chain $waivers sim/primitives/*.v $files \
  tests/tb/adc_model.sv tests/tb/sram_model.sv tests/tb/host_model.sv tests/tb/spi_model.sv \
  tests/top/reset_checks.sv tests/top/tb_top.sv \
  > "$out/build.log" 2>&1 || { tail -30 "$out/build.log"; exit 1; }

dats=()
for case_name in "$@"; do
  extra=()
  [ "$case_name" = freeze_cut ] && extra=(--freeze-cut)
  $PYTHON -m model.export "$case_name" "$out/$case_name/vectors" > /dev/null
  $PYTHON tests/top/make_plan.py "$out/$case_name/vectors" "$out/$case_name/plan.txt" --tables used "${extra[@]}"
  (cd "$out/$case_name" && ../obj/simv +plan=plan.txt +vectors=vectors +limit_us=20000 > sim.log)
  grep -q "^TOP PASS" "$out/$case_name/sim.log" || { echo "coverage: $case_name did not pass"; exit 1; }
  dats+=("$out/$case_name/coverage.dat")
done

verilator_coverage --write "$out/merged.dat" "${dats[@]}" > /dev/null
verilator_coverage --annotate "$out/annotated" --annotate-min 1 "$out/merged.dat" > "$out/annotate.log"
$PYTHON scripts/coverage_summary.py "$out/annotated" | tee "$out/summary.txt"
