#!/bin/bash
# dc_fifo and store_fifo proved equal to their reference forms with yosys
# (equiv_simple, then equiv_induct): equiv.sh [OUTDIR]
# DC_FIFO and STORE_FIFO name other sources to prove in place of the RTL.
set -euo pipefail
cd "$(dirname "$0")/../.."
out=${1:-build/formal-fifo}
mkdir -p "$out"
export TMPDIR=${TMPDIR:-/tmp}

dc_fifo=${DC_FIFO:-rtl/common/dc_fifo.sv}
store_fifo=${STORE_FIFO:-rtl/sram/store_fifo.sv}
common="rtl/common/cdc_sync.sv rtl/common/reset_sync.sv rtl/common/sdp_ram.sv"

# The RAM is mapped to flip-flops, so a narrow word keeps the proof small.
# The pointer logic does not depend on the width.
prove() {
  local name=$1 params=$2 design=$3
  local tag
  tag=$name$(echo "$params" | sed 's/-G /_/g; s/[= ]//g')
  if yosys -q -l "$out/$tag.log" -p "
      read_slang $params --top ${name}_reference --top $name $common $design formal/fifo/${name}_reference.sv
      proc
      memory -nomap
      memory_map
      async2sync
      opt_clean
      rename ${name}_reference gold
      rename $name gate
      equiv_make gold gate equiv
      hierarchy -top equiv
      equiv_simple
      equiv_induct
      equiv_status -assert" > /dev/null 2>&1; then
    echo "PASS: $name $params, $(grep -o '[0-9]* \$equiv cells' "$out/$tag.log" | tail -1) proven"
  else
    grep -E 'Unproven|unproven|ERROR' "$out/$tag.log" | head -5
    echo "FAIL: $name $params (log $out/$tag.log)"
    failed=1
  fi
}

failed=0
for depth in 3 5 9; do
  prove dc_fifo "-G WIDTH=2 -G DEPTH_LOG2=$depth" "$dc_fifo"
done
for depth in 3 9; do
  for out_reg in 0 1; do
    prove store_fifo "-G WIDTH=2 -G DEPTH_LOG2=$depth -G OUT_REG=$out_reg" "$store_fifo"
  done
done
exit $failed
