#!/usr/bin/env bash
# ============================================================================
# coverage.sh
# Line coverage of the RTL under the top-level testbench
# ============================================================================
#
# usage: coverage.sh [all|short|extra|long|report] [SCENARIO...]
#
# all starts from empty data. short and long replace the data of the
# scenarios they run and keep the rest, and report judges the data as it is.
set -euo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
build=$(realpath -m "${COVERAGE_BUILD:-$root/build/coverage}")
scope=${1:-all}
shift || true
data=$build/data
mkdir -p "$data"

export TB_BUILD=$build/tb
export TB_VFLAGS="--coverage-line"
export TB_COVERAGE=$data

# ----------------------------------------------------------------------------
# Scenarios
# ----------------------------------------------------------------------------

# A failing scenario still counts its lines, so its verdict is listed here
# and judged by make tb. Every scenario run must leave its data file. The
# instrumented model runs at about half speed, so the wall-clock limits are
# raised. A short scenario took 387 s instrumented on a loaded machine.
run() {
  local mode=$1 wall=$2
  shift 2
  local names status=0
  if [ $# -gt 0 ]; then
    names=$(printf '%s\n' "$@")
  elif [ "$mode" = short ]; then
    names=$(ls "$root"/tests/cases/tb_*.txt | grep -v -e '/tb_long_' -e '/tb_extra_')
  elif [ "$mode" = extra ]; then
    names=$(ls "$root"/tests/cases/tb_extra_*.txt)
  else
    names=$(ls "$root"/tests/cases/tb_long_*.txt)
  fi
  for scenario in $names; do
    rm -f "$data/$(basename "$scenario" .txt).dat"
  done
  TB_WALL=$wall "$root/tb/top/build.sh" "$mode" $names | tee "$build/$mode.log" || status=$?
  for scenario in $names; do
    [ -s "$data/$(basename "$scenario" .txt).dat" ] || {
      echo "coverage.sh: $(basename "$scenario" .txt) left no coverage data" >&2
      exit 1
    }
  done
  echo "coverage.sh: $mode scenarios exited $status (verdicts above)"
}

case $scope in
  all|short|extra|long)
    "$root/tb/top/build.sh" build
    ;;
  report)
    ;;
  *)
    echo "coverage.sh: unknown scope $scope" >&2
    exit 2
    ;;
esac
case $scope in
  all)
    rm -f "$data"/*.dat
    run short 1200
    run extra 1200
    run long 3600
    ;;
  short) run short 1200 "$@" ;;
  extra) run extra 1200 "$@" ;;
  long)  run long 3600 "$@" ;;
esac

# ----------------------------------------------------------------------------
# Merge and report
# ----------------------------------------------------------------------------

files=("$data"/*.dat)
[ -s "${files[0]}" ] || { echo "coverage.sh: no coverage data in $data" >&2; exit 1; }
echo "coverage.sh: merging ${#files[@]} data files"
rm -f "$build/merged.dat" "$build/coverage.info" "$build/report.txt"
verilator_coverage --write "$build/merged.dat" "${files[@]}"
verilator_coverage --write-info "$build/coverage.info" "$build/merged.dat"
rm -rf "$build/annotated"
verilator_coverage --annotate "$build/annotated" --annotate-min 1 "$build/merged.dat" > /dev/null

status=0
python3 "$root/scripts/coverage_report.py" --root "$root" \
  "$build/coverage.info" "$build/merged.dat" > "$build/report.txt" || status=$?
cat "$build/report.txt"
exit $status
