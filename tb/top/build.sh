#!/usr/bin/env bash
# ============================================================================
# build.sh
# Build the top-level testbench and run its scenarios
# ============================================================================
#
# usage: build.sh [short|extra|long|plants|build] [SCENARIO...]
set -euo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
build=$(realpath -m "${TB_BUILD:-$root/build/tb}")
mode=${1:-short}
shift || true
jobs=${TB_JOBS:-6}
mkdir -p "$build"

# ----------------------------------------------------------------------------
# Reference model
# ----------------------------------------------------------------------------

make -s -C "$root/model" BUILD="$build/model" "$build/model/libcdamodel.a"

# ----------------------------------------------------------------------------
# Verilator
# ----------------------------------------------------------------------------

# The package goes first, and every other file below rtl/ is design source
if [ -n "${TB_RTL:-}" ]; then
  rtl_files=$TB_RTL
else
  rtl_files="$root/rtl/cda_pkg.sv $(find "$root/rtl" -name '*.sv' ! -name cda_pkg.sv | sort | tr '\n' ' ')"
fi

verilator --cc --exe --build --timing \
  -j "$jobs" ${TB_VFLAGS:-} \
  -Wno-fatal -Wno-lint -Wno-style -Wno-ZERODLY \
  --timescale 1ps/1ps \
  --x-assign unique --x-initial unique \
  --top-module tb_top \
  --Mdir "$build/obj" -o tb_sim \
  -I"$root/rtl" -I"$root/rtl/common" -I"$root/rtl/prims" \
  -CFLAGS "-O2 -std=c++17 -I$root/model/include -I$root/tb/top" \
  -LDFLAGS "$build/model/libcdamodel.a" \
  $rtl_files \
  "$root/tb/top/tb_top.sv" \
  "$root/tb/top/tb_main.cpp" "$root/tb/top/tb_pins.cpp" \
  "$root/tb/top/tb_checker.cpp" "$root/tb/top/tb_scenario.cpp" \
  "$root/tb/top/tb_long.cpp" "$root/tb/top/tb_book.cpp" \
  > "$build/verilator.log" 2>&1 || { tail -40 "$build/verilator.log"; exit 1; }

simulator=$build/obj/tb_sim
[ "$mode" = build ] && exit 0

# ----------------------------------------------------------------------------
# Scenarios
# ----------------------------------------------------------------------------

cases=$root/tests/cases
plusargs="+verilator+rand+reset+2 +verilator+seed+7"

# The wall-clock limit only catches a hung run. It is wide because CI runs
# the scenarios beside synthesis and the planted faults on a loaded machine.
wall=900

case $mode in
  short)
    scenarios=${*:-$(ls "$cases"/tb_*.txt | grep -v -e '/tb_long_' -e '/tb_extra_' || true)}
    ;;
  extra)
    scenarios=${*:-$(ls "$cases"/tb_extra_*.txt)}
    ;;
  long)
    scenarios=${*:-$(ls "$cases"/tb_long_*.txt)}
    plusargs="$plusargs +long"
    wall=3600
    ;;
  plants)
    scenarios=${*:-$cases/tb_basic.txt}
    ;;
  *)
    echo "build.sh: unknown mode $mode" >&2
    exit 2
    ;;
esac

wall=${TB_WALL:-$wall}
mkdir -p "$build/runs"

# Every scenario file must parse in both modes, the long ones included
for scenario in "$cases"/tb_*.txt; do
  for mode_argument in "" +long; do
    "$simulator" +scenario="$scenario" +parse_only $mode_argument > "$build/runs/parse.log" 2>&1 \
      || { cat "$build/runs/parse.log"; echo "build.sh: $scenario does not parse"; exit 1; }
  done
done

run_one() {
  local scenario=$1 plant=${2:-}
  local name log status
  name=$(basename "$scenario" .txt)${plant:+_$plant}
  log=$build/runs/$name.log
  rm -f "$log" "$build/runs/$name.exit"
  status=0
  timeout $((wall + 60)) "$simulator" +scenario="$scenario" +wall_seconds=$wall \
    $plusargs ${plant:++plant=$plant} ${TB_COVERAGE:++verilator+coverage+file+$TB_COVERAGE/$name.dat} \
    > "$log" 2>&1 || status=$?
  echo $status > "$build/runs/$name.exit"
  if [ $status -eq 0 ] && grep -q '^RESULT .* PASS' "$log"; then
    echo "PASS $name"
  else
    echo "FAIL $name (exit $status, log $log)"
    grep -m 8 '^FAIL' "$log" | sed 's/^/    /' || true
  fi
}
export -f run_one
export build simulator plusargs wall TB_COVERAGE

# A planted fault is caught when its run ends with more failed checks than
# the same run without it, or, for a bad scenario line, with a parse failure.
if [ "$mode" = plants ]; then
  scenario=$(set -- $scenarios; echo "$1")
  failures() { sed -n 's/^RESULT .*, \([0-9]*\) failed checks.*/\1/p' "$1"; }
  run_one "$scenario" > /dev/null
  base=$(failures "$build/runs/$(basename "$scenario" .txt).log")
  [ -n "$base" ] || { echo "plants: base run of $scenario did not finish"; exit 1; }
  echo "base run: $base failed checks"
  plants="delta_quantity skip_update sram_word book_level publish_order bad_line"
  printf '%s\n' $plants | xargs -P "$jobs" -I{} bash -c 'run_one "$0" {} > /dev/null' "$scenario"
  missed=0
  for plant in $plants; do
    log=$build/runs/$(basename "$scenario" .txt)_$plant.log
    count=$(failures "$log")
    if [ "$plant" = bad_line ] && grep -q 'cannot parse' "$log"; then
      echo "caught $plant"
    elif [ -n "$count" ] && [ "$count" -gt "$base" ]; then
      echo "caught $plant ($count failed checks)"
    else
      echo "missed $plant (log $log)"
      missed=$((missed + 1))
    fi
  done
  echo "$missed planted faults missed"
  [ "$missed" -eq 0 ]
  exit
fi

results=$(printf '%s\n' $scenarios | xargs -P "$jobs" -I{} bash -c 'run_one {}')
echo "$results"

# Figures of the long runs and the stage waits at full rate, as the run
# records quote them
if [ "$mode" = long ]; then
  for scenario in $scenarios; do
    name=$(basename "$scenario" .txt)
    echo "$name:"
    grep -E '^(NOTE|FAIL) .*(p99\.9 latency|purge of venue|purge window|recovers|back at|never back|traffic:|feed port [0-9]:|publish port [0-9]:|adjust_range)' \
      "$build/runs/$name.log" | sed 's/^\([A-Z]*\) [0-9.]* us /  \1 /' || echo "  no figures in $build/runs/$name.log"
  done
  for scenario in $scenarios; do
    case $scenario in
      */tb_long_rate_*) sed -n '/^STAGE TABLE/,/^STAGE TABLE END/p' "$build/runs/$(basename "$scenario" .txt).log" ;;
    esac
  done
fi

# Listed misses are judged check by check
"$root/tb/top/verdict.sh" "$build/runs" $scenarios
