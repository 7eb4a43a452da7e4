#!/usr/bin/env bash
# ============================================================================
# test_check_pll.sh
# PLL checker on the synthesized clocks and on bad settings
# ============================================================================
#
# usage: test_check_pll.sh [NETLIST.json]
# Without a netlist, the clock unit alone is synthesized into build/pll.
set -uo pipefail
cd "$(dirname "$0")/.."

checker=scripts/check_pll.py
work=${BUILD:-build}/pll
mkdir -p "$work"
failures=0

# Netlist
if [ $# -ge 1 ]; then
  netlist=$1
else
  netlist=$work/cda_clocks.json
  cells=$(yosys-config --datdir)/ecp5/cells_bb.v
  export TMPDIR=/tmp
  if ! yosys -q -l "$work/synth.log" -p "
      read_slang --empty-blackboxes -D CDA_SYNTH $cells rtl/cda_pkg.sv rtl/common/*.sv rtl/prims/*.sv rtl/cda_clocks.sv --top cda_clocks
      synth_ecp5 -top cda_clocks -json $netlist
    "; then
    echo "FAIL synthesis of cda_clocks"
    exit 1
  fi
fi

if python3 "$checker" "$netlist"; then
  echo "pass $netlist"
else
  echo "FAIL $netlist"
  failures=$((failures + 1))
fi

# Bad settings, each made from the PLL cell of the netlist alone, because the
# whole design's netlist takes seconds to read
python3 - "$netlist" "$work/pll_only.json" <<'PY'
import json, sys
netlist = json.load(open(sys.argv[1]))
modules = {}
for name, body in netlist["modules"].items():
    cells = {cell_name: cell for cell_name, cell in body.get("cells", {}).items()
             if cell.get("type") == "EHXPLLL"}
    if cells:
        modules[name] = {"cells": cells}
json.dump({"modules": modules}, open(sys.argv[2], "w"))
PY

bad_case() {
  local name=$1 edit=$2
  python3 - "$work/pll_only.json" "$work/bad_$name.json" "$edit" <<'PY'
import json, sys
netlist = json.load(open(sys.argv[1]))
cells = [cell for body in netlist["modules"].values() for cell in body.get("cells", {}).values()
         if cell.get("type") == "EHXPLLL"]
cell = cells[0]
parameters, attributes = cell["parameters"], cell["attributes"]
exec(sys.argv[3])
json.dump(netlist, open(sys.argv[2], "w"))
PY
  if python3 "$checker" "$work/bad_$name.json" > "$work/bad_$name.log" 2>&1; then
    echo "FAIL bad case $name passed"
    failures=$((failures + 1))
  else
    echo "pass bad case $name rejected: $(tail -1 "$work/bad_$name.log")"
  fi
}

bad_case eng_divider    'parameters["CLKOS_DIV"] = format(9, "032b")'
bad_case vco_range      'parameters["CLKFB_DIV"] = format(7, "032b")'
bad_case feedback       'parameters["FEEDBK_PATH"] = "INT_OP"'
bad_case tx90_phase     'parameters["CLKOS3_FPHASE"] = format(0, "032b")'
bad_case attribute      'attributes["FREQUENCY_PIN_CLKOS"] = "100"'
bad_case disabled       'parameters["CLKOS2_ENABLE"] = "DISABLED"'
bad_case unparsed       'parameters["CLKOP_DIV"] = "6x"'
bad_case missing        'del parameters["CLKOS_DIV"]'
bad_case two_plls       'next(iter(netlist["modules"].values()))["cells"]["second"] = dict(cell)'
bad_case no_pll         'cell["type"] = "EHXPLLL_GONE"'

printf 'not json\n' > "$work/bad_text.json"
if python3 "$checker" "$work/bad_text.json" > /dev/null 2>&1; then
  echo "FAIL bad case text passed"
  failures=$((failures + 1))
else
  echo "pass bad case text rejected"
fi

echo "test_check_pll: $failures failures"
[ "$failures" -eq 0 ]
