#!/usr/bin/env bash
# ============================================================================
# run.sh
# Four-state run of cda_top under Icarus
# ============================================================================
#
# usage: run.sh [check|self-test]
#
# Icarus cannot read the RTL as written (named struct patterns, inside, and
# member selects on arrays of structs, the last of which crashes it), so the
# run simulates the elaborated RTL that yosys writes, not the source text.
# yosys reads the sources with read_slang, keeps the hierarchy, runs proc and
# nothing else, and writes Verilog. The behavioural PLL model is left out of
# the elaboration as a black box and compiled from its own source, because
# read_slang drops delays.
set -uo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
build=$(realpath -m "${FOURSTATE_BUILD:-$root/build/fourstate}")
mode=${1:-check}
wall=${FOURSTATE_WALL:-900}
window_ns=50000
mkdir -p "$build"

# ----------------------------------------------------------------------------
# Elaboration
# ----------------------------------------------------------------------------

# usage: elaborate DIR [mdio_reset|led_reset|zero_init]
elaborate() {
  local dir=$1
  local plant=${2:-}
  rm -rf "$dir"
  mkdir -p "$dir/src"

  local sources=(rtl/cda_pkg.sv $(cd "$root" && find rtl -name '*.sv' ! -name cda_pkg.sv | sort))
  local checks=0

  # read_slang refuses $error, so the simulation checks of the RTL print an
  # ERROR line instead, which fails the run like any other failure
  for file in "${sources[@]}"; do
    mkdir -p "$dir/src/$(dirname "$file")"
    checks=$((checks + $(grep -c '\$error("' "$root/$file")))
    sed 's/\$error("/$display("ERROR: /' "$root/$file" > "$dir/src/$file"
  done

  if grep -rq '\$error' "$dir/src"; then
    echo "run.sh: a \$error call was left unconverted" >&2
    return 1
  fi
  echo "run.sh: $checks RTL checks converted to ERROR lines"

  # Self-test faults, each a reset assignment deleted from a scratch copy
  local target=""
  local line=""
  case $plant in
    "")
      ;;
    mdio_reset)
      target=$dir/src/rtl/host/mdio_master.sv
      line="^      busy         <= 1'b0;\$"
      ;;
    led_reset)
      target=$dir/src/rtl/cda_top.sv
      line="^      led_state <= '0;\$"
      ;;
    zero_init)
      ;;
    *)
      echo "run.sh: unknown fault $plant" >&2
      return 1
      ;;
  esac

  if [ -n "$target" ]; then
    if [ "$(grep -c "$line" "$target")" -ne 1 ]; then
      echo "run.sh: the reset line of $plant was not found exactly once" >&2
      return 1
    fi
    sed -i "/$line/d" "$target"
  fi

  # The zero_init fault gives every flip-flop an initial value of 0
  local zero_init=""
  [ "$plant" = zero_init ] && zero_init="setundef -zero -init"

  (cd "$dir/src" && yosys -q -l "$dir/yosys.log" -p "
    read_slang --keep-hierarchy --blackboxed-module cda_pll ${sources[*]} --top cda_top
    hierarchy -check -top cda_top
    proc
    $zero_init
    setparam -unset LOCK_EDGES t:cda_pll
    write_verilog -noattr $dir/cda_top_elab.v
  ") || { echo "run.sh: yosys failed, see $dir/yosys.log" >&2; return 1; }
}

# usage: check_inits DIR
check_inits() {
  local dir=$1

  # Registers must start unknown. The only initial values allowed are the
  # feed filter registers, which the RTL gives a power-up value, the 2-state
  # walk counter of the delta unit's check, the flags of the feed FIFO's
  # pointer checks, which exist only in simulation, and the cost tables,
  # which are block RAM contents.
  awk '
    BEGIN { split("feed_registers:mac_high feed_registers:mac_low feed_registers:ip_value " \
                  "feed_registers:port_value delta_unit:walk_cycles feed_fifo:write_seen_reset " \
                  "feed_fifo:seen_reset", names, " ")
            for (i in names) allowed[names[i]] = 1 }
    /^module / { module = $2; kind = module; sub(/^\\/, "", kind); sub(/\$.*/, "", kind) }
    /^ *initial/ {
      if (module ~ /^\\merge_cost_ram\$/) { tables++ }
      else { print "run.sh: initial block in " module; bad++ }
    }
    /^ *reg .* = / {
      line = $0
      sub(/ =.*/, "", line)
      count = split(line, words, " ")
      if ((kind ":" words[count]) in allowed) { values++ }
      else { print "run.sh: register " words[count] " has an initial value in " module; bad++ }
    }
    END {
      printf "run.sh: %d registers with a source initial value, %d cost tables\n", values, tables
      exit bad > 0
    }
  ' "$dir/cda_top_elab.v"
}

