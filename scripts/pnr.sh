#!/bin/bash
# Place and route the whole design: pnr.sh GRADE SEED SYNTHDIR OUTDIR
# No allow-fail or allow-unconstrained option is used, so a missed clock or
# an unplaced port fails the run. PNR_EXPLORE=1 lets a run that misses timing
# finish routing for its reports; such a run never counts as a pass.
# FLOORPLAN=none places without the region constraints, for comparison.
set -uo pipefail
cd "$(dirname "$0")/.."
grade=$1
seed=$2
synth=$3
out=$4
mkdir -p "$out"

start=$(date +%s)
nextpnr-ecp5 --85k --package CABGA554 --speed "$grade" \
  --json "$synth/rx_top.json" --lpf constraints/rx_top.lpf \
  --placer ${PLACER:-static} ${PNR_EXTRA:-} --router router2 --seed "$seed" \
  $( [ "${PNR_EXPLORE:-0}" = 1 ] && echo --timing-allow-fail ) \
  --textcfg "$out/rx_top.config" --report "$out/report.json" --write "$out/routed.json" \
  --detailed-timing-report -l "$out/pnr.log" --quiet \
  $( [ "${FLOORPLAN:-constraints/floorplan.py}" != none ] && echo --pre-place "${FLOORPLAN:-constraints/floorplan.py}" )
status=$?
end=$(date +%s)
echo "seed=$seed grade=$grade status=$status seconds=$((end - start)) explore=${PNR_EXPLORE:-0}" > "$out/summary.txt"
if [ $status -eq 0 ]; then
  ecppack --compress "$out/rx_top.config" "$out/rx_top.bit" && echo "bitstream=ok" >> "$out/summary.txt"
fi
exit $status
