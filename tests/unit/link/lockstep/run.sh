#!/bin/bash
# Link control against its reference copy: run.sh SEED [CYCLES] [fault|probe_fault]
# With "fault" the reference ends its alignment a step early, with
# "probe_fault" its probe steps FCO at the first change, and the comparison
# must fail.
set -euo pipefail
cd "$(dirname "$0")/../../../.."
source tests/unit/host/lib/vtest.sh
seed=${1:?seed}
cycles=${2:-2000000}
mode=${3:-}
rtl=${RTL_DIR:-rtl}
VTEST_OPT=${VTEST_OPT:--O1}
name=link-lockstep
defines=()
case $mode in
  "") ;;
  fault) name=link-lockstep-fault; defines=(-DLOCKSTEP_FAULT) ;;
  probe_fault) name=link-lockstep-probe-fault; defines=(-DLOCKSTEP_PROBE_FAULT) ;;
  *) vtest_fail "unknown mode $mode" ;;
esac
vbuild $name tb_lockstep "${defines[@]}" \
  "$rtl/common/rx_pkg.sv" "$rtl/link/link_align.sv" \
  tests/unit/link/lockstep/link_align_ref.sv tests/unit/link/lockstep/tb_lockstep.sv
if [ -z "$mode" ]; then
  vrun "build/utest-ctl/$name/seed$seed.log" +seed=$seed +cycles=$cycles
  exit
fi
log=build/utest-ctl/$name/seed$seed.log
"$VBIN" +seed=$seed +cycles=$cycles > "$log" 2>&1 || true
grep -q "^CHECK FAIL cycle" "$log" || vtest_fail "planted fault not seen, log $log"
grep -q "^RESULT FAIL checks=[0-9]* failures=[1-9]" "$log" || vtest_fail "planted fault gave no failure count, log $log"
# the probe's fault must first show in the probe or in its step
if [ "$mode" = probe_fault ]; then
  grep -m1 "^CHECK FAIL cycle" "$log" | grep -Eq "state (1[24])/|/(1[24]):" ||
    vtest_fail "first mismatch outside the probe and its step, log $log"
fi
echo "RESULT PASS checks=1 planted fault seen: $(grep -c '^CHECK FAIL cycle' "$log") mismatches shown"
