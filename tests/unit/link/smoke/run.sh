#!/bin/bash
# Build and run the link smoke test: run.sh [OUT_DELAY_PS] [SCENARIO] [CUT_BITS]
set -euo pipefail
cd "$(dirname "$0")/../../../.."
delay=${1:-2300}
scenario=${2:-0}
cut=${3:-34}
# primitive models: sim/primitives once present, else the temporary set
prims=build/link/prims/ecp5_prims.sv
if [ -f sim/primitives/IDDRX2F.v ]; then
  prims="sim/primitives/ECLKSYNCB.v sim/primitives/CLKDIVF.v sim/primitives/IDDRX2F.v sim/primitives/DELAYF.v"
fi
prims=${LINK_PRIMITIVES:-$prims}
out=build/link/smoke-d$delay-s$scenario-c$cut
mkdir -p "$out"
verilator --binary --timing -j 2 -Wno-fatal -Wno-lint -Wno-style \
  --top-module tb_link -GOUT_DELAY_PS=$delay -GSCENARIO=$scenario -GCUT_BITS=$cut \
  --Mdir "$out" -o tb_link \
  rtl/common/rx_pkg.sv rtl/common/cdc_sync.sv rtl/common/reset_sync.sv sim/primitives/DP16KD.v \
  rtl/link/link_ram.sv rtl/link/link_fifo.sv rtl/link/slot_timer.sv rtl/link/link_align.sv rtl/link/link_rx.sv \
  $prims tests/tb/adc_model.sv tests/unit/link/smoke/tb_link.sv > "$out/build.log" 2>&1 \
  || { tail -30 "$out/build.log"; exit 1; }
"$out/tb_link" | tee "$out/run.log"
grep -q "RESULT PASS" "$out/run.log"
