#!/usr/bin/env bash
# ============================================================================
# run.sh
# MDIO master smoke test, optionally against a planted bug
# ============================================================================

set -euo pipefail

root=$(cd "$(dirname "$0")/../../.." && pwd)
planted=0
if [[ "${1:-}" == "--planted" ]]; then
  planted=1
  shift
fi
build=$(realpath -m "${1:-$root/build/unit/mdio}")
mkdir -p "$build"

rtl="$root/rtl/host/mdio_master.sv"

# The planted bug samples read data one clk_host cycle after MDC rises, when
# a PHY with no output delay has already moved to its next bit.
if [[ $planted -eq 1 ]]; then
  cp "$rtl" "$build/mdio_master.sv"
  sed -i "s/phase == PHASE_W'(HALF_PERIOD);/phase == PHASE_W'(HALF_PERIOD + 2);/" "$build/mdio_master.sv"
  if cmp -s "$rtl" "$build/mdio_master.sv"; then
    echo "planted bug not applied"
    exit 1
  fi
  rtl="$build/mdio_master.sv"
fi

verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style \
  -O2 --x-assign unique --x-initial unique \
  "$root/rtl/cda_pkg.sv" "$root/rtl/common/cda_sync_bit.sv" "$root/rtl/common/cda_pulse_sync.sv" \
  "$rtl" "$root/rtl/host/host_regs.sv" "$root/tb/unit/mdio/tb_mdio.sv" \
  --top-module tb_mdio -Mdir "$build/obj" -o tb_mdio > "$build/build.log" 2>&1 \
  || { cat "$build/build.log"; echo "FAIL: build"; exit 1; }

# Three seeds, each with its own PHY output delays
status=0
for seed in 1 2 3; do
  timeout 600 "$build/obj/tb_mdio" +verilator+seed+$seed +verilator+rand+reset+2 \
    > "$build/run_seed$seed.log" 2>&1 || status=1
  grep -q '^PASS' "$build/run_seed$seed.log" || status=1
  grep -m 6 -E '^(PASS|FAIL|ERROR|write|PHY)' "$build/run_seed$seed.log" || true
done

if [[ $planted -eq 1 ]]; then
  if [[ $status -ne 0 ]]; then
    echo "planted bug caught"
    exit 0
  fi
  echo "FAIL: planted bug not caught"
  exit 1
fi

if [[ $status -ne 0 ]]; then
  echo "FAIL: MDIO master smoke test"
  exit 1
fi
