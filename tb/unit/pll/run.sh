#!/usr/bin/env bash
# ============================================================================
# run.sh
# Build and run the PLL cell model test
# ============================================================================

# Usage: run.sh [--plant]
# --plant moves CLKOS2 by one fine phase step in a copy of the EHXPLLL model
# and passes only if the test then fails.
set -euo pipefail

root=$(cd "$(dirname "$0")/../../.." && pwd)
build=$root/build/unit_pll
mode=${1:-}

command -v verilator >/dev/null || { echo "FAIL: verilator not found"; exit 2; }

model=$root/tb/netlist/ecp5_clock_io.sv
if [ "$mode" = "--plant" ]; then
  build=$build-plant
  mkdir -p "$build"
  sed 's|\.PHASE_PS((CLKOS2_CPHASE + CLKOS2_FPHASE / 8.0|.PHASE_PS((CLKOS2_CPHASE + (CLKOS2_FPHASE + 1) / 8.0|' \
    "$model" > "$build/ecp5_clock_io.sv"
  grep -q "CLKOS2_FPHASE + 1" "$build/ecp5_clock_io.sv" \
    || { echo "FAIL: planted bug did not apply"; exit 2; }
  model=$build/ecp5_clock_io.sv
elif [ -n "$mode" ]; then
  echo "usage: run.sh [--plant]"
  exit 2
fi
mkdir -p "$build"

# The primitive branch of cda_pll exists only under CDA_SYNTH, so it is
# preprocessed into a module of its own beside the RTL model
verilator -E -P +define+CDA_SYNTH "$root/rtl/prims/cda_pll.sv" \
  | sed 's/^module cda_pll /module cda_pll_device /' > "$build/cda_pll_device.sv"
grep -q "^module cda_pll_device " "$build/cda_pll_device.sv" \
  || { echo "FAIL: device branch of cda_pll not found"; exit 2; }

verilator --binary --timing -j 2 -Wno-fatal -Wno-lint -Wno-style \
  --top-module tb_pll -Mdir "$build/obj" -o tb \
  "$model" "$root/rtl/prims/cda_pll.sv" "$build/cda_pll_device.sv" \
  "$root/tb/unit/pll/tb_pll.sv" \
  > "$build/build.log" 2>&1 || { tail -20 "$build/build.log"; echo "FAIL: build"; exit 1; }

set +e
timeout 600 "$build/obj/tb" > "$build/run.log" 2>&1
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
