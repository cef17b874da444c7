#!/bin/bash
# Four-state run of the RTL in Icarus: fourstate.sh OUTDIR [FOLD]
# yosys elaborates the SystemVerilog into plain Verilog (processes kept as
# processes), and Icarus runs it with X propagation from power-up.
set -euo pipefail
cd "$(dirname "$0")/.."
out=$1
fold=${2:-3}
mkdir -p "$out"
files=$(scripts/rtl_files.sh | tr '\n' ' ')
yosys -q -l "$out/yosys.log" -p "read_slang --empty-blackboxes -G FOLD=$fold --top rx_top -Irtl/chain syn/ecp5_blackbox.sv $files; hierarchy -top rx_top; proc; flatten; opt_clean; write_verilog -noattr $out/rx_top_rtl.v"
iverilog -g2012 -o "$out/tb.vvp" -s tb_fourstate "$out/rx_top_rtl.v" sim/primitives/*.v tests/fourstate/tb_fourstate.sv
vvp -n "$out/tb.vvp" | tee "$out/run.log"
grep -q "^FOURSTATE PASS" "$out/run.log"
