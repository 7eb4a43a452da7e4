#!/usr/bin/env bash
# ============================================================================
# planted.sh
# Confirm the delta testbench catches planted RTL faults
# ============================================================================
set -uo pipefail

root=$(cd "$(dirname "$0")/../../.." && pwd)
build=$(realpath -m "${1:-$root/build/unit/delta_planted}")

# File, pattern, replacement, scenario and the check that must fail
plants=(
  "delta_order.sv@localparam int READY_LIMIT = 12;@localparam int READY_LIMIT = 1;@rates@stall"
  "delta_port.sv@if (in_refresh)                                    choose_refresh = refresh_can;@if (in_refresh && !live_ready)                     choose_refresh = refresh_can;@rewire@contiguous"
  "delta_unit.sv@if (state.skip && !unread_below) begin@if (state.skip && !unread_below && 1'b0) begin@d2_wrap@live"
  "delta_unit.sv@beat_early  = beat.kind == OP_PURGE && beat.origin == PURGE_EARLY;@beat_early  = 1'b0;@d5_venues@early"
  "delta_unit.sv@make = action_x.pair != PAIR_PURGE || state.dirty || action_x.changed@make = action_x.pair != PAIR_PURGE || action_x.changed@full_live@book"
  "delta_port.sv@used_bound < 9'(PUBLISH_LIMIT - 1) : used_bound < 9'(PUBLISH_LIMIT);@used_bound < 9'(PUBLISH_LIMIT) : used_bound < 9'(PUBLISH_LIMIT + 1);@random@fill"
  "delta_unit.sv@<= POSITION_W'(QUEUE_SIZE - ROOM_REFRESHES * REFRESH_SIZE);@<= POSITION_W'(QUEUE_SIZE);@room@room"
)

status=0
for index in "${!plants[@]}"; do
  IFS='@' read -r file pattern replacement scenario check <<< "${plants[$index]}"
  copy=$build/plant$index
  rm -rf "$copy"
  mkdir -p "$copy"
  cp -r "$root/rtl" "$copy/rtl"
  python3 - "$copy/rtl/delta/$file" "$pattern" "$replacement" <<'PY'
import sys
path = sys.argv[1]
pattern, replacement = sys.argv[2:4]
text = open(path).read()
if text.count(pattern) != 1:
    sys.exit(f"pattern not found exactly once: {pattern}")
open(path, "w").write(text.replace(pattern, replacement))
PY
  [ $? -eq 0 ] || { echo "plant $index: could not be applied"; status=1; continue; }

  RTL_DIR=$copy/rtl BUILD_DIR=$copy/build bash "$root/tb/unit/delta/run.sh" --scenario "$scenario" \
    > "$copy/run.log" 2>&1
  if grep -q "^FAIL $scenario .*failed checks .*\b$check:" "$copy/run.log"; then
    echo "plant $index ($file, $scenario): caught by $check"
  else
    echo "plant $index ($file, $scenario): NOT caught by $check (log $copy/run.log)"
    status=1
  fi
done

exit $status
