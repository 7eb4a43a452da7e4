#!/usr/bin/env bash
# ============================================================================
# pnr_check.sh
# Judge one routed seed: clocks, hold, I/O cells, crossings
# ============================================================================
set -uo pipefail

run=$1
status=0

# Clock pin delays for the hold check, from nextpnr's own model of the routed
# design (about 100 s and 3.2 GB)
rm -f "$run/clock_pins.json"
CLOCK_PINS_OUT="$run/clock_pins.json" nextpnr-ecp5 --85k --package CABGA554 --speed 8 \
  --json "$run/routed.json" --no-pack --no-place --no-route \
  --run scripts/pnr_clock_pins.py > "$run/clock_pins.log" 2>&1 || status=1
grep "^pnr_clock_pins:" "$run/clock_pins.log"

scripts/pnr_report.py "$run" > "$run/summary.txt" || status=1
cat "$run/summary.txt"

scripts/check_io_cells.py "$run" > "$run/io_cells.txt" || status=1
tail -3 "$run/io_cells.txt"

scripts/check_crossings.py "$run" > "$run/crossings.txt" || status=1
tail -3 "$run/crossings.txt"

scripts/placement_png.py "$run/routed.json" "$run/placement.png" || status=1

echo "pnr_check: $run $([ $status -eq 0 ] && echo passed || echo FAILED)"
exit $status
