#!/usr/bin/env bash
# ============================================================================
# run.sh
# Publish port smoke test, optionally against a planted bug
# ============================================================================

set -euo pipefail

root=$(cd "$(dirname "$0")/../../.." && pwd)
planted=0
if [[ "${1:-}" == "--planted" ]]; then
  planted=1
  shift
fi
build=$(realpath -m "${1:-$root/build/unit/publish}")
mkdir -p "$build"

rtl="$root/rtl/publish/publish_port.sv"

# The planted bug leaves the protocol word out of the IPv4 header checksum.
if [[ $planted -eq 1 ]]; then
  cp "$rtl" "$build/publish_port.sv"
  sed -i "s/ + 18'h4011 + 18'(length_low);/ + 18'(length_low);/" "$build/publish_port.sv"
  if cmp -s "$rtl" "$build/publish_port.sv"; then
    echo "planted bug not applied"
    exit 1
  fi
  rtl="$build/publish_port.sv"
fi

verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style \
  -O2 --x-assign unique --x-initial unique \
  -I"$root/rtl" "$root/rtl/cda_pkg.sv" "$root/rtl/common/cda_sync_bit.sv" \
  "$root/rtl/common/cda_async_fifo.sv" "$root/rtl/prims/cda_oddr.sv" "$rtl" \
  "$root/tb/unit/publish/tb_publish.sv" \
  --top-module tb_publish -Mdir "$build/obj" -o tb_publish > "$build/build.log" 2>&1 \
  || { cat "$build/build.log"; echo "FAIL: build"; exit 1; }

# Three seeds, each a different random interleaving
status=0
for seed in 1 2 3; do
  timeout 600 "$build/obj/tb_publish" +verilator+seed+$seed +verilator+rand+reset+2 \
    > "$build/run_seed$seed.log" 2>&1 || status=1
  grep -q '^PASS' "$build/run_seed$seed.log" || status=1
  grep -m 6 -E '^(PASS|FAIL|ERROR|ops|hot|frames|first|update)' "$build/run_seed$seed.log" || true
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
  echo "FAIL: publish port smoke test"
  exit 1
fi
