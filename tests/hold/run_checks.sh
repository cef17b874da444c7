#!/bin/bash
# Hold and I/O register checks on small routed designs, each shown passing on a
# clean design and failing on a planted fault.
set -u
cd "$(dirname "$0")/../.."
out=${BUILD_DIR:-build}/hold
mkdir -p "$out"
passed=0
failed=0

# expect pass|fail NAME PATTERN COMMAND...: exit status, and PATTERN in the output
expect() {
  local want=$1 name=$2 pattern=$3
  shift 3
  "$@" > "$out/$name.log" 2>&1
  local rc=$?
  local ok=0
  { [ "$want" = pass ] && [ $rc -eq 0 ]; } || { [ "$want" = fail ] && [ $rc -eq 1 ]; } || ok=1
  if [ $ok -eq 0 ] && [ -n "$pattern" ] && ! grep -qE -- "$pattern" "$out/$name.log"; then
    ok=1
  fi
  if [ $ok -eq 0 ]; then
    echo "ok      $name"; passed=$((passed + 1))
  else
    echo "FAILED  $name (exit $rc, see $out/$name.log)"; failed=$((failed + 1))
  fi
}

# builds, four at a time; nextpnr exits non-zero on hold_skew, which is the point
for design in hold_clean hold_skew hold_pll; do
  tests/hold/run.sh $design "$out/$design" > "$out/build_$design.log" 2>&1 &
done
tests/hold/run_io.sh proof "$out/io_proof" > "$out/build_io_proof.log" 2>&1 &
wait
for variant in local fabric; do
  tests/hold/run_io.sh $variant "$out/io_$variant" > "$out/build_io_$variant.log" 2>&1 &
done
tests/hold/run.sh hold_enc_ref "$out/hold_enc_ref" > "$out/build_hold_enc_ref.log" 2>&1 &
wait
for design in hold_clean hold_skew hold_pll hold_enc_ref io_proof io_local io_fabric; do
  [ -s "$out/$design/routed.json" ] || { echo "FAILED  build of $design"; failed=$((failed + 1)); }
done

# nextpnr flags the path out of the late clock, which is safe, and misses the one into it
expect pass engine_skew_safe_path 'Hold/min time violation for path .posedge clk_late' grep "Hold/min time violation" "$out/hold_skew/pnr.log"
expect fail engine_skew_missed '' grep -q "Hold/min time violation for path 'posedge clk.TRELLIS_IO_IN' -> 'posedge clk_late'" "$out/hold_skew/pnr.log"
expect fail engine_pll_silent '' grep -q "Hold/min time" "$out/hold_pll/pnr.log"

expect pass hold_clean 'hold_report: ok' python3 scripts/hold_report.py "$out/hold_clean"
expect pass hold_pll 'clk_op +clk_os +one PLL' python3 scripts/hold_report.py "$out/hold_pll"
# the skew table is for information: it lists inputs at a large skew but keeps the verdict
expect pass hold_clean_skew_small 'skew 0.100 ns .*: 0 register inputs below zero' python3 scripts/hold_report.py "$out/hold_clean" --skew-list 0.1
expect pass hold_clean_skew_large 'skew 0.300 ns .*: 3 register inputs below zero in 1 clock pair, worst -0.058 ns' python3 scripts/hold_report.py "$out/hold_clean" --skew-list 0.1,0.3
expect fail hold_bad_skew_list 'not a list of skews' python3 scripts/hold_report.py "$out/hold_clean" --skew-list 0.3,x
expect fail hold_skew 'launch_TRELLIS_FF_Q -> capture_TRELLIS_FF_Q/M .* VIOLATED' python3 scripts/hold_report.py "$out/hold_skew"
# one flip-flop on PLL A's 80 MHz output is left on fabric clock routing, 5 ns late
expect fail hold_io_fabric_clock 'clk_link +clk_dp80 +one PLL .* VIOLATED' python3 scripts/hold_report.py "$out/io_proof"

expect pass io_proof 'io_placement: ok' python3 scripts/io_placement.py "$out/io_proof"
expect fail io_local 'general routing, no clock tree.*|NOT MET' python3 scripts/io_placement.py "$out/io_local"
expect fail io_fabric 'usb_wr_n: output register in the fabric' python3 scripts/io_placement.py "$out/io_fabric"

