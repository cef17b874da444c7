#!/bin/bash
# Build the I/O plan proof top, or a variant of it: run_io.sh VARIANT OUTDIR
#   proof    tests/pins/io_top.sv as it is
#   local    PLL C's CLKFB wired straight to CLKOP and the bridge pins on CLKOP
#   fabric   as proof, with usb_wr_n registered in a slice instead of its I/O cell
# The output folder has the layout of scripts/pnr.sh.
set -uo pipefail
cd "$(dirname "$0")/../.."
variant=$1
out=$2
mkdir -p "$out"

fabric='s/^  OFS1P3DX #\(.GSR\("DISABLED"\)\) u_wr \(.CD\(1.b0\), .D\((.*)\), .SP\(1.b1\), .SCLK\(clk_bridge\), .Q\(usb_wr_n\)\);/  always_ff @(posedge clk_bridge) usb_wr_n <= \1;/'
local='/^  DCCA u_fb_tree /d
       s/\.CLKFB\(clk_bridge_fb\)/.CLKFB(clk_bridge)/
       s/\.CLKOP\(pll_c_op\), \.CLKOS\(clk_bridge\)/.CLKOP(clk_bridge), .CLKOS()/'

case $variant in
  proof)  edit=''; expect='' ;;
  local)  edit=$local; expect='CLKFB(clk_bridge) CLKOP(clk_bridge)' ;;
  fabric) edit=$fabric; expect='usb_wr_n.<=' ;;
  *) echo "run_io: unknown variant $variant"; exit 2 ;;
esac
sed -E "$edit" tests/pins/io_top.sv > "$out/io_top.sv"
for text in $expect; do
  grep -q "$text" "$out/io_top.sv" || { echo "run_io: the $variant edit left no '$text'"; exit 2; }
done

yosys -q -l "$out/synth.log" -p "
  read_slang /usr/local/share/yosys/ecp5/cells_bb.v tests/pins/io_cells_bb.sv $out/io_top.sv --top rx_top;
  synth_ecp5 -top rx_top -json $out/io_top.json" || exit 1

nextpnr-ecp5 --85k --package CABGA554 --speed 8 --seed 1 \
  --json "$out/io_top.json" --lpf constraints/rx_top.lpf \
  --report "$out/report.json" --detailed-timing-report --write "$out/routed.json" \
  -l "$out/pnr.log" --quiet
status=$?
echo "variant=$variant grade=8 status=$status" > "$out/summary.txt"
exit $status
