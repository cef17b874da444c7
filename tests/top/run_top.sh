#!/bin/bash
# Top-level test: run_top.sh CASE OUTDIR [--tables used|full] [--limit-us N]
set -euo pipefail
cd "$(dirname "$0")/../.."
case_name=$1
out=$2
shift 2
tables=full
limit=20000
fold=3
sim_args=()
plan_options=()
while [ $# -gt 0 ]; do
  case "$1" in
    --tables) tables=$2; shift 2 ;;
    --limit-us) limit=$2; shift 2 ;;
    --period) plan_options+=(--period "$2"); shift 2 ;;
    --host-pause) plan_options+=(--host-pause "$2" "$3"); shift 3 ;;
    --no-readback) plan_options+=(--no-readback); shift ;;
    --freeze-cut) plan_options+=(--freeze-cut); shift ;;
    --fold) fold=$2; shift 2 ;;
    --plan-option) plan_options+=("$2"); shift 2 ;;
    --sim-arg) sim_args+=("$2"); shift 2 ;;
    *) echo "run_top: unknown option $1"; exit 2 ;;
  esac
done
PYTHON=${PYTHON:-python3}
mkdir -p "$out"

$PYTHON -m model.export "$case_name" "$out/vectors" > "$out/export.log"
$PYTHON tests/top/make_plan.py "$out/vectors" "$out/plan.txt" --tables "$tables" "${plan_options[@]}"

files=$(scripts/rtl_files.sh)
waivers=$(find rtl -name lint.vlt | sort)
tb_files="tests/tb/adc_model.sv tests/tb/sram_model.sv tests/tb/host_model.sv tests/tb/spi_model.sv tests/top/reset_checks.sv tests/top/tb_top.sv"

# One simulator per fold and source content, shared by every case. A case
# that finds it missing builds it under a lock while the others wait.
key=$(cat $files $waivers sim/primitives/*.v $tb_files tests/top/*.svh "$0" | sha256sum | cut -c1-16)
sim_dir=build/top-sim/f$fold-$key
coverage=()
if [ "${TOP_COVERAGE:-0}" = 1 ]; then
  sim_dir=build/top-sim/f$fold-cov-$key
  coverage=(--coverage-line)
  sim_args+=(+verilator+coverage+file+"$out/coverage.dat")
fi
mkdir -p "$sim_dir"
(
  flock 9
  if [ ! -x "$sim_dir/obj/simv" ]; then
    verilator --binary --timing -O2 -j 4 -Wno-fatal -Wno-lint -Wno-style \
      "${coverage[@]}" --top-module tb_top -GFOLD=$fold -Mdir "$sim_dir/obj" -o simv \
      -Isim/primitives -Irtl/chain -Itests/top $waivers sim/primitives/*.v $files \
      $tb_files > "$sim_dir/build.log" 2>&1 || { tail -30 "$sim_dir/build.log"; rm -rf "$sim_dir/obj"; exit 1; }
  fi
) 9> "$sim_dir/lock"

"$sim_dir/obj/simv" +plan="$out/plan.txt" +vectors="$out/vectors" +limit_us=$limit "${sim_args[@]}" \
  | tee "$out/sim.log"
grep -q "^TOP PASS" "$out/sim.log"
