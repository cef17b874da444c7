#!/bin/bash
# PLL VCO range check on the RTL, shown passing on a clean case and failing
# on edited copies of it.
set -u
cd "$(dirname "$0")/../.."
out=${BUILD_DIR:-build}/clocks
mkdir -p "$out"
case=tests/cases/plls/vco_good.sv
PYTHON=${PYTHON:-python3}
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
    echo "FAILED  $name (exit $rc, see $out/$name.log)"; sed 's/^/        /' "$out/$name.log"
    failed=$((failed + 1))
  fi
}

# variant NAME SED-SCRIPT: an edited copy of the case, which must differ from it
variant() {
  sed -E "$2" "$case" > "$out/$1.sv"
  if cmp -s "$case" "$out/$1.sv"; then
    echo "FAILED  $1 (the edit changed nothing)"; failed=$((failed + 1))
  fi
}

check() {
  $PYTHON tests/clocks/check_vco.py "$@"
}

# the design itself
expect pass rtl '^[0-9]+ PLLs read, 0 failed$' check rtl

expect pass clean '^4 PLLs read, 0 failed$' check "$case"

# a VCO at either end of the range leaves it at 200 ppm, and only then
variant top_800 's/\.CLKOP_DIV\(7\)/.CLKOP_DIV(8)/'
expect fail top_800 'u_pll_c: .*VCO 800\.000 MHz, 799\.840 to 800\.160 MHz .*OUT OF RANGE' check "$out/top_800.sv"
expect pass top_800_nominal '^4 PLLs read, 0 failed$' check --ppm 0 "$out/top_800.sv"
variant bottom_400 's/= B_INPUT_DIV \+ 2;/= B_INPUT_DIV;/'
expect fail bottom_400 'u_pll_b: .*VCO 400\.000 MHz, 399\.920 to 400\.080 MHz .*OUT OF RANGE' check "$out/bottom_400.sv"
variant over_range 's/\.CLKFB_DIV\(5\)/.CLKFB_DIV(7)/'
expect fail over_range 'u_pll_d: .*VCO 840\.000 MHz.*OUT OF RANGE' check "$out/over_range.sv"

# settings that cannot be read fail the check
variant unknown_constant 's/\.CLKFB_DIV\(B_FEEDBACK_DIV\)/.CLKFB_DIV(B_FEEDBACK)/'
expect fail unknown_constant "^UNPARSED .*'B_FEEDBACK' is not a constant" check "$out/unknown_constant.sv"
variant user_feedback 's/"INT_OS3"/"USERCLOCK"/'
expect fail user_feedback '^UNPARSED .*u_pll_d feedback path USERCLOCK' check "$out/user_feedback.sv"
variant no_frequency 's/FREQUENCY_PIN_CLKI = "40\.000", //'
expect fail no_frequency '^UNPARSED .*u_pll_b has no FREQUENCY_PIN_CLKI' check "$out/no_frequency.sv"
variant no_pll 's/EHXPLLL/EHXPLLX/g'
expect fail no_pll '^UNPARSED no EHXPLLL found' check "$out/no_pll.sv"
expect fail no_file '^UNPARSED .*no such file' check "$out/missing.sv"

# a divider taken from a parameter that an instance sets is not guessed
variant parameter_set 's/\.CLKOP_DIV\(7\)/.CLKOP_DIV(C_CPHASE + 1)/'
expect pass parameter_default '^4 PLLs read, 0 failed$' check "$out/parameter_set.sv"
printf 'module vco_parent;\n  vco_good #(.C_CPHASE(5)) u_plls (.enc_clk(1'"'"'b0), .usb_clk(1'"'"'b0), .clk());\nendmodule\n' > "$out/parent.sv"
expect fail parameter_set '^UNPARSED .*C_CPHASE, which an instance of vco_good sets' check "$out/parameter_set.sv" "$out/parent.sv"

echo "VCO checks: $passed passed, $failed failed"
[ $failed -eq 0 ]
