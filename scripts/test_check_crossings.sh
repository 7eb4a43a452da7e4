#!/usr/bin/env bash
# ============================================================================
# test_check_crossings.sh
# Crossing check on cut-down routed designs
# ============================================================================
set -uo pipefail
cd "$(dirname "$0")/.."

checker=scripts/check_crossings.py
cases=tests/cases/crossings
work=${BUILD:-build}/crossings-test
mkdir -p "$work"
failures=0

# The cut-down designs hold rows 3, 4, 16 and 18 only
rows=3,4,16,18

run_case() {
  local name=$1 expect=$2 message=$3
  local log=$work/$name.log
  python3 "$checker" --rows "$rows" "$cases/$name" > "$log" 2>&1
  local status=$?
  if [ "$expect" = pass ]; then
    if [ $status -eq 0 ]; then
      echo "pass $name"
    else
      echo "FAIL $name rejected: $(grep -m1 '^FAIL' "$log")"
      failures=$((failures + 1))
    fi
  elif [ $status -eq 0 ]; then
    echo "FAIL bad case $name passed"
    failures=$((failures + 1))
  elif ! grep -qF -- "$message" "$log"; then
    echo "FAIL bad case $name rejected for another reason: $(grep -m1 '^FAIL\|check_crossings:' "$log")"
    failures=$((failures + 1))
  else
    echo "pass bad case $name rejected: $(grep -m1 -F -- "$message" "$log")"
  fi
}

run_case good       pass ""
run_case unlisted   fail "unlisted crossing clk_eng -> clk_host"
run_case over_bound fail "9.100 ns over 8.000 ns"
run_case missing    fail "row 18 PHY reset: 0 instances routed"
run_case no_arrival fail "0 arrivals in report.json"
run_case short_pointer fail "7 synchronizer flops"
run_case logic      fail "logic before the first synchronizer flop"
run_case memory_over fail "16.142 ns over 16.000 ns"
run_case reset_unlisted fail "unlisted crossing clk_eng -> clk_tx, 1 path(s), worst 1.800 ns: delta.reset_source_TRELLIS_FF_Q -> publish[*].port.core.reset_victim_TRELLIS_FF_Q.LSR"

# A run folder without its timing report
mkdir -p "$work/no_report"
cp "$cases/good/routed.json" "$work/no_report/"
rm -f "$work/no_report/report.json"
if python3 "$checker" --rows "$rows" "$work/no_report" > "$work/no_report.log" 2>&1; then
  echo "FAIL bad case no_report passed"
  failures=$((failures + 1))
else
  echo "pass bad case no_report rejected: $(head -1 "$work/no_report.log")"
fi

echo "test_check_crossings: $failures failures"
[ "$failures" -eq 0 ]
