#!/bin/bash
# Run CDC testbenches in Icarus: run.sh BENCH[:PARAM=VALUE,...][+PLUSARG...] ...
set -euo pipefail
cd "$(dirname "$0")/../../.."
for tool in iverilog vvp; do
  command -v $tool >/dev/null || { echo "FAIL: $tool not found"; exit 1; }
done
[ $# -gt 0 ] || { echo "FAIL: no testbench named"; exit 1; }

declare -A rtl=(
  [dc_fifo]="rtl/common/cdc_sync.sv rtl/common/reset_sync.sv rtl/common/sdp_ram.sv rtl/common/dc_fifo.sv"
  [hs_cdc]="rtl/common/cdc_sync.sv rtl/common/reset_sync.sv rtl/common/hs_cdc.sv"
  [cfg_cdc]="rtl/common/cdc_sync.sv rtl/common/cfg_cdc.sv"
  [cfg_cdc_reset]="rtl/common/cdc_sync.sv rtl/common/cfg_cdc.sv"
  [cfg_cdc_latency]="rtl/common/cdc_sync.sv rtl/common/cfg_cdc.sv"
  [pulse_cdc]="rtl/common/cdc_sync.sv rtl/common/reset_sync.sv rtl/common/pulse_cdc.sv"
  [count_cdc]="rtl/common/cdc_sync.sv rtl/common/reset_sync.sv rtl/common/count_cdc.sv"
)

failed=0
for spec in "$@"; do
  # bench, parameters after ':', plusargs after '+'
  bench=${spec%%[:+]*}
  rest=${spec#"$bench"}
  params=""; plusargs=()
  if [[ $rest == :* ]]; then
    params=${rest#:}; params=${params%%+*}
  fi
  if [[ $rest == *+* ]]; then
    IFS='+' read -r -a plusargs <<< "${rest#*+}"
    plusargs=("${plusargs[@]/#/+}")
  fi
  [ -n "${rtl[$bench]:-}" ] || { echo "FAIL: unknown testbench $bench"; exit 1; }
  tag=$(echo "$spec" | tr ':+,=' '____')
  out=build/utest-dp/common/$tag
  mkdir -p "$out"
  defines=()
  for p in ${params//,/ }; do defines+=("-Ptb_$bench.$p"); done

  iverilog -g2012 -Wall -Wno-timescale "${defines[@]}" -o "$out/tb.vvp" -s tb_$bench \
    tests/unit/common/tb_$bench.sv ${rtl[$bench]} > "$out/build.log" 2>&1 \
    || { cat "$out/build.log"; echo "FAIL: $spec does not build"; exit 1; }
  if ! vvp -n "$out/tb.vvp" ${CORRUPT:+"+corrupt=$CORRUPT"} "${plusargs[@]}" > "$out/sim.log" 2>&1; then
    echo "vvp exited with an error"
  fi
  grep -v '\$finish called' "$out/sim.log" || true
  # an $error in the RTL prints ERROR and lets Icarus run on
  if grep -q "^PASS tb_$bench" "$out/sim.log" && ! grep -q "^ERROR" "$out/sim.log"; then
    echo "$spec: PASS"
  else
    echo "$spec: FAIL (log $out/sim.log)"
    failed=1
  fi
done
exit $failed
