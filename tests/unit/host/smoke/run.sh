#!/bin/sh
# Smoke tests of the host interface units (Verilator)
set -e
ROOT=$(cd "$(dirname "$0")/../../../.." && pwd)
OUT=${OUT:-$ROOT/build/host/smoke}
mkdir -p "$OUT"
COMMON="$ROOT/rtl/common/rx_pkg.sv $ROOT/rtl/host/host_pkg.sv $ROOT/rtl/common/cdc_sync.sv
  $ROOT/rtl/common/reset_sync.sv $ROOT/rtl/common/pulse_cdc.sv $ROOT/rtl/common/count_cdc.sv $ROOT/rtl/common/hs_cdc.sv
  $ROOT/rtl/common/cfg_cdc.sv $ROOT/rtl/common/dc_fifo.sv $ROOT/rtl/common/sdp_ram.sv"
HOST_RTL=${HOST_RTL:-$ROOT/rtl/host}
HOST="$ROOT/sim/primitives/BB.v $ROOT/sim/primitives/IFS1P3BX.v $ROOT/sim/primitives/IFS1P3DX.v $ROOT/sim/primitives/OFS1P3BX.v $ROOT/sim/primitives/OFS1P3DX.v $HOST_RTL/bridge_phy.sv $HOST_RTL/bridge.sv $HOST_RTL/table_loader.sv
  $HOST_RTL/adc_spi.sv $HOST_RTL/regs.sv $HOST_RTL/sequencer.sv"
FLAGS="--binary --timing -j 2 -Wno-fatal -Wno-lint -Wno-style -Wno-MULTIDRIVEN -Wno-UNOPTFLAT"

status=0
for tb in ${TESTS:-tb_bridge tb_phy_tables tb_phy_rhythms tb_sequencer}; do
  verilator $FLAGS --top-module $tb -Mdir "$OUT/$tb" $COMMON $HOST \
    "$ROOT/tests/tb/host_model.sv" "$ROOT/tests/unit/host/smoke/$tb.sv" > "$OUT/$tb.build.log" 2>&1 \
    || { echo "FAIL $tb: build, see $OUT/$tb.build.log"; status=1; continue; }
  (cd "$OUT" && "$OUT/$tb/V$tb" +verilator+seed+${SEED:-1} > "$OUT/$tb.log" 2>&1) || true
  grep -q "^PASS $tb" "$OUT/$tb.log" || status=1
  grep -E "^(PASS|FAIL)" "$OUT/$tb.log" || echo "FAIL $tb: no verdict, see $OUT/$tb.log"
done
exit $status
