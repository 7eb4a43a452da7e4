#!/usr/bin/env bash
# ============================================================================
# ci.sh
# Continuous integration steps with a pass/fail tally
# ============================================================================
set -uo pipefail

build=${BUILD:-build}
mkdir -p "$build/ci"
passed=0
failed=0
failed_steps=()

step() {
  local name=$1
  shift
  local start=$SECONDS
  echo "=== $name"
  if "$@" > "$build/ci/$name.log" 2>&1; then
    passed=$((passed + 1))
    echo "=== $name passed ($((SECONDS - start)) s)"
    tail -5 "$build/ci/$name.log"
  else
    failed=$((failed + 1))
    failed_steps+=("$name")
    echo "=== $name FAILED ($((SECONDS - start)) s)"
    tail -40 "$build/ci/$name.log"
  fi
}

step lint           make --no-print-directory lint
step lpf-check      make --no-print-directory lpf-check
step model-test     make --no-print-directory model-test
step unit           make --no-print-directory unit
step tb             make --no-print-directory tb
step synth          make --no-print-directory synth
step pll-check      make --no-print-directory pll-check
step pnr-check-test make --no-print-directory pnr-check-test
step pack           make --no-print-directory pack
step mutation       make --no-print-directory mutation

echo
if [ "$failed" -ne 0 ]; then
  echo "failed steps: ${failed_steps[*]}"
fi
echo "ci: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
