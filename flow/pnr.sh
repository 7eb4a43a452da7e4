#!/usr/bin/env bash
# ============================================================================
# pnr.sh
# Place and route on the LFE5U-85F-8BG554
# ============================================================================
set -euo pipefail

netlist=$1
lpf=$2
out=$3
seed=$4
router=${5:-router1}
mkdir -p "$out"

# Static placement: quicker than the default here, less wire. The block RAMs
# are placed first by the floorplan. The run is judged afterwards by
# scripts/pnr_check.sh, which also fails a run that nextpnr itself failed.
nextpnr-ecp5 --85k --package CABGA554 --speed 8 \
  --json "$netlist" --lpf "$lpf" \
  --pre-place "$(dirname "$0")/floorplan.py" \
  --placer static --seed "$seed" --router "$router" \
  --report "$out/report.json" --detailed-timing-report \
  --write "$out/routed.json" --textcfg "$out/cda_top.config" \
  --log "$out/pnr.log" 2> "$out/pnr.stderr"
