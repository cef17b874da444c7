#!/bin/bash
# Place and route one link_rx with slot_timer and PLL A: timing.sh SEED [FREQ_MHZ]
set -euo pipefail
cd "$(dirname "$0")/../../../.."
seed=${1:-1}
freq=${2:-160}
blackbox=${LINK_BLACKBOX:-syn/ecp5_blackbox.sv}
out=build/link/timing-s$seed${TIMING_TAG:-}
mkdir -p "$out"

files="$blackbox rtl/common/rx_pkg.sv rtl/common/cdc_sync.sv rtl/common/reset_sync.sv
  rtl/link/link_ram.sv rtl/link/link_fifo.sv rtl/link/slot_timer.sv rtl/link/link_align.sv
  rtl/link/link_rx.sv tests/unit/link/smoke/link_timing_top.sv"
files=$(echo $files)
yosys -q -l "$out/synth.log" -p "
  read_slang --empty-blackboxes --top link_timing_top $files;
  synth_ecp5 -nowidelut -top link_timing_top -json $out/link.json;
  tee -q -o $out/stat.txt stat"

nextpnr-ecp5 --85k --package CABGA554 --speed 8 --json "$out/link.json" \
  --lpf tests/unit/link/smoke/link_timing_top.lpf --placer static --seed "$seed" \
  --freq "$freq" --report "$out/report.json" -l "$out/pnr.log" -q
