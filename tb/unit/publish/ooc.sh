#!/usr/bin/env bash
# ============================================================================
# ooc.sh
# Out-of-context place and route of the publish port
# ============================================================================
#
# usage: ooc.sh [BUILD_DIR] ["SEEDS"]
# clk_tx is constrained to 166 MHz and clk_eng to 125 MHz. The script fails
# unless every seed finishes and both clocks pass on two thirds of the seeds.
set -euo pipefail

root=$(cd "$(dirname "$0")/../../.." && pwd)
here=$root/tb/unit/publish/ooc
build=$(realpath -m "${1:-$root/build/ooc_publish}")
seeds=${2:-"1 2 3"}
top=publish_ooc
mkdir -p "$build"
cd "$root"

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------

cells=$(yosys-config --datdir)/ecp5/cells_bb.v
sources=$(echo rtl/cda_pkg.sv rtl/common/*.sv rtl/prims/*.sv rtl/publish/*.sv "$here/$top.sv")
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
  timeout 1500 nextpnr-ecp5 --85k --package CABGA554 --speed 8 --out-of-context \
    --placer static --seed "$seed" --threads 1 \
    --json "$build/$top.json" --pre-pack "$here/${top}_clocks.py" \
    --report "$build/report_seed$seed.json" --detailed-timing-report \
    -l "$build/nextpnr_seed$seed.log" > /dev/null 2>&1 &
done
wait || true

# ----------------------------------------------------------------------------
# Results
# ----------------------------------------------------------------------------

status=0
passed=0
for seed in $seeds; do
  log=$build/nextpnr_seed$seed.log
  if ! grep -q "Program finished normally" "$log"; then
    echo "seed $seed: did not finish"
    status=1
    continue
  fi
  # Only the Fmax lines printed after routing count
  fmax=$(awk '/Running router|Routing globals/ {routed = 1} routed && /Max frequency for clock/' "$log")
  if [ "$(echo "$fmax" | grep -c PASS)" -ne 2 ]; then
    echo "$fmax" | sed -E "s/^(Info|Warning|ERROR): /seed $seed: /"
    echo "seed $seed: fails"
    continue
  fi
  echo "$fmax" | sed -E "s/^(Info|Warning|ERROR): /seed $seed: /"
  passed=$((passed + 1))
done

count=$(echo $seeds | wc -w)
if [ $((3 * passed)) -lt $((2 * count)) ]; then
  echo "FAIL: targets met on $passed seeds"
  status=1
fi
exit $status
