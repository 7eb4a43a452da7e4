#!/usr/bin/env bash
# ============================================================================
# test_coverage_report.sh
# Coverage judge on good and doctored inputs
# ============================================================================
set -uo pipefail
cd "$(dirname "$0")/.."

cases=tests/cases/coverage
work=$(realpath -m "${BUILD:-build}/coverage-test")
rm -rf "$work"
mkdir -p "$work"
passed=0
failed=0

# Run the judge and require its exit status and one line of its output
expect() {
  local name=$1 status=$2 text=$3
  shift 3
  local output rc
  output=$("$@" 2>&1)
  rc=$?
  if [ $rc -ne "$status" ]; then
    echo "FAIL $name: exited $rc, expected $status"
  elif ! grep -qF -- "$text" <<< "$output"; then
    echo "FAIL $name: missing '$text'"
  else
    echo "pass $name: $text"
    passed=$((passed + 1))
    return
  fi
  grep -E "FAIL|passed" <<< "$output" | head -10 | sed 's/^/    /'
  failed=$((failed + 1))
}

# The data files keep the separators of verilator_coverage, which the
# committed cases spell as | and = to stay readable
points() { tr '|=' '\001\002' < "$1" > "$2"; }

judge() {
  python3 scripts/coverage_report.py --units alpha,beta,top "$@"
}

# ----------------------------------------------------------------------------
# Good case
# ----------------------------------------------------------------------------

# Unit beta sits at exactly 90.0% of its lines and of its points, its missed
# point being an if arm on page v_branch, and the testbench point is left out
# of every unit
points "$cases/good.points" "$work/good.dat"
expect "good"                 0 "coverage_report: passed, 96.0% of source lines and 96.0% of line points" \
  judge "$cases/good.info" "$work/good.dat"
expect "good beta boundary"   0 "beta            20      18   90.0%        10       9   90.0%" \
  judge "$cases/good.info" "$work/good.dat"

# ----------------------------------------------------------------------------
# Doctored cases
# ----------------------------------------------------------------------------

# Eight lines of beta missed more
sed -E 's/^DA:(4[0-7]),3$/DA:\1,0/' "$cases/good.info" > "$work/unit_low.info"
expect "unit below target"    1 "unit beta covers 50.0% of its source lines, below 90%" \
  judge "$work/unit_low.info" "$work/good.dat"
expect "design below target"  1 "the design covers 80.0% of its source lines, below 90%" \
  judge "$work/unit_low.info" "$work/good.dat"

# Two points of alpha not hit in either instance
sed -E '/l=1[02]\|.*alpha_1/s/ 5$/ 0/' "$cases/good.points" > "$work/points_low.points"
points "$work/points_low.points" "$work/points_low.dat"
expect "points below target"  1 "unit alpha covers 80.0% of its line points, below 90%" \
  judge "$cases/good.info" "$work/points_low.dat"

expect "unit without data"    1 "unit gamma has no coverage data" \
  python3 scripts/coverage_report.py --units alpha,beta,gamma,top "$cases/good.info" "$work/good.dat"

{ cat "$cases/good.info"; printf 'SF:rtl/gamma/gamma.sv\nDA:5,1\nend_of_record\n'; } > "$work/stray.info"
expect "unit outside tree"    1 "unit gamma is not in the RTL tree" \
  judge "$work/stray.info" "$work/good.dat"

sed 's/^DA:14,7$/DA:14;7/' "$cases/good.info" > "$work/unparsed.info"
expect "unparsed lcov line"   1 "unparsed line: DA:14;7" \
  judge "$work/unparsed.info" "$work/good.dat"

sed '$d' "$cases/good.info" > "$work/truncated.info"
expect "truncated lcov"       1 "the last record has no end_of_record" \
  judge "$work/truncated.info" "$work/good.dat"

sed '5a C '"'"'broken point 3' "$cases/good.points" > "$work/unparsed.points"
points "$work/unparsed.points" "$work/unparsed.dat"
expect "unparsed data line"   1 "unparsed line" \
  judge "$cases/good.info" "$work/unparsed.dat"

expect "lcov as data"         1 "not a coverage data file" \
  judge "$cases/good.info" "$cases/good.info"

expect "missing lcov"         1 "No such file" \
  judge "$work/absent.info" "$work/good.dat"

# ----------------------------------------------------------------------------
# coverage.sh without data
# ----------------------------------------------------------------------------

mkdir -p "$work/empty/data"
expect "no data"              1 "no coverage data" \
  env COVERAGE_BUILD="$work/empty" tb/top/coverage.sh report

echo "coverage-test: $passed passed, $failed failed"
[ "$failed" -eq 0 ] && [ "$passed" -gt 0 ]
