#!/usr/bin/env bash
# ============================================================================
# release.sh
# Every full-size result from committed files, with one summary
# ============================================================================
set -uo pipefail

build=${BUILD:-build}
logs=$build/release
rm -rf "$logs"
mkdir -p "$logs"
seeds=${SEEDS:-1 2 3 4}
committed_seed=${SEED:-1}
start=$SECONDS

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

make_step() { make --no-print-directory "$@"; }

# Routing is the long lane; the rest runs beside it. Each routed seed is
# judged on its own, and the bitstream is packed from the committed seed.
( make_step synth > "$logs/synth.log" 2>&1
  for seed in $seeds; do
    step "pnr-seed$seed" make_step pnr SEED=$seed &
  done
  wait
  step bitstream make_step bitstream SEED=$committed_seed ) &
( step ci make_step ci
  step tb-long make_step tb-long TB_JOBS=4 ) &
( step model make_step model
  step tb-fourstate make_step tb-fourstate
  step tb-fourstate-test make_step tb-fourstate-test
  step tb-netlist make_step tb-netlist
  step coverage make_step coverage ) &
wait

# ----------------------------------------------------------------------------
# Summary
# ----------------------------------------------------------------------------

failed=0
declare -A verdicts
for name in ci model tb-long coverage tb-netlist tb-fourstate tb-fourstate-test bitstream $(printf 'pnr-seed%s ' $seeds); do
  if [ -f "$logs/$name.status" ]; then
    read -r verdict seconds < "$logs/$name.status"
  else
    verdict="NOT RUN"
    seconds=0
  fi
  verdicts[$name]=$verdict
  printf '%-14s %-8s %6s s\n' "$name" "$verdict" "$seconds"
  grep -h -E 'listed miss(es)?:|listed misses|^ci: |^pnr_check: ' "$logs/$name.log" 2> /dev/null | tail -4 | sed 's/^/    /'
done

# The committed seed and at least one other must meet everything
others=0
for seed in $seeds; do
  [ "$seed" != "$committed_seed" ] && [ "${verdicts[pnr-seed$seed]}" = passed ] && others=$((others + 1))
done
[ "${verdicts[pnr-seed$committed_seed]}" = passed ] || { echo "release: committed seed $committed_seed fails"; failed=1; }
[ "$others" -ge 1 ] || { echo "release: no other seed meets everything"; failed=1; }
for name in ci model tb-long coverage tb-netlist tb-fourstate tb-fourstate-test bitstream; do
  [ "${verdicts[$name]}" = passed ] || failed=1
done
[ -f "$build/pnr/seed$committed_seed/cda_top.bit" ] || { echo "release: no bitstream"; failed=1; }

echo
echo "release: $( [ $failed -eq 0 ] && echo passed || echo FAILED ) in $((SECONDS - start)) s," \
  "commit $(git rev-parse --short HEAD)$(git diff --quiet HEAD || echo ' with local changes')"
exit $failed
