#!/bin/bash
# Verdicts of vtest.sh on a stand-in testbench, each mode under the callers'
# pipefail: check_vtest.sh [vtest.sh to check]
set -uo pipefail
cd "$(dirname "$0")/../../../.."
lib=${1:-tests/unit/host/lib/vtest.sh}
command -v verilator > /dev/null || { echo "RESULT FAIL verilator not found"; exit 1; }

# mode | exit status | start of the last line
cases=(
  "pass|0|RESULT PASS checks=1"
  "abort|1|RESULT FAIL simulator exit 1"
  "quiet_abort|1|RESULT FAIL simulator exit 1"
  "many|1|RESULT FAIL no pass verdict"
  "none|1|RESULT FAIL nothing was checked"
)
status=0
for entry in "${cases[@]}"; do
  IFS='|' read -r mode want line <<< "$entry"
  out=$(bash -c "set -euo pipefail
    source '$lib'
    vbuild vtest-check tb_vtest tests/unit/host/lib/tb_vtest.sv
    vrun build/utest-ctl/vtest-check/$mode.log +mode=$mode" 2>&1)
  rc=$?
  last=$(tail -1 <<< "$out")
  if [ $rc -eq "$want" ] && [[ $last == "$line"* ]]; then
    echo "ok      $mode: $last"
  else
    echo "FAILED  $mode: exit $rc, last line '$last', expected exit $want and '$line'"
    status=1
  fi
done
[ $status -eq 0 ] && echo "RESULT PASS vtest verdicts" || echo "RESULT FAIL vtest verdicts"
exit $status
