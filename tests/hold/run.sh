#!/bin/bash
# Build one of the hold designs: run.sh DESIGN OUTDIR
# The output folder has the layout of scripts/pnr.sh, so the routed-run checks
# read it as they read a release run.
set -uo pipefail
design=$1
out=$(realpath -m "$2")
cd "$(dirname "$0")"
mkdir -p "$out"

yosys -q -l "$out/synth.log" -p "
  read_verilog -sv $design.sv;
  synth_ecp5 -top $design -json $out/$design.json" || exit 1

nextpnr-ecp5 --85k --package CABGA554 --speed 8 --seed 1 \
  --json "$out/$design.json" --lpf hold.lpf \
  --report "$out/report.json" --detailed-timing-report --write "$out/routed.json" \
  -l "$out/pnr.log" --quiet
status=$?
echo "design=$design grade=8 status=$status" > "$out/summary.txt"
exit $status
