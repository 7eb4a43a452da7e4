#!/usr/bin/env bash
# ============================================================================
# run.sh
# Build and run the ladder engine unit testbench
# ============================================================================
set -euo pipefail

root=$(cd "$(dirname "$0")/../../.." && pwd)
build=${1:-$root/build/unit/engine}
ops=${OPS:-20000}
sides=${SIDES:-"0 1"}
rtl_dir=${RTL_DIR:-$root/rtl}
mkdir -p "$build"

sources=(
  "$root/rtl/cda_pkg.sv"
  "$rtl_dir/engine/engine_ram.sv"
  "$rtl_dir/engine/engine_fifo.sv"
  "$rtl_dir/engine/ladder_engine.sv"
  "$root/tb/unit/engine/engine_harness.sv"
)

# A named check with a row in known_misses.tsv is reported by the testbench
# as a miss and does not fail its run. The misses are judged against their
# rows after every run.
judge=(python3 "$root/scripts/listed_misses.py")
listed=$("${judge[@]}" names --prefix engine_ | paste -sd, -) || { "${judge[@]}" check; exit 1; }

status=0
logs=()
for side in $sides; do
  verilator --cc --exe --build -j 2 -O2 -Wno-fatal --x-assign unique --x-initial unique \
    -GSIDE=$side --top-module engine_harness -Mdir "$build/side$side" \
    -CFLAGS "-O2 -std=c++17" "${sources[@]}" "$root/tb/unit/engine/engine_tb.cpp" \
    > "$build/side$side.build.log" 2>&1 || { echo "side $side: build failed"; tail -20 "$build/side$side.build.log"; exit 1; }

  for seed in 1 2; do
    log=$build/side${side}_seed$seed.log
    logs+=("$log")
    result=0
    "$build/side$side/Vengine_harness" +side=$side +seed=$seed +ops=$ops +listed="$listed" \
      +verilator+rand+reset+2 +verilator+seed+$seed > "$log" 2>&1 || result=$?
    cat "$log"
    if [ $result -ne 0 ] || [ "$(tail -1 "$log")" != PASS ]; then
      echo "side $side seed $seed: FAIL (exit $result)"
      status=1
    fi
  done
done

# Each listed check must miss in exactly the way its rows give, and the
# run's last line names the misses, so a pass with one is never read as a
# clean pass
names=
for name in ${listed//,/ }; do
  verdict=0
  "${judge[@]}" judge --format engine "$name" "${logs[@]}" || verdict=$?
  case $verdict in
    3) names="$names $name" ;;
    *) status=1 ;;
  esac
done
names=${names# }
if [ $status -ne 0 ]; then
  echo "engine: FAIL"
elif [ -n "$names" ]; then
  echo "engine: passed with $(wc -w <<< "$names") listed miss(es): $names"
else
  echo "engine: passed, no listed miss"
fi
exit $status
