#!/usr/bin/env bash
# ============================================================================
# run.sh
# Build and run the bridge, register and clock smoke tests
# ============================================================================
set -uo pipefail

root=$(cd "$(dirname "$0")/../../.." && pwd)
work=${BUILD_DIR:-$root/build/unit_host}
rtl=${RTL_DIR:-$root/rtl}
bench=$root/tb/unit/host

# bench name, then its sources
run_bench() {
  local name=$1
  shift
  mkdir -p "$work/$name"
  if ! verilator --binary --timing -Wno-fatal --x-assign unique --x-initial unique \
       --top-module "$name" -Mdir "$work/$name/obj" -o "$name" "$@" \
       > "$work/$name/build.log" 2>&1; then
    tail -20 "$work/$name/build.log"
    echo "$name: FAIL (build)"
    return 1
  fi
  "$work/$name/obj/$name" +verilator+seed+7 +verilator+rand+reset+2 | tee "$work/$name/run.log"
  grep -q "$name: PASS" "$work/$name/run.log"
}

status=0

run_bench host_tb \
  "$rtl/cda_pkg.sv" "$rtl/common/cda_sync_bit.sv" "$rtl/common/cda_pulse_sync.sv" \
  "$rtl/prims/cda_in_reg.sv" "$rtl/prims/cda_out_reg.sv" "$rtl/prims/cda_out_reg_preset.sv" "$rtl/prims/cda_io_reg.sv" \
  "$rtl/host/host_usb_fifo.sv" "$rtl/host/host_bridge.sv" "$rtl/host/mdio_master.sv" \
  "$rtl/host/host_regs.sv" \
  "$rtl/host/reg_cdc.sv" "$bench/reg_model.sv" "$bench/host_tb.sv" || status=1

run_bench eng_tb \
  "$rtl/cda_pkg.sv" "$rtl/host/eng_regs.sv" "$rtl/merge/merge_cost_ram.sv" \
  "$rtl/merge/merge_adjust.sv" "$bench/eng_tb.sv" || status=1

# A listed bench passes the gate only when it fails on exactly the checks of
# its rows in known_misses.tsv. A bench that does not build or finish fails.
run_listed() {
  local name=$1
  local miss=$2
  shift 2
  local verdict=0
  rm -f "$work/$name/run.log"
  run_bench "$name" "$@"
  [ -f "$work/$name/run.log" ] || return 1
  python3 "$root/scripts/listed_misses.py" judge --format bench --run "$name" "$miss" "$work/$name/run.log" \
    || verdict=$?
  [ $verdict -eq 0 ] || [ $verdict -eq 3 ]
}

run_listed cdc_stop_tb host_cdc_stop_write \
  "$rtl/cda_pkg.sv" "$rtl/common/cda_sync_bit.sv" "$rtl/host/reg_cdc.sv" \
  "$bench/cdc_stop_tb.sv" || status=1

run_bench clocks_tb \
  "$rtl/common/cda_sync_bit.sv" "$rtl/common/cda_pulse_sync.sv" "$rtl/common/cda_reset_sync.sv" \
  "$rtl/common/cda_domain_reset.sv" "$rtl/prims/cda_pll.sv" "$rtl/cda_clocks.sv" \
  "$bench/clocks_tb.sv" || status=1

exit $status
