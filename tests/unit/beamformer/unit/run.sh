#!/bin/bash
# Beamformer unit test: run.sh line|zones|lastknots|clamp|midline [FOLD ...] [+plusarg ...]
set -euo pipefail
cd "$(dirname "$0")/../../../.."
command -v verilator >/dev/null || { echo "FAIL: verilator not found"; exit 1; }
scenario=$1; shift
folds=""; plusargs=()
for arg in "$@"; do
  case $arg in +*) plusargs+=("$arg") ;; *) folds="$folds $arg" ;; esac
done
folds=${folds:-3}
variant=$(echo "${plusargs[*]:-}" | tr -cs 'a-z0-9' '_')
sources="rtl/common/rx_pkg.sv rtl/beamformer/bf_pkg.sv rtl/beamformer/bf_ram.sv rtl/beamformer/bf_pipe.sv
  rtl/beamformer/bf_tag_pipe.sv rtl/beamformer/bf_adder_tree.sv rtl/beamformer/bf_mult.sv
  rtl/beamformer/bf_linebuf.sv
  rtl/beamformer/bf_delay.sv rtl/beamformer/bf_sum.sv rtl/beamformer/beamformer.sv"

failed=0
for fold in $folds; do
  out=build/utest-dp/beamformer_$scenario$variant-f$fold
  rm -rf "$out/vectors"
  mkdir -p "$out/vectors"
  python3 tests/unit/beamformer/unit/gen_vectors.py "$scenario" "$fold" "$out/vectors"

  verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -O2 --build-jobs 2 \
    -GFOLD="$fold" --top-module tb_bf_unit --Mdir "$out/obj" -o tb \
    $sources tests/unit/beamformer/unit/tb_bf_unit.sv > "$out/build.log" 2>&1 \
    || { tail -30 "$out/build.log"; echo "FAIL: FOLD $fold does not build"; exit 1; }

  "$out/obj/tb" +dir="$out/vectors" ${CORRUPT:+"+corrupt=$CORRUPT"} "${plusargs[@]}" > "$out/sim.log" 2>&1 || true
  grep -v '^- ' "$out/sim.log" | tail -30
  grep -q '^PASS$' "$out/sim.log" || failed=1
done
exit $failed
