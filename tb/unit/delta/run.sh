#!/usr/bin/env bash
# ============================================================================
# run.sh
# Build and run the delta unit testbench
# ============================================================================

set -euo pipefail

root=$(cd "$(dirname "$0")/../../.." && pwd)
here=$root/tb/unit/delta
build=$(realpath -m "${BUILD_DIR:-$root/build/unit/delta}")
rtl=${RTL_DIR:-$root/rtl}
mkdir -p "$build"

mode=ci
only=
seeds="1 2"
while [ $# -gt 0 ]; do
  case $1 in
    --soak)      mode=soak; seeds="1 2 3 4" ;;
    --self-test) mode=self-test ;;
    --scenario)  only=$2; shift ;;
    --seed)      seeds=$2; shift ;;
    *) echo "run.sh: unknown option $1" >&2; exit 2 ;;
  esac
  shift
done

scenarios="rates d2_wrap d2_reset d3_split d4_hot d5_venues d6_move rewire full_live tx_reset room random"
[ -n "$only" ] && scenarios=$only
sources=("$here/delta_tb.cpp" "$here/delta_bench.cpp")

# ----------------------------------------------------------------------------
# Checks against the behavioral model
# ----------------------------------------------------------------------------

# Each plant is a fault of the model, the scenario that meets it and the
# check that must fail
plants=(
  "skip_wrap   d2_wrap   live"
  "reset_state d2_reset  live"
  "stall       rates     stall"
  "slow        rates     rate"
  "order       random    order"
  "drop        full_live book"
  "cut         rewire    contiguous"
  "stack       d4_hot    one_refresh"
  "early       d5_venues early"
  "move        d6_move   move"
  "port        random    port"
  "room        room      room"
  "fill        random    fill"
  "host        random    host"
  "txreset     tx_reset  refresh"
  "norefresh   random    made"
  "count       random    counter"
  "trace       random    trace"
  "format      random    format"
  "chatter     random    quiet"
)

if [ "$mode" = self-test ]; then
  g++ -std=c++17 -O2 -Wall -Wextra -o "$build/delta_model_tb" "${sources[@]}" "$here/delta_model.cpp"
  status=0
  for scenario in $scenarios; do
    if "$build/delta_model_tb" +scenario="$scenario" > "$build/model_$scenario.log" 2>&1; then
      echo "model $scenario: pass"
    else
      echo "model $scenario: FAIL (log $build/model_$scenario.log)"
      status=1
    fi
  done
  for entry in "${plants[@]}"; do
    read -r plant scenario check <<< "$entry"
    log=$build/plant_$plant.log
    "$build/delta_model_tb" +scenario="$scenario" +plant="$plant" > "$log" 2>&1 || true
    if grep -q "^FAIL $scenario .*failed checks .*\b$check:" "$log"; then
      echo "plant $plant: caught by $check"
    else
      echo "plant $plant: MISSED by $check (log $log)"
      status=1
    fi
  done
  exit $status
fi

# ----------------------------------------------------------------------------
# Checks against the RTL
# ----------------------------------------------------------------------------

verilator --cc --exe --build -j 2 -O2 -Wno-fatal --x-assign unique --x-initial unique \
  --top-module delta_harness -Mdir "$build/obj" -CFLAGS "-O2 -std=c++17" \
  "$rtl/cda_pkg.sv" "$rtl"/delta/*.sv "$here/delta_harness.sv" \
  "${sources[@]}" "$here/delta_verilated.cpp" > "$build/build.log" 2>&1 \
  || { tail -30 "$build/build.log"; echo "FAIL delta: build"; exit 1; }

soak=0
[ "$mode" = soak ] && soak=1
runs=()
for seed in $seeds; do
  for scenario in $scenarios; do runs+=("$scenario $seed"); done
done

printf '%s\n' "${runs[@]}" | xargs -P 2 -L 1 bash -c \
  'timeout 1800 "$0/obj/Vdelta_harness" +scenario=$1 +seed=$2 +soak='"$soak"' > "$0/$1_seed$2.log" 2>&1 || true' \
  "$build"

# A scenario with rows in known_misses.tsv passes the gate only when it
# fails on exactly the checks of its rows, and the last line names the
# misses.
failed=0
listed_names=()
for run in "${runs[@]}"; do
  read -r scenario seed <<< "$run"
  log=$build/${scenario}_seed$seed.log
  grep -v '^ERROR' "$log" | grep -E "^$scenario: " || true
  grep -m 12 '^ERROR' "$log" || true
  result=$(grep -E "^(PASS|FAIL) $scenario " "$log" || true)
  if [ -z "$result" ]; then
    echo "FAIL $scenario seed $seed: no result (crash or time-out), log $log"
    failed=$((failed + 1))
    continue
  fi
  echo "$result"
  verdict=0
  python3 "$root/scripts/listed_misses.py" judge --format delta --run "$scenario" "delta_$scenario" "$log" \
    | sed 's/^/  /' || verdict=${PIPESTATUS[0]}
  case $verdict in
    0) ;;
    3) listed_names+=("delta_$scenario") ;;
    *) failed=$((failed + 1)) ;;
  esac
done

if [ ${#listed_names[@]} -gt 0 ]; then
  echo "delta: ${#runs[@]} runs, $failed failed, ${#listed_names[@]} listed misses: ${listed_names[*]}"
else
  echo "delta: ${#runs[@]} runs, $failed failed, no listed miss"
fi
[ "$failed" -eq 0 ]
