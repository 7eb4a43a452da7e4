#!/usr/bin/env bash
# ============================================================================
# run.sh
# Build and run the ladder RAM block model test
# ============================================================================

# Usage: run.sh [--plant]
# --plant swaps byte enables 0 and 1 in a copy of the PDPW16KD model and
# passes only if the test then fails.
set -euo pipefail

root=$(cd "$(dirname "$0")/../../.." && pwd)
build=$root/build/unit_ebr
mode=${1:-}

command -v verilator >/dev/null || { echo "FAIL: verilator not found"; exit 2; }

model=$root/tb/netlist/ecp5_ebr.sv
if [ "$mode" = "--plant" ]; then
  build=$build-plant
  mkdir -p "$build"
  sed 's/assign byte_enable   = {BE3, BE2, BE1, BE0};/assign byte_enable   = {BE3, BE2, BE0, BE1};/' \
    "$model" > "$build/ecp5_ebr.sv"
  grep -q "{BE3, BE2, BE0, BE1}" "$build/ecp5_ebr.sv" \
    || { echo "FAIL: planted bug did not apply"; exit 2; }
  model=$build/ecp5_ebr.sv
elif [ -n "$mode" ]; then
  echo "usage: run.sh [--plant]"
  exit 2
fi
mkdir -p "$build"

# The block branch of engine_ram exists only under CDA_SYNTH, so it is
# preprocessed into a module of its own beside the behavioural one
verilator -E -P +define+CDA_SYNTH "$root/rtl/engine/engine_ram.sv" \
  | sed 's/^module engine_ram /module engine_ram_blocks /' > "$build/engine_ram_blocks.sv"
grep -q "^module engine_ram_blocks " "$build/engine_ram_blocks.sv" \
  || { echo "FAIL: block branch of engine_ram not found"; exit 2; }

verilator --binary --timing -j 2 --x-assign unique --x-initial unique \
  -Wno-fatal -Wno-lint -Wno-style \
  --top-module tb_ebr -Mdir "$build/obj" -o tb \
  "$model" "$root/rtl/engine/engine_ram.sv" "$build/engine_ram_blocks.sv" \
  "$root/tb/unit/ebr/tb_ebr.sv" \
  > "$build/build.log" 2>&1 || { tail -20 "$build/build.log"; echo "FAIL: build"; exit 1; }

set +e
timeout 600 "$build/obj/tb" +verilator+rand+reset+2 +verilator+seed+13 > "$build/run.log" 2>&1
status=$?
set -e
cat "$build/run.log"

if [ "$mode" = "--plant" ]; then
  if [ "$status" -ne 0 ] || ! grep -q "1 passed, 0 failed" "$build/run.log"; then
    echo "planted bug caught"
    exit 0
  fi
  echo "FAIL: planted bug not caught"
  exit 1
fi
[ "$status" -eq 0 ] && grep -q "1 passed, 0 failed" "$build/run.log"
