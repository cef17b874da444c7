#!/bin/bash
# Out-of-context place and route of one host unit: ooc.sh UNIT [SEED]
set -euo pipefail
cd "$(dirname "$0")/../../../.."
unit=${1:?unit: regs, sequencer or table_loader}
seed=${2:-1}
out=build/host/ooc-$unit
mkdir -p "$out"

# A third above each clock: clk_dp and clk_link 120, clk_ctrl 50, clk_sram
# 133.33, clk_bridge 100 MHz.
cat > "$out/clocks.py" << 'END'
for name, mhz in (("clk_dp", 160.0), ("clk_link", 160.0), ("clk_ctrl", 66.67),
                  ("clk_sram", 177.78), ("clk_bridge", 133.33), ("clk", 66.67)):
    if name in ctx.nets:
        ctx.addClock(name, mhz)
END

# Out of context there are no pads, so the pin flops lose syn_useioff and the
# SPI data tristate becomes logic; they are timed as ordinary flops.
files="rtl/common/rx_pkg.sv rtl/host/host_pkg.sv rtl/common/cdc_sync.sv rtl/common/reset_sync.sv
  rtl/common/pulse_cdc.sv rtl/common/count_cdc.sv rtl/common/cfg_cdc.sv rtl/common/sdp_ram.sv rtl/common/dc_fifo.sv
  rtl/host/adc_spi.sv rtl/host/$unit.sv"
yosys -q -l "$out/synth.log" -p "
  read_slang --allow-use-before-declare --top $unit $(echo $files);
  tribuf -formal;
  synth_ecp5 -nowidelut -top $unit;
  setattr -unset syn_useioff;
  tee -q -o $out/stat.txt stat;
  write_json $out/$unit.json"

start=$(date +%s)
nextpnr-ecp5 --85k --package CABGA554 --speed 8 --out-of-context --placer static --seed "$seed" \
  --json "$out/$unit.json" --pre-pack "$out/clocks.py" --report "$out/report-s$seed.json" \
  -l "$out/pnr-s$seed.log" -q || true
echo "seed $seed: $(( $(date +%s) - start )) s"
# every clock's last Fmax line is its routed result; none, or a FAIL, fails the run
results=$(grep "Max frequency" "$out/pnr-s$seed.log" | tac | awk '!seen[$6]++' | tac || true)
echo "${results:-no timing result in $out/pnr-s$seed.log}"
[ -n "$results" ] && ! grep -q FAIL <<< "$results"