# usage: compile DIR
compile() {
  local dir=$1
  iverilog -g2012 -o "$dir/sim.vvp" -s tb_fourstate \
    "$root/tb/fourstate/tb_fourstate.sv" "$dir/cda_top_elab.v" "$root/rtl/prims/cda_pll.sv" \
    > "$dir/iverilog.log" 2>&1 || { grep -v 'constant selects' "$dir/iverilog.log" | head -20; return 1; }
}

# usage: prepare DIR [FAULT]
prepare() {
  elaborate "$@" && check_inits "$1" && compile "$1"
}

# ----------------------------------------------------------------------------
# Simulation and verdict
# ----------------------------------------------------------------------------

# usage: simulate DIR LOG WINDOW_NS [PLUSARG...]; returns the status of vvp
simulate() {
  local dir=$1
  local log=$2
  local window=$3
  shift 3
  local start=$SECONDS
  timeout "$wall" vvp -n "$dir/sim.vvp" +window_ns=$window "$@" > "$log" 2>&1
  local status=$?
  echo "run.sh: $(basename "$log") took $((SECONDS - start)) s" >> "$log"
  return $status
}

# usage: judge DIR LOG STATUS WINDOW_NS; prints every reason the run fails
judge() {
  local dir=$1
  local log=$2
  local status=$3
  local window=$4
  local problems=0

  if [ "$status" -eq 124 ]; then
    echo "time-out after $wall s"
    problems=$((problems + 1))
  elif [ "$status" -ne 0 ]; then
    echo "vvp exited $status"
    problems=$((problems + 1))
  fi

  if grep -q '^FAIL ' "$log"; then
    grep '^FAIL ' "$log" | head -20
    problems=$((problems + 1))
  fi

  if grep -q '^ERROR: ' "$log"; then
    grep '^ERROR: ' "$log" | head -5
    problems=$((problems + 1))
  fi

  if ! grep -q '^fourstate: reset ends at ' "$log"; then
    echo "reset end not seen"
    problems=$((problems + 1))
  fi

  if grep -q '^fourstate: FAIL' "$log"; then
    grep '^fourstate: FAIL' "$log"
    problems=$((problems + 1))
  elif ! grep -q '^fourstate: PASS' "$log"; then
    echo "run ended early, no verdict line"
    problems=$((problems + 1))
  fi

  # Every output and bidirectional port of cda_top must be watched
  local ports=$(awk '/^module cda_top\(/ { inside = 1 }
                     inside && /^endmodule/ { exit }
                     inside && /^  (output|inout) / { name = $NF; sub(/;$/, "", name); print name }' \
                "$dir/cda_top_elab.v")
  if [ -z "$ports" ]; then
    echo "no output ports found in $dir/cda_top_elab.v"
    problems=$((problems + 1))
  fi
  for port in $ports; do
    if ! grep -qx "watch $port" "$log"; then
      echo "not watched: $port"
      problems=$((problems + 1))
    fi
  done

  if grep -q '^fourstate: PASS' "$log" &&
     ! grep -q "^fourstate: PASS, no unknown pin in a window of $window ns," "$log"; then
    echo "the verdict line does not give the window of $window ns"
    problems=$((problems + 1))
  fi

  [ "$problems" -eq 0 ]
}

# ----------------------------------------------------------------------------
# Check
# ----------------------------------------------------------------------------

if [ "$mode" = check ]; then
  prepare "$build/design" || exit 1
  simulate "$build/design" "$build/run.log" $window_ns
  status=$?
  grep -v '^watch ' "$build/run.log" | tail -8
  if judge "$build/design" "$build/run.log" $status $window_ns; then
    echo "tb-fourstate: pass"
    exit 0
  fi
  echo "tb-fourstate: FAIL"
  exit 1
fi

# ----------------------------------------------------------------------------
# Self-test
# ----------------------------------------------------------------------------

if [ "$mode" != self-test ]; then
  echo "run.sh: unknown mode $mode" >&2
  exit 2
fi

test_dir=$build/self_test
mkdir -p "$test_dir"
rm -f "$test_dir"/*.log
failures=0

prepare "$test_dir/clean" || exit 1
prepare "$test_dir/mdio_reset" mdio_reset || exit 1
prepare "$test_dir/led_reset" led_reset || exit 1

# The initial value check must refuse the zero_init design, which is then
# simulated anyway to see the power-up check fail
elaborate "$test_dir/zero_init" zero_init || exit 1
if inits=$(check_inits "$test_dir/zero_init"); then
  echo "FAIL init_check: the zero_init design passed the initial value check"
  failures=$((failures + 1))
else
  echo "pass init_check: zero_init refused, $(grep -c 'has an initial value' <<< "$inits") registers with an initial value"
fi
compile "$test_dir/zero_init" || exit 1

# Three jobs at most: the full clean run beside two short runs at a time.
# A fault case needs only a short window, because each one fails at the end
# of reset or at the end of its window.
short_ns=5000

simulate "$test_dir/clean" "$test_dir/clean.log" $window_ns &
clean_job=$!

simulate "$test_dir/mdio_reset" "$test_dir/mdio_reset.log" $short_ns &
first=$!
simulate "$test_dir/led_reset" "$test_dir/led_reset.log" $short_ns &
second=$!
wait $first; mdio_status=$?
wait $second; led_status=$?

simulate "$test_dir/clean" "$test_dir/early.log" $window_ns +end_early &
first=$!
simulate "$test_dir/clean" "$test_dir/unwatch.log" $short_ns +unwatch=usb_siwu_n &
second=$!
wait $first; early_status=$?
wait $second; unwatch_status=$?

simulate "$test_dir/clean" "$test_dir/stopped_clock.log" $short_ns +hold_feed_txc0 &
first=$!
simulate "$test_dir/zero_init" "$test_dir/zero_init.log" $short_ns &
second=$!
wait $first; stopped_status=$?
wait $second; zero_status=$?

wait $clean_job; clean_status=$?

grep -h '^run.sh: .* took ' "$test_dir"/*.log

# usage: expect NAME STATUS WINDOW_NS PATTERN; an empty PATTERN means the run
# must pass
expect() {
  local name=$1
  local status=$2
  local window=$3
  local pattern=$4
  local verdict
  verdict=$(judge "$test_dir/clean" "$test_dir/$name.log" "$status" "$window")
  local passed=$?
  if [ -z "$pattern" ]; then
    if [ $passed -eq 0 ]; then
      echo "pass $name: the run passes"
    else
      echo "FAIL $name: the run should pass"
      echo "$verdict"
      failures=$((failures + 1))
    fi
  elif [ $passed -ne 0 ] && grep -q "$pattern" <<< "$verdict"; then
    echo "pass $name: caught, $(grep -m1 "$pattern" <<< "$verdict")"
  else
    echo "FAIL $name: not caught as '$pattern'"
    echo "$verdict"
    failures=$((failures + 1))
  fi
}

expect clean         $clean_status   $window_ns ''
expect mdio_reset    $mdio_status    $short_ns  '^FAIL phy_mdc is x'
expect led_reset     $led_status     $short_ns  '^FAIL led is '
expect early         $early_status   $window_ns '^run ended early'
expect unwatch       $unwatch_status $short_ns  '^not watched: usb_siwu_n$'
expect stopped_clock $stopped_status $short_ns  '^FAIL feed_txc\[0\] rose 0 times'
expect zero_init     $zero_status    $short_ns  '^FAIL no pin is unknown at power-up'

if [ $failures -ne 0 ]; then
  echo "tb-fourstate-test: FAIL, $failures cases"
  exit 1
fi
echo "tb-fourstate-test: pass, 8 cases"
