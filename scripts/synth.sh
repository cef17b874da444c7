#!/bin/bash
# Whole-design synthesis for the LFE5U-85F: synth.sh GRADE OUTDIR
set -euo pipefail
cd "$(dirname "$0")/.."
grade=$1
out=$2
fold=3
[ "$grade" = 7 ] && fold=2
mkdir -p "$out"

# LUT mapping is synth_ecp5's own step with a delay target added. Without
# one, abc9 recovers area on every path up to the deepest path of the whole
# design, which lies in the slow clk_ctrl and clk_bridge logic, so clk_dp
# paths came out at up to ten LUT levels. The target is below what any
# mapping reaches, so abc9 keeps the least depth it can find for the design
# and recovers area only within it.
files=$(scripts/rtl_files.sh | tr '\n' ' ')
yosys -q -l "$out/synth.log" -p "
  read_slang --empty-blackboxes -G FOLD=$fold --top rx_top syn/ecp5_blackbox.sv $files;
  hierarchy -check -top rx_top;
  synth_ecp5 -nowidelut -top rx_top -run :map_luts;
  check -latchonly -assert;
  techmap -map +/lattice/latches_map.v;
  abc9 -W 300 -D 2500;
  clean;
  synth_ecp5 -nowidelut -top rx_top -run map_cells: -json $out/rx_top.json;
  tee -o $out/stat.txt stat" 
grep -q "LUT4" "$out/stat.txt" || { echo "synth: no cell statistics in $out/stat.txt"; exit 1; }
echo "synth: grade $grade fold $fold done, $out/rx_top.json"
