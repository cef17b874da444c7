#!/bin/bash
# Primitive model testbenches under Icarus and Verilator, each also run once on a bad input.
set -u
cd "$(dirname "$0")/../.."
out=${BUILD_DIR:-build}/pins/primitives
mkdir -p "$out"

declare -A deps=(
  [ehxplll]="EHXPLLL"
  [eclksyncb]="ECLKSYNCB"
  [clkdivf]="CLKDIVF"
  [iddrx2f]="IDDRX2F CLKDIVF ECLKSYNCB"
  [delayf]="DELAYF"
  [oddrx1f]="ODDRX1F"
  [dp16kd]="DP16KD"
)

passed=0
failed=0

check() {
  local name=$1 want=$2 log=$3
  shift 3
  "$@" > "$log" 2>&1
  local rc=$?
  if [ "$want" = pass ] && [ $rc -eq 0 ] && grep -q "^PASS" "$log"; then
    echo "ok      $name"; passed=$((passed + 1))
  elif [ "$want" = fail ] && [ $rc -ne 0 ] && grep -q "FAIL" "$log"; then
    echo "ok      $name (fails as it must)"; passed=$((passed + 1))
  else
    echo "FAILED  $name (exit $rc, see $log)"; failed=$((failed + 1))
  fi
}

for tb in ehxplll eclksyncb clkdivf iddrx2f delayf oddrx1f dp16kd; do
  models=""
  for m in ${deps[$tb]}; do models="$models sim/primitives/$m.v"; done

  if iverilog -g2012 -o "$out/$tb.vvp" tests/primitives/tb_$tb.sv $models > "$out/$tb.iverilog.log" 2>&1; then
    check "iverilog  $tb" pass "$out/$tb.icarus.log" vvp -n "$out/$tb.vvp"
    check "iverilog  $tb +bad" fail "$out/$tb.icarus_bad.log" vvp -n "$out/$tb.vvp" +bad
  else
    echo "FAILED  iverilog $tb does not compile (see $out/$tb.iverilog.log)"; failed=$((failed + 2))
  fi

  if verilator --binary --timing -j 2 -Wno-fatal --top-module tb_$tb -Mdir "$out/vl_$tb" -o tb \
       tests/primitives/tb_$tb.sv $models > "$out/$tb.verilator.log" 2>&1; then
    check "verilator $tb" pass "$out/$tb.vl.log" "$out/vl_$tb/tb"
    check "verilator $tb +bad" fail "$out/$tb.vl_bad.log" "$out/vl_$tb/tb" +bad
  else
    echo "FAILED  verilator $tb does not compile (see $out/$tb.verilator.log)"; failed=$((failed + 2))
  fi
done

# the DP16KD model must refuse a configuration it does not model
bad_param() {
  local sim=$1 log=$2
  shift 2
  if "$@" > "$log" 2>&1; then
    echo "FAILED  $sim dp16kd, 9-bit port accepted (see $log)"; failed=$((failed + 1))
  elif grep -q "data width 9/18 not modelled" "$log"; then
    echo "ok      $sim dp16kd 9-bit port (refused as it must)"; passed=$((passed + 1))
  else
    echo "FAILED  $sim dp16kd, 9-bit port not refused by the model (see $log)"; failed=$((failed + 1))
  fi
}
bad_param iverilog "$out/dp16kd_param.icarus.log" \
  sh -c "iverilog -g2012 -DBAD_PARAM -o $out/dp16kd_param.vvp tests/primitives/tb_dp16kd.sv sim/primitives/DP16KD.v && vvp -n $out/dp16kd_param.vvp"
bad_param verilator "$out/dp16kd_param.vl.log" \
  sh -c "verilator --binary --timing -j 2 -Wno-fatal -DBAD_PARAM --top-module tb_dp16kd -Mdir $out/vl_dp16kd_param -o tb \
    tests/primitives/tb_dp16kd.sv sim/primitives/DP16KD.v && $out/vl_dp16kd_param/tb"

echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
