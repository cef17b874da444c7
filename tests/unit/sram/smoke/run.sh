#!/bin/bash
# Frame store smoke test on the SRAM model: run.sh [slow|fast|bad_message|late_capture]
# bad_message and late_capture are planted faults, and pass only when the
# testbench catches them.
set -uo pipefail
cd "$(dirname "$0")/../../../.."
variant=${1:-slow}

case $variant in
  slow)         params=() ;;
  fast)         params=(-GFAST=1) ;;
  bad_message)  params=(-GBAD_MESSAGE=1) ;;
  late_capture) params=(-GCAP=3000) ;;
  *) echo "RESULT FAIL unknown variant $variant"; exit 2 ;;
esac
command -v verilator > /dev/null || { echo "RESULT FAIL verilator not found"; exit 1; }
out=build/sram/smoke-$variant
mkdir -p "$out"

# build
if ! verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style --top-module tb_framestore \
    -Mdir "$out/obj" -o tb "${params[@]}" \
    rtl/common/rx_pkg.sv rtl/common/cdc_sync.sv rtl/common/reset_sync.sv rtl/common/dc_fifo.sv \
    rtl/common/hs_cdc.sv rtl/common/sdp_ram.sv rtl/sram/store_fifo.sv rtl/sram/acq_pack.sv \
    rtl/sram/frame_store.sv rtl/sram/sram_ctrl.sv tests/tb/sram_model.sv \
    tests/unit/sram/smoke/tb_framestore.sv > "$out/build.log" 2>&1; then
  tail -30 "$out/build.log"
  echo "RESULT FAIL build, see $out/build.log"
  exit 1
fi

# run
rc=0
"$out/obj/tb" > "$out/run.log" 2>&1 || rc=$?
cat "$out/run.log"

# verdict
pass=0
case $variant in
  slow|fast)
    [ $rc -eq 0 ] && grep -q "^PASS tb_framestore" "$out/run.log" && pass=1 ;;
  bad_message)
    [ $rc -ne 0 ] && grep -q "frame end with no WRITING buffer (rule 10)" "$out/run.log" \
      && ! grep -q "^PASS tb_framestore" "$out/run.log" && pass=1 ;;
  late_capture)
    grep -q "^FAIL tb_framestore" "$out/run.log" && grep -q "^tb: readback point" "$out/run.log" \
      && grep -q "^tb: frame [0-9]* line [0-9]* word" "$out/run.log" && pass=1 ;;
esac
if [ $pass -eq 1 ]; then
  echo "RESULT PASS smoke $variant (simulator exit $rc)"
else
  echo "RESULT FAIL smoke $variant (simulator exit $rc), log $out/run.log"
  exit 1
fi
