#!/bin/bash
# Lint of the beamformer at both folds: Verilator -Wall and yosys read_slang
set -euo pipefail
cd "$(dirname "$0")/../../../.."
files=$(tr "\n" " " < tests/unit/beamformer/smoke/sources.txt)
for fold in 3 2; do
  verilator --lint-only -Wall -GFOLD=$fold rtl/beamformer/lint.vlt $files --top-module beamformer
  yosys -q -p "read_slang --empty-blackboxes syn/ecp5_blackbox.sv $files --top beamformer -G FOLD=$fold; hierarchy -top beamformer" 2>&1 | tee /dev/stderr | { ! grep -qiE "warning|error"; }
  echo "lint FOLD=$fold clean"
done
