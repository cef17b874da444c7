#!/bin/bash
# Frame check cases of the link training sweep: run.sh CASE [fault]
# CASE is flicker, unseen, data_move, last_compare, start_flicker,
# start_move or all. With "fault" the last_compare case also expects
# S_CENTER after the last compare and must fail.
set -euo pipefail
cd "$(dirname "$0")/../../../.."
source tests/unit/host/lib/vtest.sh
case_name=${1:?case}
mode=${2:-}
rtl=${RTL_DIR:-rtl}
name=link-sweep${RTL_DIR:+-$(echo "$rtl" | md5sum | cut -c1-8)}
defines=()
if [ "$mode" = fault ]; then
  name=$name-fault
  defines=(-DSWEEP_CASES_FAULT)
fi
vbuild "$name" tb_sweep_cases "${defines[@]}" \
  "$rtl/common/rx_pkg.sv" "$rtl/link/link_align.sv" tests/unit/link/sweep_cases/tb_sweep_cases.sv
log=build/utest-ctl/$name/$case_name.log
if [ "$mode" != fault ]; then
  vrun "$log" +case="$case_name"
  exit
fi
"$VBIN" +case="$case_name" > "$log" 2>&1 || true
grep -q "^CHECK FAIL last_compare: S_CENTER not entered after the last compare" "$log" ||
  vtest_fail "wrong S_CENTER expectation not seen, log $log"
grep -q "^RESULT FAIL checks=[0-9]* failures=[1-9]" "$log" || vtest_fail "no failure count, log $log"
echo "RESULT PASS checks=1 wrong S_CENTER expectation seen: $(grep -c '^CHECK FAIL' "$log") failures shown"
