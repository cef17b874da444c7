#!/bin/bash
# Weight bank 0 refill bound: run.sh [FOLD ...]
set -euo pipefail
cd "$(dirname "$0")/../../../.."
command -v verilator >/dev/null || { echo "FAIL: verilator not found"; exit 1; }
folds=${*:-3}
sources="rtl/common/rx_pkg.sv rtl/beamformer/bf_pkg.sv rtl/beamformer/bf_ram.sv rtl/beamformer/bf_pipe.sv
  rtl/beamformer/bf_tag_pipe.sv rtl/beamformer/bf_adder_tree.sv rtl/beamformer/bf_mult.sv
  rtl/beamformer/bf_linebuf.sv rtl/beamformer/bf_delay.sv ${BF_SUM:-rtl/beamformer/bf_sum.sv}
  rtl/beamformer/beamformer.sv"

failed=0
for fold in $folds; do
  out=build/utest-dp/beamformer_bank-f$fold
  mkdir -p "$out"
  verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -O2 --build-jobs 2 \
    -GFOLD="$fold" --top-module tb_bank_fill --Mdir "$out/obj" -o tb \
    $sources tests/unit/beamformer/bank/tb_bank_fill.sv > "$out/build.log" 2>&1 \
    || { tail -30 "$out/build.log"; echo "FAIL: FOLD $fold does not build"; exit 1; }
  "$out/obj/tb" > "$out/sim.log" 2>&1 || true
  grep -v '^- ' "$out/sim.log" | tail -5
  grep -q '^PASS$' "$out/sim.log" || failed=1
done
exit $failed
