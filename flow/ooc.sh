#!/usr/bin/env bash
# ============================================================================
# ooc.sh
# Out-of-context synthesis and place and route of one unit
# ============================================================================
#
# usage: ooc.sh TOP MHZ BUILD_DIR "SEEDS"
# Every clock of the unit is constrained to MHZ. The script fails unless
# every seed finishes and every clock passes.
set -euo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
top=$1
freq=$2
build=$(realpath -m "$3")
seeds=${4:-"1 2 3"}
mkdir -p "$build"
cd "$root"

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------

cells=$(yosys-config --datdir)/ecp5/cells_bb.v
sources=$(echo rtl/cda_pkg.sv rtl/common/*.sv rtl/prims/*.sv $(ls rtl/*/*.sv | grep -v -e "^rtl/common/" -e "^rtl/prims/"))
export TMPDIR=/tmp

yosys -q -l "$build/synth.log" -p "
  read_slang --empty-blackboxes -D CDA_SYNTH $cells $sources --top $top
  synth_ecp5 -top $top -json $build/$top.json
  tee -q -o $build/synth_stat.txt stat"

grep -E "LUT4|CCU2C|PFUMX|L6MUX21|TRELLIS_FF|TRELLIS_DPR16X4|DP16KD" "$build/synth_stat.txt" || true

# ----------------------------------------------------------------------------
# Place and route, one process per seed
# ----------------------------------------------------------------------------

# A log left from an earlier run must not pass for this one
for seed in $seeds; do
  rm -f "$build/nextpnr_seed$seed.log" "$build/report_seed$seed.json"
done

for seed in $seeds; do
  timeout 2400 nextpnr-ecp5 --85k --package CABGA554 --speed 8 --out-of-context \
    --placer static --freq "$freq" --seed "$seed" --threads 1 \
    --json "$build/$top.json" \
    --report "$build/report_seed$seed.json" --detailed-timing-report \
    -l "$build/nextpnr_seed$seed.log" > /dev/null 2>&1 &
done
wait || true

# ----------------------------------------------------------------------------
# Results
# ----------------------------------------------------------------------------

status=0
for seed in $seeds; do
  log=$build/nextpnr_seed$seed.log
  if ! grep -q "Program finished normally" "$log"; then
    echo "seed $seed: did not finish"
    status=1
    continue
  fi
  # Only the Fmax lines printed after routing count
  fmax=$(awk '/Running router|Routing globals/ {routed = 1} routed && /Max frequency for clock/' "$log")
  if [ -z "$fmax" ]; then
    echo "seed $seed: no Fmax line in the log"
    status=1
    continue
  fi
  echo "$fmax" | sed -E "s/^(Info|Warning|ERROR): /seed $seed: /"
  if echo "$fmax" | grep -q FAIL; then
    status=1
  fi
done
exit $status
