#!/usr/bin/env bash
# ============================================================================
# coverage.sh
# Line coverage of the RTL under the top-level testbench
# ============================================================================
#
# usage: coverage.sh [short|long|all]
set -euo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
build=$(realpath -m "${COVERAGE_BUILD:-$root/build/coverage}")
scope=${1:-short}
mkdir -p "$build/data"
rm -f "$build"/data/*.dat

export TB_BUILD=$build/tb
export TB_VFLAGS="--coverage-line"
export TB_COVERAGE=$build/data

# The instrumented model runs at about half speed
export TB_WALL=${TB_WALL:-400}

# A failing scenario still counts its lines; its failure is reported by make tb
case $scope in
  short) "$root/tb/top/build.sh" short || true ;;
  long)  "$root/tb/top/build.sh" long || true ;;
  all)   "$root/tb/top/build.sh" short || true
         "$root/tb/top/build.sh" long || true ;;
  *)     echo "coverage.sh: unknown scope $scope" >&2; exit 2 ;;
esac

data=("$build"/data/*.dat)
[ -f "${data[0]}" ] || { echo "coverage.sh: no coverage data written" >&2; exit 1; }
verilator_coverage --write-info "$build/coverage.info" "${data[@]}"
python3 "$root/scripts/coverage_report.py" --root "$root" "$build/coverage.info" | tee "$build/report.txt"
