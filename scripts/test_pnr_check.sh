#!/usr/bin/env bash
# ============================================================================
# test_pnr_check.sh
# Place-and-route judges on good and doctored inputs
# ============================================================================
set -uo pipefail
cd "$(dirname "$0")/.."

cases=tests/cases/pnr_check
work=${BUILD:-build}/pnr-check-test
mkdir -p "$work"
failures=0

# Run one judge and require its exit status, one line of its output and,
# for a doctored input, the number of failures it reports
expect() {
  local name=$1 status=$2 text=$3 count=$4
  shift 4
  local output rc
  output=$("$@" 2>&1)
  rc=$?
  if [ $rc -ne "$status" ]; then
    echo "FAIL $name: exited $rc, expected $status"
    echo "$output" | grep -E "FAIL|passed|expects" | head -20
  elif ! grep -qF -- "$text" <<< "$output"; then
    echo "FAIL $name: missing '$text'"
    echo "$output" | grep -E "FAIL|passed|expects" | head -20
  elif [ -n "$count" ] && ! grep -q "FAILED, $count failures" <<< "$output"; then
    echo "FAIL $name: not exactly $count failures"
    echo "$output" | grep -E "FAIL|passed|expects" | head -20
  else
    echo "pass $name: $text"
    return
  fi
  failures=$((failures + 1))
}

# ============================================================================
# pnr_report.py
# ============================================================================

# The good case is cut down from seed 1 of commit 91c37fd: the post-route log
# sections with two path reports, and one hold endpoint a clock
report() {
  local log=$1 json=$2 pins=$3
  python3 scripts/pnr_report.py "$work" --log "$cases/$log" --report "$cases/$json" --clock-pins "$cases/$pins"
}

expect "report good"            0 "pnr_report: passed" "" \
  report good.log report.json clock_pins.json

expect "report hold violation"  1 "nextpnr hold/min time violation for \$glbnet\$clk_sram" 3 \
  report hold_violation.log report.json clock_pins.json

expect "report missed clock"    1 "clock clk_eng: 91.20 MHz against 93.75 MHz" 3 \
  report missed_clock.log report_missed.json clock_pins.json

expect "report truncated log"   1 "the log is truncated" 2 \
  report truncated.log report.json clock_pins.json

expect "report unparsed line"   1 "unparsed line" 2 \
  report unparsed.log report.json clock_pins.json

# A capture clock pin 0.5 ns late, as if its clock were routed in the fabric
expect "report clock skew"      1 "clock clk_sram: hold slack -0.093 ns" 1 \
  report good.log report.json clock_pins_skewed.json

# No clock pin file at all
expect "report no clock pins"   1 "missing" "" \
  report good.log report.json clock_pins_absent.json

# A real violation: the log from "Routing complete." on of
#   yosys -p "synth_ecp5 -top top -json hold_probe.json" hold_probe.v
#   nextpnr-ecp5 --85k --package CABGA554 --speed 8 --json hold_probe.json --lpf hold_probe.lpf --log LOG
# Its block must parse, and the probe's missing clocks fail as well
expect "report probe violation" 1 "nextpnr hold/min time violation for posedge chain[16] -> posedge clk" "" \
  report hold_probe.log report.json clock_pins.json
if report hold_probe.log report.json clock_pins.json | grep -q "unparsed"; then
  echo "FAIL report probe violation: a line of the block is unparsed"
  failures=$((failures + 1))
fi

# ============================================================================
# check_io_cells.py
# ============================================================================

# Each patch is merged into the pads and I/O cells of seed 1: null removes a
# key, a list replaces the list. The plan patch moves the three bridge
# strobes into output registers, and each bad patch is applied on top of it.
merge() {
  python3 - "$@" <<'PY'
import json, sys

def merge(base, patch):
    for key, value in patch.items():
        if value is None:
            base.pop(key, None)
        elif isinstance(value, dict) and isinstance(base.get(key), dict):
            merge(base[key], value)
        else:
            base[key] = value

design = json.load(open(sys.argv[1]))
for patch in sys.argv[3:]:
    merge(design, json.load(open(patch)))
json.dump(design, open(sys.argv[2], "w"))
PY
}

merge "$cases/io_cells_seed1.json" "$work/io_plan.json" "$cases/io_cells_plan.patch.json"
merge "$cases/io_cells_seed1.json" "$work/io_bad_delay.json" \
  "$cases/io_cells_plan.patch.json" "$cases/io_cells_bad_delay.patch.json"
merge "$cases/io_cells_seed1.json" "$work/io_bad_enable.json" \
  "$cases/io_cells_plan.patch.json" "$cases/io_cells_bad_enable.patch.json"
merge "$cases/io_cells_seed1.json" "$work/io_bad_clock.json" \
  "$cases/io_cells_plan.patch.json" "$cases/io_cells_bad_clock.patch.json"

expect "io cells as routed"     1 "usb_oe_n (F4): OREG not in the I/O cell" 3 \
  python3 scripts/check_io_cells.py --cut-input "$cases/io_cells_seed1.json"

expect "io cells as planned"    0 "every pad as the clock and reset plan expects" "" \
  python3 scripts/check_io_cells.py --cut-input "$work/io_plan.json"

expect "io cells input delay"   1 "feed_rxd[5] (J1): DEL_VALUE 39, plan 46" 1 \
  python3 scripts/check_io_cells.py --cut-input "$work/io_bad_delay.json"

expect "io cells output enable" 1 "sram_dq[7] (D6): TSREG not in the I/O cell" 1 \
  python3 scripts/check_io_cells.py --cut-input "$work/io_bad_enable.json"

expect "io cells clock"         1 "clocked by \$glbnet\$clk_tx90, plan clk_tx" 1 \
  python3 scripts/check_io_cells.py --cut-input "$work/io_bad_clock.json"

if [ $failures -ne 0 ]; then
  echo "test_pnr_check: $failures failures"
  exit 1
fi
echo "test_pnr_check: all passed"
