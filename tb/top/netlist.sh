#!/usr/bin/env bash
# ============================================================================
# netlist.sh
# Top-level testbench on the synthesized netlist
# ============================================================================
#
# usage: netlist.sh NETLIST_JSON [SCENARIO...]
set -euo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
build=$(realpath -m "${NETLIST_BUILD:-$root/build/netlist}")
json=${1:?usage: netlist.sh NETLIST_JSON [SCENARIO...]}
shift
scenarios=${*:-$root/tests/cases/tb_basic.txt $root/tests/cases/tb_purge.txt}
mkdir -p "$build"

[ -f "$json" ] || { echo "netlist.sh: $json not found, run make synth" >&2; exit 1; }
datdir=$(yosys-config --datdir)
[ -f "$datdir/ecp5/common_sim.vh" ] || { echo "netlist.sh: no ECP5 cell models in $datdir" >&2; exit 1; }

# ----------------------------------------------------------------------------
# Netlist as Verilog
# ----------------------------------------------------------------------------

start=$SECONDS
yosys -q -l "$build/write.log" -p "
  read_json $json
  delete t:\$scopeinfo
  rename cda_top cda_top_gates
  write_verilog -noattr -norename $build/cda_top_gates.v
"

# The block RAM models start at zero and do not read INITVAL
if grep -qP "\.INITVAL_[0-9A-F]{2}\(320'h(?!0+\))" "$build/cda_top_gates.v"; then
  echo "netlist.sh: a block RAM has initial contents, which the model does not load" >&2
  exit 1
fi

python3 "$root/tb/netlist/netlist_forces.py" "$json" "$build/netlist_forces.svh"
echo "netlist written in $((SECONDS - start)) s"

# ----------------------------------------------------------------------------
# Testbench build and scenarios
# ----------------------------------------------------------------------------

# The RTL copy comes first, as in RTL simulation, then the netlist and the
# cell models
rtl_files="$root/rtl/cda_pkg.sv $(find "$root/rtl" -name '*.sv' ! -name cda_pkg.sv | sort | tr '\n' ' ')"
models="$root/tb/netlist/ecp5_library.sv $root/tb/netlist/ecp5_ebr.sv $root/tb/netlist/ecp5_clock_io.sv"

# The netlist gives about 600 MB of C++ in some 200 files. Verilator would
# group them into one unit per job at -Os, and even file by file at -O1 GCC
# spent over 27 minutes on one function of flip-flop updates, so every file
# is compiled on its own at -O0.
compile="--output-groups 0 -MAKEFLAGS OPT_FAST=-O0 -MAKEFLAGS OPT_SLOW=-O0"

start=$SECONDS
status=0
TB_BUILD=$build/tb \
TB_RTL="$rtl_files $build/cda_top_gates.v $models" \
TB_VFLAGS="+define+TB_NETLIST -I$build -I$datdir/ecp5 $compile ${NETLIST_VFLAGS:-}" \
TB_WALL=${TB_WALL:-3600} \
  "$root/tb/top/build.sh" short $scenarios || status=$?

# Build time up to the simulator's link, run time after it
if [ -f "$build/tb/obj/tb_sim" ]; then
  built=$(stat -c %Y "$build/tb/obj/tb_sim")
  echo "testbench built in $((built - $(date +%s) + SECONDS - start)) s," \
       "scenarios run in $(($(date +%s) - built)) s"
fi
exit $status
