#!/bin/bash
# Receive chain stage test: run.sh bandpass|demod|lowpass|envelope|log [FOLD ...]
set -euo pipefail
cd "$(dirname "$0")/../../../.."
command -v verilator >/dev/null || { echo "FAIL: verilator not found"; exit 1; }
stage=$1; shift
folds=${*:-3 2}
case $stage in
  bandpass) number=0 ;; demod) number=1 ;; lowpass) number=2 ;; envelope) number=3 ;; log) number=4 ;;
  *) echo "FAIL: unknown stage $stage"; exit 1 ;;
esac
out=build/utest-dp/chain_$stage
mkdir -p "$out"

python3 tests/unit/chain/stages/gen_vectors.py "$stage" "$out"

failed=0
for fold in $folds; do
  obj=$out/obj-f$fold
  verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -O2 --build-jobs 2 \
    -Irtl/chain -GFOLD="$fold" -GSTAGE="$number" --top-module tb_chain_stage \
    --Mdir "$obj" -o tb \
    rtl/common/rx_pkg.sv rtl/common/sdp_ram.sv rtl/chain/chain_round.sv rtl/chain/chain_add_tree.sv \
    rtl/chain/chain_mult.sv rtl/chain/chain_$stage.sv tests/unit/chain/stages/tb_chain_stage.sv > "$out/build-f$fold.log" 2>&1 \
    || { tail -30 "$out/build-f$fold.log"; echo "FAIL: FOLD $fold does not build"; exit 1; }
  "$obj/tb" +dir="$out" ${CORRUPT:+"+corrupt=$CORRUPT"} > "$out/sim-f$fold.log" 2>&1 || true
  grep -v '^- ' "$out/sim-f$fold.log" | tail -25
  grep -q '^PASS$' "$out/sim-f$fold.log" || failed=1
done
exit $failed
