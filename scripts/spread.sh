#!/bin/bash
# Timing, routed-crossing and enc_ref spread of one netlist over seeds 1 to 12: spread.sh GRADE [OUTDIR]
# Every seed routes to the end for its reports (PNR_EXPLORE=1), so the
# figures measure margin and no seed counts as a release pass.
set -uo pipefail
cd "$(dirname "$0")/.."
grade=$1
out=${2:-build/spread-g$grade}
PYTHON=${PYTHON:-python3}
rm -rf "$out"
mkdir -p "$out"

scripts/synth.sh "$grade" "$out/synth" > "$out/synth.log" 2>&1 || { echo "spread: synthesis failed, $out/synth.log"; exit 1; }
sha256sum "$out/synth/rx_top.json" | cut -d' ' -f1 > "$out/netlist.sha256"

# 12 seeds on up to 12 cores, each stopped after 45 minutes like a release seed
for s in $(seq 1 12); do
  PNR_EXPLORE=1 timeout --kill-after=60 2700 scripts/pnr.sh "$grade" "$s" "$out/synth" "$out/pnr-s$s" \
    > "$out/pnr-s$s.log" 2>&1 &
done
wait

# routed crossings of every seed, as the release checks them, and the
# enc_ref route from the hold check, three seeds at a time
for s in $(seq 1 12); do
  [ -f "$out/pnr-s$s/report.json" ] && $PYTHON scripts/crossings.py --grade "$grade" "$out/pnr-s$s/report.json" \
    > "$out/pnr-s$s/crossings.log" 2>&1
done
for s in $(seq 1 12); do
  [ -f "$out/pnr-s$s/routed.json" ] && $PYTHON scripts/hold_report.py "$out/pnr-s$s" --enc-ref \
    > "$out/pnr-s$s/hold.log" 2>&1 &
  [ $((s % 3)) -eq 0 ] && wait
done
wait

git rev-parse HEAD > "$out/commit.txt" 2>/dev/null || echo unknown > "$out/commit.txt"
$PYTHON scripts/spread_report.py "$grade" "$out" | tee "$out/spread.md"
