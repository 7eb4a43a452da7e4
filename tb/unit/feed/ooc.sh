#!/usr/bin/env bash
# ============================================================================
# ooc.sh
# Out-of-context timing of the feed port
# ============================================================================
#
# usage: ooc.sh [BUILD_DIR] ["SEEDS"] [RX_MHZ] [ENG_MHZ]
set -euo pipefail

root=$(cd "$(dirname "$0")/../../.." && pwd)
build=$(realpath -m "${1:-$root/build/feed/ooc}")
seeds=${2:-"1 2 3"}
export RX_MHZ=${3:-166}
export ENG_MHZ=${4:-125}
mkdir -p "$build"
cd "$root"

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------

# CDA_SYNTH is left undefined, so cda_iddr takes its fabric model. The
# IDDRX1F needs a top-level pin, and every path behind it stays the same.
cells=$(yosys-config --datdir)/ecp5/cells_bb.v
export TMPDIR=/tmp

yosys -q -l "$build/synth.log" -p "
  read_slang --empty-blackboxes $cells rtl/cda_pkg.sv rtl/common/cda_sync_bit.sv rtl/prims/cda_iddr.sv rtl/feed/*.sv --top feed_port
  synth_ecp5 -top feed_port -json $build/feed_port.json
  tee -q -o $build/synth_stat.txt stat"

grep -E "LUT4|CCU2C|PFUMX|L6MUX21|TRELLIS_FF|TRELLIS_DPR16X4|DP16KD" "$build/synth_stat.txt" || true

# The port FIFO must land in exactly one block RAM
rams=$(awk '$2 ~ /^(DP16KD|PDPW16KD)$/ {sum += $1} END {print sum + 0}' "$build/synth_stat.txt")
if [ "$rams" -ne 1 ]; then
  echo "expected 1 block RAM, found $rams"
  exit 1
fi

# A boundary fault fails the run after place and route, so its timing is
# still reported
boundary=0
python3 tb/unit/feed/ooc/boundary.py "$build/feed_port.json" feed_port || boundary=1

# ----------------------------------------------------------------------------
# Place and route, one process per seed
# ----------------------------------------------------------------------------

for seed in $seeds; do
  timeout 1500 nextpnr-ecp5 --85k --package CABGA554 --speed 8 --out-of-context \
    --placer static --seed "$seed" --threads 1 \
    --pre-pack tb/unit/feed/ooc/clocks.py \
    --json "$build/feed_port.json" \
    --report "$build/report_seed$seed.json" --detailed-timing-report \
    -l "$build/nextpnr_seed$seed.log" > /dev/null 2>&1 &
done
wait || true

# ----------------------------------------------------------------------------
# Results
# ----------------------------------------------------------------------------

status=$boundary
for seed in $seeds; do
  log=$build/nextpnr_seed$seed.log
  if ! grep -q "Program finished normally" "$log"; then
    echo "seed $seed: did not finish"
    status=1
    continue
  fi
  fmax=$(awk '/Running router|Routing globals/ {routed = 1} routed && /Max frequency for clock/' "$log")
  for clock in rx_clk clk_eng; do
    if ! echo "$fmax" | grep -q "'$clock'"; then
      echo "seed $seed: no routed Fmax for $clock"
      status=1
    fi
  done
  echo "$fmax" | sed -E "s/^(Info|Warning|ERROR): /seed $seed: /"
  if echo "$fmax" | grep -q FAIL; then
    status=1
  fi
done
exit $status
