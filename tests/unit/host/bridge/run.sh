#!/bin/bash
# Bridge and register file unit test: run.sh TEST [plusargs...]
set -euo pipefail
cd "$(dirname "$0")/../../../.."
source tests/unit/host/lib/vtest.sh
test=${1:?test name}
shift
rtl=${RTL_DIR:-rtl}
sim=${SIM_DIR:-sim}
name=bridge${RTL_DIR:+-$(echo "$rtl" | md5sum | cut -c1-8)}
vbuild "$name" tb_bridge_regs "-I$sim/primitives" "$sim"/primitives/*.v \
  "$rtl/common/rx_pkg.sv" "$rtl/host/host_pkg.sv" "$rtl/common/cdc_sync.sv" \
  "$rtl/common/reset_sync.sv" "$rtl/common/pulse_cdc.sv" "$rtl/common/count_cdc.sv" "$rtl/common/hs_cdc.sv" \
  "$rtl/common/cfg_cdc.sv" "$rtl/common/dc_fifo.sv" "$rtl/common/sdp_ram.sv" \
  "$rtl/host/bridge_phy.sv" "$rtl/host/bridge.sv" "$rtl/host/table_loader.sv" \
  "$rtl/host/adc_spi.sv" "$rtl/host/regs.sv" \
  tests/tb/host_model.sv tests/unit/host/bridge/tb_bridge_regs.sv
vrun "build/utest-ctl/$name/$test.log" +test=$test "$@"
