#!/bin/bash
# Out-of-context synthesis and place and route: ooc.sh NAME [FOLD] [SEED] [MHZ] [SPEED]
set -euo pipefail
cd "$(dirname "$0")/../../../.."
name=$1
fold=${2:-3}
seed=${3:-1}
mhz=${4:-160}
speed=${5:-8}
out=build/beamformer/$name
mkdir -p "$out"
files=$(tr "\n" " " < tests/unit/beamformer/smoke/sources.txt)

if [ ! -f "$out/beamformer.json" ]; then
  yosys -l "$out/synth.log" -q -p "read_slang --empty-blackboxes syn/ecp5_blackbox.sv $files --top beamformer -G FOLD=$fold; synth_ecp5 -nowidelut -top beamformer -json $out/beamformer.json"
fi

start=$(date +%s)
nextpnr-ecp5 --85k --package CABGA554 --speed "$speed" --out-of-context --placer static \
  --json "$out/beamformer.json" --freq "$mhz" --seed "$seed" \
  --timing-allow-fail --report "$out/report-s$seed.json" -l "$out/pnr-s$seed.log" > /dev/null 2>&1 || true
echo "seed $seed: $(( $(date +%s) - start )) s" | tee -a "$out/runtime.txt"
# the last Fmax line is the routed result; no line or a FAIL fails the run
result=$(grep "Max frequency" "$out/pnr-s$seed.log" | tail -1 || true)
echo "${result:-no timing result in $out/pnr-s$seed.log}"
[[ "$result" == *PASS* ]]
