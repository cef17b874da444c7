#!/bin/bash
# Pin plan checks: generator up to date, LPF against the tops, and each check shown failing on a bad input.
set -u
cd "$(dirname "$0")/../.."
out=${BUILD_DIR:-build}/pins/check
mkdir -p "$out"
lpf=constraints/rx_top.lpf
passed=0
failed=0

expect() {
  local want=$1 name=$2
  shift 2
  "$@" > "$out/$name.log" 2>&1
  local rc=$?
  if { [ "$want" = pass ] && [ $rc -eq 0 ]; } || { [ "$want" = fail ] && [ $rc -eq 1 ]; }; then
    echo "ok      $name"; passed=$((passed + 1))
  else
    echo "FAILED  $name (exit $rc, see $out/$name.log)"; failed=$((failed + 1))
  fi
}

expect pass generator_up_to_date python3 scripts/gen_pins.py --check
mkdir -p "$out/stale/constraints" "$out/stale/doc"
sed 's/SITE "E13"/SITE "A12"/' $lpf > "$out/stale/constraints/rx_top.lpf"
cp doc/pins.rst "$out/stale/doc/pins.rst"
expect fail bad_stale_lpf python3 scripts/gen_pins.py --check --root "$out/stale"
expect pass rtl_top python3 tests/pins/check_pins.py rtl/top/rx_top.sv $lpf
expect pass proof_top python3 tests/pins/check_pins.py tests/pins/io_top.sv $lpf

expect pass budget python3 tests/pins/budget.py
expect fail bad_budget_phase python3 tests/pins/budget.py --fwd 0 --cap 2.5
# bridge pins on the fed-back PLL C output itself: the input hold fails
expect fail bad_budget_bridge_phase python3 tests/pins/budget.py --bridge-phase 0
# a bridge phase between two steps of the PLL C grid, a forward phase off the PLL B grid
expect fail bad_budget_bridge_grid python3 tests/pins/budget.py --bridge-phase -1.2
expect fail bad_budget_sram_grid python3 tests/pins/budget.py --fwd 4.6

# bad inputs, one per check
mutate() {
  local name=$1 expr=$2
  sed -E "$expr" $lpf > "$out/$name.lpf"
  expect fail "$name" python3 tests/pins/check_pins.py rtl/top/rx_top.sv "$out/$name.lpf"
}
mutate bad_ball_twice     's/(LOCATE COMP "usb_data\[0\]" SITE )"[A-Z0-9]+"/\1"E16"/'
mutate bad_missing_port   '/"rst_n"/d'
mutate bad_lvcmos33_in_25 's/(LOCATE COMP "sram_a\[0\]" SITE )"[A-Z0-9]+"/\1"T4"/'
mutate bad_lvds_b_side    's/(LOCATE COMP "adc_data\[3\]" SITE )"[A-Z0-9]+"/\1"K6"/'
mutate bad_no_termination 's/(IOBUF PORT "adc_data\[5\]" IO_TYPE=LVDS) DIFFRESISTOR=100/\1/'
mutate bad_dco_plain_pin  's/(LOCATE COMP "adc_dco\[2\]" SITE )"[A-Z0-9]+"/\1"F22"/'
mutate bad_no_frequency   '/FREQUENCY PORT "usb_clk"/d'
mutate bad_no_register    's/(LOCATE COMP "usb_data\[31\]" SITE )"[A-Z0-9]+"/\1"AD3"/; s/(LOCATE COMP "rst_n" SITE )"AD3"/\1"AB3"/'
mutate bad_unparsed_line  's/^(LOCATE COMP "led\[0\]".*)$/\1\nLOCATE "led[1]" "A2";/'

sed -E 's/^(  output logic \[1:0\]  led)$/\1,\n  output logic        spare_out/' rtl/top/rx_top.sv > "$out/rx_top_extra_port.sv"
expect fail bad_port_not_in_lpf python3 tests/pins/check_pins.py "$out/rx_top_extra_port.sv" $lpf

echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
