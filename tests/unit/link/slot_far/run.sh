#!/bin/bash
# Far copy of phase_zero_next: run.sh [SEED]. The clean run must pass, and a
# run with phase 3 forced must stop on the slot timer's check.
set -euo pipefail
cd "$(dirname "$0")/../../../.."
source tests/unit/host/lib/vtest.sh
seed=${1:-1}
vbuild slot-far tb_slot_far rtl/common/cdc_sync.sv rtl/link/slot_timer.sv tests/unit/link/slot_far/tb_slot_far.sv
vrun build/utest-ctl/slot-far/clean.log +seed=$seed
log=build/utest-ctl/slot-far/bad.log
"$VBIN" +seed=$seed +bad > "$log" 2>&1 && vtest_fail "forced phase 3 passed, log $log"
grep -q "phase 3 reached, far copy of phase_zero_next unequal" "$log" || vtest_fail "forced phase 3 not reported, log $log"
echo "bad input: forced phase 3 reported"
echo "RESULT PASS slot_far"
