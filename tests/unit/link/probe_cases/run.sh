#!/bin/bash
# FCO probe cases of link alignment on untrained taps: run.sh CASE [fault]
# CASE is flicker, move, missed_edge, sweep_end, gap, trained, one_frame,
# fill_phase or all. With "fault" the flicker case also expects a second
# probe after the step and must fail.
set -euo pipefail
cd "$(dirname "$0")/../../../.."
source tests/unit/host/lib/vtest.sh
case_name=${1:?case}
mode=${2:-}
rtl=${RTL_DIR:-rtl}
name=link-probe${RTL_DIR:+-$(echo "$rtl" | md5sum | cut -c1-8)}
defines=()
if [ "$mode" = fault ]; then
  name=$name-fault
  defines=(-DPROBE_CASES_FAULT)
fi
vbuild "$name" tb_probe_cases "${defines[@]}" \
  "$rtl/common/rx_pkg.sv" "$rtl/link/link_align.sv" tests/unit/link/probe_cases/tb_probe_cases.sv
log=build/utest-ctl/$name/$case_name.log
if [ "$mode" != fault ]; then
  vrun "$log" +case="$case_name"
  exit
fi
"$VBIN" +case="$case_name" > "$log" 2>&1 || true
grep -q "^CHECK FAIL flicker_tap0: 1 visits of S_PROBE, expected 2" "$log" ||
  vtest_fail "wrong second probe expectation not seen, log $log"
grep -q "^RESULT FAIL checks=[0-9]* failures=[1-9]" "$log" || vtest_fail "no failure count, log $log"
echo "RESULT PASS checks=1 wrong second probe expectation seen: $(grep -c '^CHECK FAIL' "$log") failures shown"
