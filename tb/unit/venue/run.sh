#!/usr/bin/env bash
# ============================================================================
# run.sh
# Build and run the venue control test
# ============================================================================

# Usage: run.sh [--plant]
# --plant lets a PURGE group start without its port's refresh_room in a copy
# of venue_control and passes only if the test then fails.
set -euo pipefail

root=$(cd "$(dirname "$0")/../../.." && pwd)
build=$root/build/sram/tb_venue
mode=${1:-}

command -v verilator >/dev/null || { echo "FAIL: verilator not found"; exit 2; }

source_file=$root/rtl/venue/venue_control.sv
if [ "$mode" = "--plant" ]; then
  build=$build-plant
  mkdir -p "$build/rtl"
  cp "$source_file" "$build/rtl/"
  sed -i 's/pair_first\[b\] \&\& room_ok\[pair_port\[b\]\]/pair_first[b]/' "$build/rtl/venue_control.sv"
  grep -q "PAIR_FULL && pair_first\[b\]$" "$build/rtl/venue_control.sv" \
    || { echo "FAIL: planted bug did not apply"; exit 2; }
  source_file=$build/rtl/venue_control.sv
elif [ -n "$mode" ]; then
  echo "usage: run.sh [--plant]"
  exit 2
fi

mkdir -p "$build"
verilator --binary --timing -j 2 --x-assign unique --x-initial unique \
  -Wno-fatal -Wno-lint -Wno-style \
  -I"$root/rtl" --top-module tb_venue_control -Mdir "$build/obj" -o tb \
  "$root/rtl/cda_pkg.sv" "$source_file" "$root/tb/unit/venue/tb_venue_control.sv" \
  > "$build/build.log" 2>&1 || { tail -20 "$build/build.log"; echo "FAIL: build"; exit 1; }

set +e
timeout 1200 "$build/obj/tb" +verilator+rand+reset+2 > "$build/run.log" 2>&1
status=$?
set -e
cat "$build/run.log"

if [ "$mode" = "--plant" ]; then
  if [ "$status" -ne 0 ]; then echo "planted bug caught"; exit 0; fi
  echo "FAIL: planted bug not caught"
  exit 1
fi
[ "$status" -eq 0 ] && grep -q "1 passed, 0 failed" "$build/run.log"
