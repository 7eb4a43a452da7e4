#!/usr/bin/env bash
# ============================================================================
# release.sh
# Every full-size result from committed files, with one summary
# ============================================================================
set -uo pipefail

build=${BUILD:-build}
steps_dir=$build/release
mkdir -p "$steps_dir"
seeds=${SEEDS:-1 2 3 4}
committed_seed=${SEED:-1}
start=$SECONDS

# Each step is keyed on the content of its inputs and the command, as the
# flow stages are. A step that passed on the same inputs is reused with its
# log, so a release run can follow an earlier, interrupted one; a failed
# step always runs again.
rtl=$(git ls-files 'rtl/*' constraints flow)
bench=$(git ls-files tb/top model 'tests/cases/tb_*' tests/known_misses.tsv scripts/listed_misses.py Makefile)
everything=$(git ls-files | grep -vE '\.(md|rst)$|^runs/|^scripts/release\.sh$')

key_of() {
  local inputs=$1
  shift
  { for file in $inputs; do printf '%s ' "$file"; sha256sum < "$file"; done
    printf '%s\n' "$*"; } | sha256sum | cut -d' ' -f1
}

step() {
  local name=$1 inputs=$2
  shift 2
  local key begin=$SECONDS
  key=$(key_of "$inputs" "$@")
  if [ -f "$steps_dir/$name.stamp" ] && [ "$(cat "$steps_dir/$name.stamp")" = "$key" ]; then
    echo "reused" > "$steps_dir/$name.status"
    return 0
  fi
  rm -f "$steps_dir/$name.stamp"
  if "$@" > "$steps_dir/$name.log" 2>&1; then
    echo "passed $((SECONDS - begin))" > "$steps_dir/$name.status"
    echo "$key" > "$steps_dir/$name.stamp"
  else
    echo "FAILED $((SECONDS - begin))" > "$steps_dir/$name.status"
    return 1
  fi
}

make_step() { make --no-print-directory "$@"; }

# Routing is the long lane; the rest runs beside it. Routing itself is a
# flow stage keyed on the netlist, so every seed is judged again here.
# RELEASE_ROUTING=0 leaves the lane out while seeds route elsewhere, and the
# summary then fails for want of them.
( [ "${RELEASE_ROUTING:-1}" = 1 ] || exit 0
  make_step synth > "$steps_dir/synth.log" 2>&1
  for seed in $seeds; do
    ( rm -f "$steps_dir/pnr-seed$seed.stamp"
      step "pnr-seed$seed" "$rtl" make_step pnr SEED=$seed ) &
  done
  wait
  rm -f "$steps_dir/bitstream.stamp"
  step bitstream "$rtl" make_step bitstream SEED=$committed_seed ) &
# CI runs as the CI service runs it, through .ci/run with an empty HOME. The
# folder has a fixed name, because the command is part of the step's key.
empty_home=$(realpath -m "$steps_dir/home")
rm -rf "$empty_home"
mkdir -p "$empty_home"
( step model "$(git ls-files formal)" make_step model
  step ci "$everything" env HOME="$empty_home" .ci/run
  step tb-extra "$rtl $bench" make_step tb-extra
  step tb-long "$rtl $bench" make_step tb-long TB_JOBS=6 ) &
( step tb-fourstate "$rtl $(git ls-files tb/fourstate)" make_step tb-fourstate
  step tb-fourstate-test "$rtl $(git ls-files tb/fourstate)" make_step tb-fourstate-test
  step coverage "$rtl $bench $(git ls-files scripts/coverage_report.py)" make_step coverage TB_JOBS=6 ) &
( step tb-netlist "$rtl $bench $(git ls-files tb/netlist tb/unit/ebr tb/unit/pll)" make_step tb-netlist JOBS=4 ) &
wait

# ----------------------------------------------------------------------------
# Summary
# ----------------------------------------------------------------------------

names="ci model tb-extra tb-long coverage tb-netlist tb-fourstate tb-fourstate-test bitstream"
failed=0
declare -A verdicts
for name in $names $(printf 'pnr-seed%s ' $seeds); do
  if [ -f "$steps_dir/$name.status" ]; then
    read -r verdict seconds < "$steps_dir/$name.status"
  else
    verdict="NOT RUN"
    seconds=""
  fi
  verdicts[$name]=$verdict
  printf '%-18s %-8s %6s\n' "$name" "$verdict" "${seconds:+$seconds s}"
  grep -h -E 'listed miss(es)?:|^ci: |^pnr_check: |^coverage|passed, .* failed' "$steps_dir/$name.log" 2> /dev/null \
    | tail -4 | sed 's/^/    /'
done

# The committed seed and at least one other must meet everything
others=0
for seed in $seeds; do
  [ "$seed" != "$committed_seed" ] && [ "${verdicts[pnr-seed$seed]}" = passed ] && others=$((others + 1))
done
[ "${verdicts[pnr-seed$committed_seed]}" = passed ] || { echo "release: committed seed $committed_seed fails"; failed=1; }
[ "$others" -ge 1 ] || { echo "release: no other seed meets everything"; failed=1; }
for name in $names; do
  case ${verdicts[$name]} in
    passed|reused) ;;
    *) failed=1 ;;
  esac
done
[ -f "$build/pnr/seed$committed_seed/cda_top.bit" ] || { echo "release: no bitstream"; failed=1; }

echo
echo "release: $( [ $failed -eq 0 ] && echo passed || echo FAILED ) in $((SECONDS - start)) s," \
  "commit $(git rev-parse --short HEAD)$(git diff --quiet HEAD || echo ' with local changes')"
exit $failed
