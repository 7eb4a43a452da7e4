#!/usr/bin/env bash
# ============================================================================
# run.sh
# Build and run the dual-clock FIFO test
# ============================================================================

# Usage: run.sh [--plant]
# --plant lets the write side take one entry too many in a copy of
# cda_async_fifo and passes only if the test then fails.
set -euo pipefail

root=$(cd "$(dirname "$0")/../../.." && pwd)
build=$root/build/unit_fifo
mode=${1:-}

command -v verilator >/dev/null || { echo "FAIL: verilator not found"; exit 2; }

source_file=$root/rtl/common/cda_async_fifo.sv
if [ "$mode" = "--plant" ]; then
  build=$build-plant
  mkdir -p "$build/rtl"
  cp "$source_file" "$build/rtl/"
  sed -i "s/write_held < (ADDR_WIDTH+1)'(DEPTH - 1)/write_held < (ADDR_WIDTH+1)'(DEPTH)/" \
    "$build/rtl/cda_async_fifo.sv"
  grep -q "write_fire ? write_held < (ADDR_WIDTH+1)'(DEPTH)" "$build/rtl/cda_async_fifo.sv" \
    || { echo "FAIL: planted bug did not apply"; exit 2; }
  source_file=$build/rtl/cda_async_fifo.sv
elif [ -n "$mode" ]; then
  echo "usage: run.sh [--plant]"
  exit 2
fi

mkdir -p "$build"
verilator --binary --timing -j 2 --x-assign unique --x-initial unique \
  -Wno-fatal -Wno-lint -Wno-style \
  --top-module tb_async_fifo -Mdir "$build/obj" -o tb \
  "$root/rtl/common/cda_sync_bit.sv" "$source_file" "$root/tb/unit/fifo/tb_async_fifo.sv" \
  > "$build/build.log" 2>&1 || { tail -20 "$build/build.log"; echo "FAIL: build"; exit 1; }

set +e
timeout 600 "$build/obj/tb" +verilator+rand+reset+2 +verilator+seed+11 > "$build/run.log" 2>&1
status=$?
set -e
cat "$build/run.log"

if [ "$mode" = "--plant" ]; then
  if [ "$status" -ne 0 ]; then echo "planted bug caught"; exit 0; fi
  echo "FAIL: planted bug not caught"
  exit 1
fi
[ "$status" -eq 0 ] && grep -q "1 passed, 0 failed" "$build/run.log"
