#!/usr/bin/env bash
# ============================================================================
# planted.sh
# Confirm the merge smoke test catches planted bugs
# ============================================================================
set -uo pipefail

root=$(cd "$(dirname "$0")/../../.." && pwd)
build=${1:-$root/build/unit/merge_planted}

# Each entry is a pattern of merge_adjust.sv and its faulty replacement, split
# by @@
plants=(
  "if (class_pick[c]) class_after[c] <= above(class_grant[c]);@@if (class_pick[c]) class_after[c] <= '0;"
  "else                adjusted = 34'(stage2_raw_price) - 34'(stage2_cost);@@else                adjusted = 34'(stage2_raw_price) + 34'(stage2_cost);"
  "assign cost_write_allowed = venue_wait[cost_venue] || venue_out[cost_venue];@@assign cost_write_allowed = 1'b1;"
  "if (commit_grant[n] \&\& buffer_marker[n]) holdoff[n] <= 3'd2;@@if (commit_grant[n] \&\& buffer_marker[n]) holdoff[n] <= 3'd0;"
  "else if (refresh_ok)  refresh_go  = 1'b1;\n            else if (host_ok)     host_go     = 1'b1;@@else if (host_ok)     host_go     = 1'b1;\n            else if (refresh_ok)  refresh_go  = 1'b1;"
  "assign internal_turn   = !port_found || port_streak == 3'(PORT_SHARE);@@assign internal_turn   = 1'b1;"
  "      op_valid   <= '0;\n      if (offer) begin@@      if (op_valid == 2'b00 || queue_pop != 2'b00) op_valid <= '0;\n      if (offer \&\& (op_valid == 2'b00 || queue_pop != 2'b00)) begin"
  "assign commit_taken  = (commit_grant \& buffer_valid \& ~rec_in_reset) != '0;@@assign commit_taken  = (commit_grant \& buffer_valid) != '0;"
  "<= (QUEUE_INDEX_W+1)'(QUEUE_DEPTH - 3);@@<= (QUEUE_INDEX_W+1)'(QUEUE_DEPTH - 2);"
)

status=0
for index in "${!plants[@]}"; do
  pattern=${plants[$index]%%@@*}
  replacement=${plants[$index]#*@@}
  copy=$build/plant$index/rtl
  rm -rf "$copy"
  mkdir -p "$copy"
  cp "$root/rtl/cda_pkg.sv" "$copy/"
  cp -r "$root/rtl/merge" "$copy/"
  python3 - "$copy/merge/merge_adjust.sv" "$pattern" "$replacement" <<'PY'
import sys
path = sys.argv[1]
pattern, replacement = (a.replace("\\&", "&").replace("\\n", "\n") for a in sys.argv[2:4])
text = open(path).read()
if text.count(pattern) != 1:
    sys.exit(f"pattern not found exactly once: {pattern}")
open(path, "w").write(text.replace(pattern, replacement))
PY
  [ $? -eq 0 ] || { echo "plant $index: could not be applied"; status=1; continue; }

  RTL_DIR=$copy BUILD_DIR=$build/plant$index "$root/tb/unit/merge/run.sh" \
    > "$build/plant$index/run.log" 2>&1
  if grep -q "^FAIL" "$build/plant$index/run.log"; then
    echo "plant $index: caught, $(grep -m1 "^FAIL" "$build/plant$index/run.log")"
  else
    echo "plant $index: NOT caught"
    status=1
  fi
done

exit $status
