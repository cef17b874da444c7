#!/bin/bash
# Offsets step cases of link training: run.sh CASE [fault]
# CASE is nominal, slip_in_training, gaps_last_step, loss_last_step,
# loss_middle_step, train_request_last_step, disable_last_step,
# first_compare or all. With "fault" the nominal case also expects S_CONFIG
# a cycle early and must fail.
set -euo pipefail
cd "$(dirname "$0")/../../../.."
source tests/unit/host/lib/vtest.sh
case_name=${1:?case}
mode=${2:-}
rtl=${RTL_DIR:-rtl}
name=link-offsets${RTL_DIR:+-$(echo "$rtl" | md5sum | cut -c1-8)}
defines=()
if [ "$mode" = fault ]; then
  name=$name-fault
  defines=(-DOFFSETS_CASES_FAULT)
fi
vbuild "$name" tb_offsets_cases "${defines[@]}" \
  "$rtl/common/rx_pkg.sv" "$rtl/link/link_align.sv" tests/unit/link/offsets_cases/tb_offsets_cases.sv
log=build/utest-ctl/$name/$case_name.log
if [ "$mode" != fault ]; then
  vrun "$log" +case="$case_name"
  exit
fi
"$VBIN" +case="$case_name" > "$log" 2>&1 || true
grep -q "^CHECK FAIL nominal: state_code in n+2 is 13, expected 7" "$log" || vtest_fail "wrong S_CONFIG entry not seen, log $log"
grep -q "^RESULT FAIL checks=[0-9]* failures=[1-9]" "$log" || vtest_fail "no failure count, log $log"
echo "RESULT PASS checks=1 wrong S_CONFIG entry seen: $(grep -c '^CHECK FAIL' "$log") failures shown"
