#!/bin/bash
# Crossing check on a small grade 7 report, shown passing on the clean case
# and failing on edited copies of it.
set -u
cd "$(dirname "$0")/../.."
out=${BUILD_DIR:-build}/crossings
mkdir -p "$out"
case=tests/cases/reports/crossings_g7.json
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
    echo "FAILED  $name (exit $rc, see $out/$name.log)"; failed=$((failed + 1))
  fi
}

# variant NAME SED-SCRIPT: an edited copy of the case, which must differ from it
variant() {
  sed -E "$2" "$case" > "$out/$1.json"
  if cmp -s "$case" "$out/$1.json"; then
    echo "FAILED  $1 (the edit changed nothing)"; failed=$((failed + 1))
  fi
}

check() {
  $PYTHON scripts/crossings.py "$@"
}

expect pass clean '^7 crossing groups bounded, 0 unknown, 0 failed$' check "$case"
expect pass clean_grade7 '^7 crossing groups bounded, 0 unknown, 0 failed$' check --grade 7 "$case"
expect fail clean_grade8 'is a grade 7 build' check --grade 8 "$case"

# gearbox windows: 8.33 and 4.17 ns less 0.6 ns of clock to out and setup
variant payload_edge 's/"delay": \[2.950, 3.034\]/"delay": [7.650, 7.720]/'
expect pass payload_edge 'gearbox payload.* 7\.72 +7\.73 *$' check --grade 7 "$out/payload_edge.json"
variant payload_late 's/"delay": \[2.950, 3.034\]/"delay": [7.700, 7.800]/'
expect fail payload_late 'gearbox payload.* 7\.80 +7\.73 MISSED g_gearbox\.u_gearbox\.held_data' check --grade 7 "$out/payload_late.json"
variant middle_late 's/"delay": \[1.012, 1.093\]/"delay": [3.500, 3.600]/'
expect fail middle_late 'gearbox slot mark.* 3\.60 +3\.57 MISSED g_gearbox\.u_gearbox\.middle_' check --grade 7 "$out/middle_late.json"

# the gearbox must be there, and its load enables stay in clk_link
variant mark_lost '/middle_seen_TRELLIS_FF_Q/d'
expect fail mark_lost 'MISSING crossing group: gearbox slot mark' check --grade 7 "$out/mark_lost.json"
variant load_crossing 's/("port": "CE", "event": "posedge \$glbnet\$)clk_link/\1clk_dp/'
expect fail load_crossing 'UNKNOWN crossing posedge clk_link -> posedge clk_dp .*load_data' check --grade 7 "$out/load_crossing.json"

# synchronizers into clk_dp take its 12.5 ns period at grade 7
variant sync_slow 's/"delay": \[1.427, 1.508\]/"delay": [12.300, 12.400]/'
expect pass sync_slow 'two-flop synchronizer +clk_bridge +clk_dp +12\.40 +12\.50 *$' check --grade 7 "$out/sync_slow.json"
variant sync_late 's/"delay": \[1.427, 1.508\]/"delay": [12.500, 12.600]/'
expect fail sync_late 'MISSED u_tables\.u_fifo\.wr_gray' check --grade 7 "$out/sync_late.json"
variant clock_wrong 's/("\$glbnet\$clk_dp": \{"achieved": 81.3, "constraint": )80/\1120.005/'
expect fail clock_wrong 'CLOCK clk_dp: 120\.00 MHz in the report, 80\.00 MHz at grade 7' check "$out/clock_wrong.json"

# The same report as a grade 8 build, with clk_link and clk_dp one net, so
# the gearbox paths lie within one clock and the synchronizer has 8.33 ns.
to_grade8='s/\$glbnet\$clk_link"/$glbnet$clk_dp"/
           /"\$glbnet\$clk_dp": \{"achieved": 81.3/d'
variant grade8 "$to_grade8"
expect pass grade8 '^4 crossing groups bounded, 0 unknown, 0 failed$' check --grade 8 "$out/grade8.json"
variant grade8_sync_slow "$to_grade8
           s/\"delay\": \[1.427, 1.508\]/\"delay\": [12.300, 12.400]/"
expect fail grade8_sync_slow 'two-flop synchronizer +clk_bridge +clk_dp +12\.40 +8\.33 MISSED' check --grade 8 "$out/grade8_sync_slow.json"

echo "crossing checks: $passed passed, $failed failed"
[ $failed -eq 0 ]