# enc_ref sampled on clk_link: its route from the PLL against the 2.0 ns of
# the clock plan, on the build and with the route made longer in its SDF
expect pass hold_enc_ref 'enc_ref at ref_q_TRELLIS_FF_Q/M [01]\.[0-9]+ ns after clk_link, bound 2\.0 ns$' python3 scripts/hold_report.py "$out/hold_enc_ref" --enc-ref
for late in edge:2450 late:2600; do
  name=hold_enc_ref_${late%%:*}
  rm -rf "$out/$name"
  mkdir -p "$out/$name"
  cp "$out/hold_enc_ref/"{pnr.log,report.json,summary.txt,routed.json} "$out/$name/"
  sed -E "s#(INTERCONNECT u_pll/CLKOS ref_q_TRELLIS_FF_Q/M) .*#\1 (${late#*:}:${late#*:}:${late#*:}) (${late#*:}:${late#*:}:${late#*:}))#" \
    "$out/hold_enc_ref/routed.sdf" > "$out/$name/routed.sdf"
done
expect pass hold_enc_ref_edge 'enc_ref at .* 1\.9[0-9]+ ns after clk_link, bound 2\.0 ns$' python3 scripts/hold_report.py "$out/hold_enc_ref_edge" --enc-ref
expect fail hold_enc_ref_late 'enc_ref at .* 2\.[01][0-9]+ ns after clk_link, bound 2\.0 ns  VIOLATED' python3 scripts/hold_report.py "$out/hold_enc_ref_late" --enc-ref
expect fail hold_enc_ref_missing 'enc_ref is sampled by no register of its own PLL  MISSING' python3 scripts/hold_report.py "$out/hold_clean" --enc-ref

# every VCO inside 400 to 800 MHz with the reference 200 ppm off: the same
# PLL with CLKOP_DIV 8 runs its VCO at 800 MHz
rm -rf "$out/hold_vco_top"
mkdir -p "$out/hold_vco_top"
cp "$out/hold_enc_ref/"{pnr.log,report.json,summary.txt} "$out/hold_vco_top/"
sed 's/"CLKOP_DIV": "00000000000000000000000000000110"/"CLKOP_DIV": "00000000000000000000000000001000"/' \
  "$out/hold_enc_ref/routed.json" > "$out/hold_vco_top/routed.json"
expect pass hold_vco 'PLL u_pll: VCO 600\.000 MHz, 599\.880 to 600\.120 MHz .*range 400 to 800 MHz$' cat "$out/hold_enc_ref.log"
expect fail hold_vco_top 'PLL u_pll: VCO 800\.000 MHz, 799\.840 to 800\.160 MHz .*  OUT OF RANGE' python3 scripts/hold_report.py "$out/hold_vco_top"

# the bridge budget at the phase of clock_reset, and at a phase that breaks it
expect pass bridge_budget_ahead 'budget: ok$' python3 tests/pins/budget.py --bridge-phase -1.25
expect fail bridge_budget_late 'negative margin, Bridge.*output setup' python3 tests/pins/budget.py --bridge-phase 3

# bad inputs: an edited routed netlist, a damaged SDF, a folder without a run
rm -rf "$out/bad_mode" "$out/bad_sdf" "$out/empty"
mkdir -p "$out/bad_mode" "$out/bad_sdf" "$out/empty"
cp "$out/io_proof/"{pnr.log,report.json,summary.txt} "$out/bad_mode/"
sed '0,/"MODE": "IREG_OREG"/s//"MODE": "IREG_XREG"/' "$out/io_proof/routed.json" > "$out/bad_mode/routed.json"
expect fail io_bad_mode 'unparsed I/O logic mode' python3 scripts/io_placement.py "$out/bad_mode"
cp "$out/hold_clean/"{pnr.log,report.json,summary.txt,routed.json,routed.sdf} "$out/bad_sdf/"
sed -i 's/(IOPATH CLK Q/(IOPATH CLK Q Q/' "$out/bad_sdf/routed.sdf"
expect fail hold_bad_sdf 'unparsed line' python3 scripts/hold_report.py "$out/bad_sdf"
expect fail hold_empty 'missing' python3 scripts/hold_report.py "$out/empty"
expect fail io_empty 'missing' python3 scripts/io_placement.py "$out/empty"

echo "hold checks: $passed passed, $failed failed"
[ $failed -eq 0 ]
