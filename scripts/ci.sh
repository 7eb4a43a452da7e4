#!/usr/bin/env bash
# ============================================================================
# ci.sh
# Continuous integration steps, four lanes side by side
# ============================================================================
set -uo pipefail

build=${BUILD:-build}
logs=$build/ci
rm -rf "$logs"
mkdir -p "$logs"
cores=$(nproc)
start=$SECONDS

# Each lane runs its steps in order and stops at a failed one, since the
# later steps of a lane need the earlier ones' results.
step() {
  local name=$1
  shift
  local begin=$SECONDS
  if "$@" > "$logs/$name.log" 2>&1; then
    echo "passed $((SECONDS - begin))" > "$logs/$name.status"
  else
    echo "FAILED $((SECONDS - begin))" > "$logs/$name.status"
    return 1
  fi
}

# The lanes share the cores. The short top-level scenarios are the longest
# lane (33 runs of one to three minutes), so they take half the cores, and
# each planted-fault job builds with two.
tb_jobs=$(( cores / 2 > 2 ? cores / 2 : 2 ))
mutation_jobs=$(( cores / 3 > 2 ? cores / 3 : 2 ))
unit_jobs=$(( cores / 4 > 2 ? cores / 4 : 2 ))

make_step() { make --no-print-directory "$@"; }

( step lint make_step lint &&
  step lpf-check make_step lpf-check &&
  step pnr-check-test make_step pnr-check-test &&
  step crossings-test make_step crossings-test &&
  step misses-test make_step misses-test &&
  step coverage-test make_step coverage-test &&
  step model-test make_step model-test &&
  step unit make_step unit UNIT_JOBS=$unit_jobs ) &
( step tb make_step tb TB_JOBS=$tb_jobs ) &
( step synth make_step synth &&
  step pll-check make_step pll-check &&
  step pack make_step pack ) &
( step mutation make_step mutation MUTATION_JOBS=$mutation_jobs ) &
wait

steps="lint lpf-check pnr-check-test crossings-test misses-test coverage-test model-test unit tb synth pll-check pack mutation"
passed=0
failed=0
failed_steps=()
for name in $steps; do
  if [ -f "$logs/$name.status" ]; then
    read -r verdict seconds < "$logs/$name.status"
  else
    verdict="NOT RUN"
    seconds=0
  fi
  echo "=== $name $verdict ($seconds s)"
  if [ "$verdict" = passed ]; then
    passed=$((passed + 1))
    tail -5 "$logs/$name.log"
  else
    failed=$((failed + 1))
    failed_steps+=("$name")
    [ -f "$logs/$name.log" ] && tail -40 "$logs/$name.log"
  fi
done

echo
echo "load average at the end: $(cut -d' ' -f1-3 /proc/loadavg), $cores cores"
if [ "$failed" -ne 0 ]; then
  echo "failed or not run: ${failed_steps[*]}"
fi
echo "ci: $passed passed, $failed failed in $((SECONDS - start)) s"
[ "$failed" -eq 0 ]
