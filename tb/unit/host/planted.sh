#!/usr/bin/env bash
# ============================================================================
# planted.sh
# Confirm the host-side smoke tests catch planted bugs
# ============================================================================
set -uo pipefail

root=$(cd "$(dirname "$0")/../../.." && pwd)
build=${1:-$root/build/unit/host_planted}

# Each entry is a file under rtl, a pattern of it and its faulty replacement,
# split by @@
plants=(
  "host/reg_cdc.sv@@            if (target_in_reset) begin@@            if (1'b0) begin"
  "host/host_bridge.sv@@            if (burst_status == STATUS_OK) burst_status <= status;@@            if (status != STATUS_OK) burst_status <= status;"
  "host/host_usb_fifo.sv@@      BUS_READ_OE: oe_low_next = 1'b1;@@      BUS_READ_OE: begin oe_low_next = 1'b1; rd_low_next = rxf_low; end"
  "host/host_usb_fifo.sv@@      if (tx_refused)           tx_issue  <= tx_commit;@@      if (1'b0)                 tx_issue  <= tx_commit;"
  "common/cda_domain_reset.sv@@      remaining <= 4'(PULSE_CYCLES - 1);@@      remaining <= 4'(PULSE_CYCLES - 2);"
  "host/reg_cdc.sv@@      end else if (!host_quiet) begin@@      end else if (1'b0) begin"
  "host/eng_regs.sv@@          cost_venue      <= access_addr[12:10];@@          cost_venue      <= access_addr[11:9];"
)

status=0
for index in "${!plants[@]}"; do
  IFS=$'\n' read -r -d '' file pattern replacement < <(printf '%s' "${plants[$index]}" | sed 's/@@/\n/g'; printf '\0')
  copy=$build/plant$index/rtl
  rm -rf "$copy"
  mkdir -p "$copy"
  cp -r "$root/rtl/." "$copy/"
  python3 - "$copy/$file" "$pattern" "$replacement" <<'PY'
import sys
path, pattern, replacement = sys.argv[1:4]
text = open(path).read()
if text.count(pattern) != 1:
    sys.exit(f"pattern not found exactly once: {pattern}")
open(path, "w").write(text.replace(pattern, replacement))
PY
  [ $? -eq 0 ] || { echo "plant $index: could not be applied"; status=1; continue; }

  RTL_DIR=$copy BUILD_DIR=$build/plant$index "$root/tb/unit/host/run.sh" \
    > "$build/plant$index/run.log" 2>&1
  if grep -q "^FAIL" "$build/plant$index/run.log"; then
    echo "plant $index: caught, $(grep -m1 "^FAIL" "$build/plant$index/run.log")"
  else
    echo "plant $index: NOT caught"
    status=1
  fi
done

exit $status
