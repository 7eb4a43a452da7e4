#!/usr/bin/env bash
# ============================================================================
# coverage.sh
# Line coverage of the RTL under the top-level testbench
# ============================================================================
#
# usage: coverage.sh [short|extra|long|all]
set -euo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
build=$(realpath -m "${COVERAGE_BUILD:-$root/build/coverage}")
scope=${1:-short}
mkdir -p "$build/data"
rm -f "$build"/data/*.dat

export TB_BUILD=$build/tb
export TB_VFLAGS="--coverage-line"
export TB_COVERAGE=$build/data

# A failing scenario still counts its lines; its failure is reported by make
# tb. The instrumented model runs at about half speed, so the wall-clock
# limits are raised.
short() { TB_WALL=400 "$root/tb/top/build.sh" short || true; }
extra() { TB_WALL=400 "$root/tb/top/build.sh" extra || true; }
long()  { TB_WALL=3600 "$root/tb/top/build.sh" long || true; }
case $scope in
  short) short ;;
  extra) extra ;;
  long)  long ;;
  all)   short; extra; long ;;
  *)     echo "coverage.sh: unknown scope $scope" >&2; exit 2 ;;
esac

data=("$build"/data/*.dat)
[ -f "${data[0]}" ] || { echo "coverage.sh: no coverage data written" >&2; exit 1; }
verilator_coverage --write-info "$build/coverage.info" "${data[@]}"
python3 "$root/scripts/coverage_report.py" --root "$root" "$build/coverage.info" | tee "$build/report.txt"
