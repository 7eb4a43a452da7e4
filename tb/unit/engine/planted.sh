#!/usr/bin/env bash
# ============================================================================
# planted.sh
# Confirm the unit testbench catches planted engine bugs
# ============================================================================
set -uo pipefail

root=$(cd "$(dirname "$0")/../../.." && pwd)
build=${1:-$root/build/unit/engine_planted}

# Each entry is a pattern of ladder_engine.sv and its faulty replacement
plants=(
  "flags.top     <= level.valid \&\& level.rank < TOP_RANK;|flags.top     <= level.valid \&\& level.rank <= TOP_RANK;"
  "entry.generation + GEN_W'(decision.insert \&\& decision.full);|entry.generation;"
  "else if (grow)   write_level.rank = level.rank + 1'b1;|else if (grow)   write_level.rank = level.rank;"
  "localparam logic [6:0] PURGE_STEP      = 7'd12;|localparam logic [6:0] PURGE_STEP      = 7'd13;"
  "trusted = correct_young \&\& (group_hits \& epoch_differs) == '0;|trusted = correct_young;"
  "trusted = correct_young \&\& (group_hits \& epoch_differs) == '0;|trusted = (group_hits \& epoch_differs) == '0;"
)

status=0
for index in "${!plants[@]}"; do
  pattern=${plants[$index]%%|*}
  replacement=${plants[$index]#*|}
  copy=$build/plant$index/rtl
  rm -rf "$copy"
  mkdir -p "$copy"
  cp -r "$root/rtl/engine" "$copy/"
  python3 - "$copy/engine/ladder_engine.sv" "$pattern" "$replacement" <<'PY'
import sys
path, pattern, replacement = sys.argv[1], sys.argv[2].replace("\\&", "&"), sys.argv[3].replace("\\&", "&")
text = open(path).read()
if text.count(pattern) != 1:
    sys.exit(f"pattern not found exactly once: {pattern}")
open(path, "w").write(text.replace(pattern, replacement))
PY
  [ $? -eq 0 ] || { echo "plant $index: could not be applied"; status=1; continue; }

  if OPS=${OPS:-4000} SIDES=0 RTL_DIR=$copy "$root/tb/unit/engine/run.sh" "$build/plant$index/obj" \
      > "$build/plant$index/run.log" 2>&1; then
    echo "plant $index: NOT caught ($pattern)"
    status=1
  else
    echo "plant $index: caught ($(grep -v -E '^(MISS|listed miss) ' "$build/plant$index/run.log" \
      | grep -m1 -E 'mismatch|unexpected|rate|no progress|count|over the limit'))"
  fi
done

exit $status
