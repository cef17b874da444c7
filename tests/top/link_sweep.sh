#!/bin/bash
# First link alignment against converter output delay: link_sweep.sh OUTDIR
set -uo pipefail
cd "$(dirname "$0")/../.."
out=${1:-build/link-sweep}
mkdir -p "$out"

# four converters a run, each at its own delay (ps)
runs=("-5000,-4000,-3000,-2000" "-1000,0,500,1000" "1050,1100,1500,2500"
      "3500,4500,5000,5500" "6500,8000,9000,9500" "10000,11000,12000,13000"
      "13250,13500,13750,14000")
for delays in "${runs[@]}"; do
  tests/top/run_top.sh link_powerup "$out/run_$delays" --tables used \
    --plan-option "--align-only=$delays" > "$out/run_$delays.log" 2>&1 &
  while [ "$(jobs -r | wc -l)" -ge 4 ]; do sleep 1; done
done
wait

status=0
echo "delay_ps position state" > "$out/sweep.txt"
for delays in "${runs[@]}"; do
  report=$(grep -h "link states" "$out/run_$delays.log" | tail -1)
  states=($(echo "$report" | sed -n 's/.*link states \([0-9 ]*\), frame positions \([0-9 ]*\),.*/\1 \2/p'))
  if [ ${#states[@]} -ne 8 ]; then
    echo "link_sweep: no link report for $delays"
    status=1
    continue
  fi
  IFS=, read -ra values <<< "$delays"
  for k in 0 1 2 3; do
    echo "${values[$k]} ${states[$((k + 4))]} ${states[$k]}" >> "$out/sweep.txt"
  done
done
cat "$out/sweep.txt"
exit $status
