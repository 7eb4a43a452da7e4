#!/usr/bin/env bash
# ============================================================================
# run_unit_tests.sh
# Run every unit smoke testbench, several at once
# ============================================================================
set -uo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
log_dir=$(realpath -m "${1:-$root/build/unit}")
jobs=${UNIT_JOBS:-4}
mkdir -p "$log_dir"

scripts=$(ls "$root"/tb/unit/*/run.sh 2> /dev/null)
if [ -z "$scripts" ]; then
  echo "run_unit_tests: no unit testbench found"
  exit 1
fi

run_unit() {
  local unit
  unit=$(basename "$(dirname "$1")")
  if bash "$1" > "$log_dir/$unit.log" 2>&1; then
    echo "pass $unit"
  else
    echo "FAIL $unit"
  fi
}
export -f run_unit
export log_dir

results=$(printf '%s\n' $scripts | xargs -P "$jobs" -I{} bash -c 'run_unit {}')
passed=0
failed=0
while read -r verdict unit; do
  if [ "$verdict" = pass ]; then
    passed=$((passed + 1))
    echo "unit $unit: pass"
  else
    failed=$((failed + 1))
    echo "unit $unit: FAIL"
    tail -20 "$log_dir/$unit.log"
  fi
done < <(sort -k2 <<< "$results")

expected=$(wc -w <<< "$scripts")
if [ $((passed + failed)) -ne "$expected" ]; then
  echo "run_unit_tests: $expected testbenches, $((passed + failed)) results"
  exit 1
fi
echo "unit: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
