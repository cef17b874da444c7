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

# edit NAME SOURCE PYTHON: an edited copy of SOURCE made by a Python statement
# on the report r, with bits(PATTERN) the endpoints whose cell matches PATTERN
edit() {
  $PYTHON - "$2" "$out/$1.json" "$3" <<'PY' || { echo "FAILED  $1 (the edit changed nothing)"; failed=$((failed + 1)); }
import json, re, sys
source, target, statement = sys.argv[1:]
r = json.load(open(source))
original = json.dumps(r, sort_keys=True)
def bits(pattern):
    return sorted((e for n in r["detailed_net_timings"] for e in n["endpoints"]
                   if re.search(pattern, e["cell"]) and e["port"] in ("M", "DI")),
                  key=lambda e: e["delay"])
exec(statement)
json.dump(r, open(target, "w"), indent=1)
sys.exit(json.dumps(r, sort_keys=True) == original)
PY
}

check() {
  $PYTHON scripts/crossings.py "$@"
}

expect pass clean '^14 crossing groups bounded, 0 unknown, 0 failed$' check "$case"
expect pass clean_grade7 '^14 crossing groups bounded, 0 unknown, 0 failed$' check --grade 7 "$case"
expect fail clean_grade8 'is a grade 7 build' check --grade 8 "$case"

# the usb_clk pin samples: route within 0.4 to 2.6 ns, both present
variant pin_late 's/"delay": \[1.367, 1.461\]/"delay": [2.550, 2.650]/'
expect fail pin_late 'clk_pin_fall from .* 2\.65 .*MISSED' check --grade 7 "$out/pin_late.json"
variant pin_early 's/"delay": \[1.214, 1.298\]/"delay": [0.350, 0.420]/'
expect fail pin_early 'clk_pin_rise from .* 0\.35 .*MISSED' check --grade 7 "$out/pin_early.json"
variant pin_lost '/clk_pin_rise_TRELLIS_FF_Q/d'
expect fail pin_lost 'MISSING usb_clk pin sample: clk_pin_rise' check --grade 7 "$out/pin_lost.json"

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

# Synchronizers into clk_dp take its 12.5 ns period at grade 7. Every bit
# of the table loader's write pointer moves, so that its spread stays.
late_pointer() {
  echo "e = bits(r'u_tables\.u_fifo\.u_wr_gray\.meta'); shift = $1 - max(x['delay'][1] for x in e)
for x in e: x['delay'] = [round(d + shift, 3) for d in x['delay']]"
}
edit sync_slow "$case" "$(late_pointer 12.400)"
expect pass sync_slow 'two-flop synchronizer +clk_bridge +clk_dp +12\.40 +12\.50 *$' check --grade 7 "$out/sync_slow.json"
edit sync_late "$case" "$(late_pointer 12.600)"
expect fail sync_late 'two-flop synchronizer +clk_bridge +clk_dp +12\.60 +12\.50 MISSED .*u_tables\.u_fifo\.u_wr_gray\.meta' check --grade 7 "$out/sync_late.json"
variant clock_wrong 's/("\$glbnet\$clk_dp": \{"achieved": 81.3, "constraint": )80/\1120.005/'
expect fail clock_wrong 'CLOCK clk_dp: 120\.00 MHz in the report, 80\.00 MHz at grade 7' check "$out/clock_wrong.json"

# Gray pointers: the spread between the bits of one pointer, from the fast
# corner of the earliest to the slow corner of the latest, below one period of
# the faster clock, and each bit within one destination period
edit pointer_spread "$case" 'bits(r"u_store\.u_pkt\.u_wr_gray\.meta")[-1]["delay"] = [8.900, 9.000]'
expect fail pointer_spread 'u_store\.u_pkt\.wr_gray +[0-9]+ +[0-9.]+ +9\.00 +[0-9.]+ +7\.50 SPREAD MISSED' check --grade 7 "$out/pointer_spread.json"
expect pass pointer_spread_bit 'two-flop synchronizer +clk_sram +clk_bridge +9\.00 +10\.00 *$' cat "$out/pointer_spread.log"
edit pointer_late "$case" 'for e in bits(r"u_store\.u_rbk\.u_wr_gray\.meta"): e["delay"] = [d + 9.0 for d in e["delay"]]'
expect fail pointer_late 'two-flop synchronizer +clk_sram +clk_bridge +1[01]\.[0-9]+ +10\.00 MISSED .*u_store\.u_rbk\.u_wr_gray\.meta' check --grade 7 "$out/pointer_late.json"
expect pass pointer_late_spread '^u_store\.u_rbk\.wr_gray +[0-9]+ +[0-9.]+ +1[01]\.[0-9]+ +[0-6]\.[0-9]+ +7\.50 *$' cat "$out/pointer_late.log"
edit pointer_lost "$case" 'for n in r["detailed_net_timings"]: n["endpoints"] = [e for e in n["endpoints"] if "u_acq.u_fifo.u_rd_gray.meta" not in e["cell"]]'
expect fail pointer_lost 'MISSING Gray pointer: u_acq\.u_fifo\.rd_gray, 0 bits' check --grade 7 "$out/pointer_lost.json"
# the table loader's pointers have clk_bridge's 10 ns at grade 7
table_spread='e = bits(r"u_tables\.u_fifo\.u_rd_gray\.meta"); e[0]["delay"] = [0.100, 0.150]; e[-1]["delay"] = [9.100, 9.200]'
edit table_spread "$case" "$table_spread"
expect pass table_spread '^u_tables\.u_fifo\.rd_gray +[0-9]+ +0\.10 +9\.20 +9\.10 +10\.00 *$' check --grade 7 "$out/table_spread.json"

# The same report as a grade 8 build, with clk_link and clk_dp one net, so
# the gearbox paths lie within one clock and the synchronizer has 8.33 ns.
to_grade8='s/\$glbnet\$clk_link"/$glbnet$clk_dp"/
           /"\$glbnet\$clk_dp": \{"achieved": 81.3/d'
variant grade8 "$to_grade8"
expect pass grade8 '^11 crossing groups bounded, 0 unknown, 0 failed$' check --grade 8 "$out/grade8.json"
edit grade8_sync_slow "$out/grade8.json" "$(late_pointer 12.400)"
expect fail grade8_sync_slow 'two-flop synchronizer +clk_bridge +clk_dp +12\.40 +8\.33 MISSED' check --grade 8 "$out/grade8_sync_slow.json"
edit grade8_table_spread "$out/grade8.json" "$table_spread"
expect fail grade8_table_spread '^u_tables\.u_fifo\.rd_gray +[0-9]+ +0\.10 +9\.20 +9\.10 +8\.33 SPREAD MISSED' check --grade 8 "$out/grade8_table_spread.json"

echo "crossing checks: $passed passed, $failed failed"
[ $failed -eq 0 ]
