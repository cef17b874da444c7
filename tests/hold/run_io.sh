#!/bin/bash
# Build the I/O plan proof top, or a variant of it: run_io.sh VARIANT OUTDIR
#   proof    tests/pins/io_top.sv as it is
#   bridge   PLL C fed back through a primary clock buffer, bridge pins on CLKOS 1.25 ns ahead
#   fabric   as bridge, with usb_wr_n registered in a slice instead of its I/O cell
# The output folder has the layout of scripts/pnr.sh.
set -uo pipefail
cd "$(dirname "$0")/../.."
variant=$1
out=$2
mkdir -p "$out"

fabric='s/^  OFS1P3DX #\(.GSR\("DISABLED"\)\) u_wr \(.CD\(1.b0\), .D\((.*)\), .SP\(1.b1\), .SCLK\(clk_bridge\), .Q\(usb_wr_n\)\);/  always_ff @(posedge clk_bridge) usb_wr_n <= \1;/'
bridge='s/^  logic clk_bridge, lock_c;/  logic clk_bridge, lock_c, pll_c_op, clk_bridge_fb;\n  DCCA u_fb_tree (.CLKI(pll_c_op), .CE(1'"'"'b1), .CLKO(clk_bridge_fb));/
        /FEEDBK_PATH\("CLKOP"\)/,/u_pll_c/ s/\.CLKOP_FPHASE\(0\)/.CLKOP_FPHASE(0),\n    .CLKOS_ENABLE("ENABLED"), .CLKOS_DIV(6), .CLKOS_CPHASE(4), .CLKOS_FPHASE(2)/
        s/\.CLKI\(usb_clk\), \.CLKFB\(clk_bridge\)/.CLKI(usb_clk), .CLKFB(clk_bridge_fb)/
        s/\.ENCLKOP\(1.b1\), \.ENCLKOS\(1.b0\), \.ENCLKOS2\(1.b0\), \.ENCLKOS3\(1.b0\)/.ENCLKOP(1'"'"'b1), .ENCLKOS(1'"'"'b1), .ENCLKOS2(1'"'"'b0), .ENCLKOS3(1'"'"'b0)/
        s/\.CLKOP\(clk_bridge\), \.CLKOS\(\)/.CLKOP(pll_c_op), .CLKOS(clk_bridge)/'

case $variant in
  proof)  edit=''; expect='' ;;
  bridge) edit=$bridge; expect='u_fb_tree CLKOS_CPHASE(4) CLKFB(clk_bridge_fb) ENCLKOS(1.b1) CLKOS(clk_bridge)' ;;
  fabric) edit="$bridge
$fabric"; expect='u_fb_tree CLKFB(clk_bridge_fb) CLKOS(clk_bridge) usb_wr_n.<=' ;;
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
