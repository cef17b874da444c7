#!/bin/bash
# Programs, Trellis database, Python modules and disk space of the make targets:
# prerequisites.sh [--list FILE] [--space GB] [PROGRAM...]
# Without program names it looks up those of every target, release included.
# --space GB wants that much free where build/ writes.
# Most scripts take $PYTHON, and the vector generators call python3 from PATH.
set -u
list=
space=
while [ $# -gt 0 ]; do
  case $1 in
    --list) list=$2; shift 2 ;;
    --space) space=$2; shift 2 ;;
    *) break ;;
  esac
done
programs=("$@")
if [ ${#programs[@]} -eq 0 ]; then
  programs=(make git cc c++ perl timeout flock yosys nextpnr-ecp5 ecppack verilator
            verilator_coverage iverilog vvp rumur)
fi
python=${PYTHON:-python3}
trellis=${TRELLIS_DB:-/usr/local/share/trellis/database}

found=$(
  for tool in "${programs[@]}"; do
    echo "program $tool $(command -v "$tool" || echo MISSING)"
  done
  if yosys -q -p "help read_slang" > /dev/null 2>&1; then
    echo "yosys read_slang found"
  else
    echo "yosys read_slang MISSING"
  fi
  # the I/O proof builds read the cell library from this path
  cells=/usr/local/share/yosys/ecp5/cells_bb.v
  if [ -f $cells ]; then
    echo "yosys ECP5 cells $cells"
  else
    echo "yosys ECP5 cells $cells MISSING"
  fi
  if [ -f "$trellis/ECP5/LFE5U-85F/iodb.json" ]; then
    echo "Trellis database $trellis"
  else
    echo "Trellis database $trellis MISSING"
  fi
  for module in numpy pytest docutils; do
    echo "module $module of $python $($python -c "import $module; print($module.__file__)" 2> /dev/null || echo MISSING)"
  done
  echo "module numpy of python3 $(python3 -c "import numpy; print(numpy.__file__)" 2> /dev/null || echo MISSING)"
  # a full disk fails tests at random
  if [ -n "$space" ]; then
    where=build
    [ -e "$where" ] || where=.
    free_kb=$(df -Pk "$where/" 2> /dev/null | awk 'NR == 2 { print $4 }')
    if [ -n "$free_kb" ] && [ "$free_kb" -ge $(( space * 1024 * 1024 )) ]; then
      echo "disk $(( free_kb / 1024 / 1024 )) GB free under $where, $space GB wanted"
    else
      echo "disk ${free_kb:-unknown} kB free under $where, $space GB wanted MISSING"
    fi
  fi
)
if [ -n "$list" ]; then
  echo "$found" > "$list"
else
  echo "$found"
fi

if grep -q " MISSING$" <<< "$found"; then
  grep " MISSING$" <<< "$found" | sed "s/^/prerequisites: missing /; s/ MISSING$//" >&2
  exit 1
fi
