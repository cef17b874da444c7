#!/bin/bash
# Smoke test of the synthesized netlist: netlist_smoke.sh SYNTHDIR OUTDIR
# The netlist that synth_ecp5 wrote runs in Verilator on a run-time copy of
# yosys's ECP5 cell models, and on the project's models of the primitives
# yosys does not model, through the four-state testbench: reset, PLL lock, an
# ID read over the bridge, every control output known.
set -euo pipefail
cd "$(dirname "$0")/.."
synth=$1
out=$2
mkdir -p "$out/cells"
datdir=$(yosys-config --datdir)/ecp5
[ -f "$datdir/cells_sim.v" ] || { echo "netlist_smoke: no $datdir/cells_sim.v"; exit 1; }
cp "$datdir"/*.v "$datdir"/*.vh "$out/cells/"

# Verilator cannot compare with high impedance, so the copy's I/O model takes
# an undriven tristate control as driving, as the original does.
python3 - "$out/cells/common_sim.vh" <<'PYTHON'
import re, sys
path = sys.argv[1]
text = open(path).read()
new = text.replace("always @(*) if (T === 1'bz) T_pd = 1'b0; else T_pd = T;", "always @(*) T_pd = T;")
if new == text:
    sys.exit("netlist_smoke: TRELLIS_IO model not as expected")
open(path, "w").write(new)
PYTHON

yosys -q -p "read_json $synth/rx_top.json; write_verilog -noattr $out/netlist.v"
cat > "$out/tbuf.v" <<'VERILOG'
// tristate buffers that synthesis left at the top-level ports
module \$_TBUF_ (input A, input E, output Y);
  assign Y = E ? A : 1'bz;
endmodule
VERILOG

# yosys's empty DP16KD stays in. The block RAM that synthesis inferred
# elsewhere has 9-bit and 36-bit ports, READBEFOREWRITE and asynchronous
# reset, which the project's DP16KD model does not model and refuses.

# The model runs for 8 us, so the C++ is compiled without optimization and
# in one file per class. At the default -Os one grouped file of the netlist
# took 30 minutes of gcc alone.
jobs=${NETLIST_JOBS:-4}
verilator --binary --timing -O1 -j "$jobs" --output-groups 0 --output-split 20000 --output-split-cfuncs 2000 \
  -MAKEFLAGS "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O1" \
  -Wno-fatal -Wno-lint -Wno-style -Wno-MULTIDRIVEN -DNO_INCLUDES \
  --top-module tb_fourstate -Mdir "$out/obj" -o simv -I"$out/cells" \
  "$out/netlist.v" "$out/tbuf.v" "$out/cells/cells_sim.v" "$out/cells/cells_ff.vh" "$out/cells/cells_io.vh" \
  sim/primitives/EHXPLLL.v sim/primitives/IDDRX2F.v sim/primitives/ECLKSYNCB.v sim/primitives/CLKDIVF.v \
  sim/primitives/DELAYF.v sim/primitives/ODDRX1F.v sim/primitives/MULT18X18D.v sim/primitives/DCCA.v \
  tests/fourstate/tb_fourstate.sv \
  > "$out/build.log" 2>&1 || { grep -m 20 "%Error" "$out/build.log"; exit 1; }
"$out/obj/simv" | tee "$out/run.log"
grep -q "^FOURSTATE PASS" "$out/run.log"
