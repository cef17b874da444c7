# Verilator build and run functions for the control unit tests, sourced by run.sh
# scripts from the project root. One binary serves every test of a testbench:
# the first test builds it under a lock, the others reuse it while its sources
# and options are unchanged.

vtest_fail() {
  echo "RESULT FAIL $*"
  exit 1
}

# vbuild NAME TOP [verilator arguments and sources...]; sets VBIN
vbuild() {
  local name=$1 top=$2
  shift 2
  command -v verilator > /dev/null || vtest_fail "verilator not found"
  command -v flock > /dev/null || vtest_fail "flock not found"
  local out=build/utest-ctl/$name
  mkdir -p "$out"

  local files=() arg
  for arg in "$@"; do
    case $arg in
      -*) ;;
      *) [ -f "$arg" ] || vtest_fail "missing source $arg"; files+=("$arg") ;;
    esac
  done
  # included files are named in VTEST_DEPS
  for arg in ${VTEST_DEPS:-}; do
    [ -f "$arg" ] || vtest_fail "missing source $arg"
    files+=("$arg")
  done
  local key
  key=$({ verilator --version; echo "${VTEST_OPT:--O0} $top $*"; cat "${files[@]}"; } | sha256sum | cut -c1-16)

  exec 9> "$out/.lock"
  flock -w 600 9 || vtest_fail "build lock of $name not released"
  if [ ! -x "$out/obj/V$top" ] || [ "$(cat "$out/stamp" 2> /dev/null)" != "$key" ]; then
    rm -rf "$out/obj" "$out/stamp"
    # The C++ compile dominates, and -O0 builds several times faster.
    local opt=${VTEST_OPT:--O0}
    if ! verilator --binary --timing -j "${VTEST_JOBS:-2}" -Wno-fatal -Wno-lint -Wno-style \
         -Wno-MULTIDRIVEN -Wno-UNOPTFLAT --top-module "$top" -Mdir "$out/obj" \
         -MAKEFLAGS "OPT_FAST=$opt OPT_SLOW=$opt OPT_GLOBAL=$opt" "$@" \
         > "$out/build.log" 2>&1; then
      tail -30 "$out/build.log"
      vtest_fail "$name does not build, see $out/build.log"
    fi
    echo "$key" > "$out/stamp"
  fi
  exec 9>&-
  VBIN=$out/obj/V$top
}

# vrun LOG [plusargs...]: runs VBIN and needs "RESULT PASS checks=N" with N > 0
vrun() {
  local log=$1
  shift
  mkdir -p "$(dirname "$log")"
  local rc=0
  "$VBIN" "$@" > "$log" 2>&1 || rc=$?

  # The callers run under pipefail, and grep finds nothing in the log of a
  # simulator that aborted, so each pipeline ends in || true to reach the verdict.
  grep -E "^(CHECK FAIL|FAIL|ERROR|RESULT|(\[[0-9]+\] )?%(Error|Fatal))" "$log" | head -40 || true
  local result
  result=$(grep -E "^RESULT " "$log" | tail -1 || true)
  [ $rc -eq 0 ] || vtest_fail "simulator exit $rc, log $log"
  [[ $result =~ ^RESULT\ PASS\ checks=([0-9]+) ]] || vtest_fail "no pass verdict, log $log"
  [ "${BASH_REMATCH[1]}" -gt 0 ] || vtest_fail "nothing was checked, log $log"
  return 0
}
