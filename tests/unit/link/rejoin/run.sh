#!/bin/bash
# Two links against the converter model: run.sh TEST [FOLD] [plusargs...]
set -euo pipefail
cd "$(dirname "$0")/../../../.."
source tests/unit/host/lib/vtest.sh
test=${1:?test name}
fold=3
if [ $# -ge 2 ] && [[ $2 != +* ]]; then
  fold=$2
  shift
fi
shift
rtl=${RTL_DIR:-rtl}
sim=${SIM_DIR:-sim}
name=link-f$fold${RTL_DIR:+-$(echo "$rtl" | md5sum | cut -c1-8)}
vbuild "$name" tb_link_pair -GFOLD=$fold "-I$sim/primitives" \
  "$sim/primitives/ECLKSYNCB.v" "$sim/primitives/CLKDIVF.v" "$sim/primitives/IDDRX2F.v" \
  "$sim/primitives/DELAYF.v" "$sim/primitives/DP16KD.v" \
  "$rtl/common/rx_pkg.sv" "$rtl/common/cdc_sync.sv" "$rtl/common/reset_sync.sv" \
  "$rtl/link/link_ram.sv" "$rtl/link/link_fifo.sv" "$rtl/link/slot_timer.sv" \
  "$rtl/link/link_align.sv" "$rtl/link/link_rx.sv" "$rtl/link/link_gearbox.sv" \
  "$rtl/link/link_join.sv" tests/tb/adc_model.sv tests/unit/link/rejoin/tb_link_pair.sv
vrun "build/utest-ctl/$name/$test.log" +test=$test "$@"
