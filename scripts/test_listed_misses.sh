#!/usr/bin/env bash
# ============================================================================
# test_listed_misses.sh
# Listed-miss gates on planted logs and tables
# ============================================================================
set -uo pipefail
cd "$(dirname "$0")/.."

cases=tests/cases/listed_misses
table=$cases/known_misses.tsv
work=${BUILD:-build}/misses-test
rm -rf "$work"
mkdir -p "$work"
total=0
failures=0

top=(env LISTED_MISSES="$table" tb/top/verdict.sh)
judge=(python3 scripts/listed_misses.py --table "$table")
host=("${judge[@]}" judge --format bench --run cdc_stop_tb host_cdc_stop_write)
engine=("${judge[@]}" judge --format engine engine_purge_last_occupancy)
delta=("${judge[@]}" judge --format delta --run d4_hot delta_d4_hot)

# usage: run_case NAME STATUS MESSAGE... -- COMMAND...
# Statuses 0 and 3 are good outcomes, 1 and 2 rejections. Every message must
# appear in the output, and a traceback is never an expected outcome.
run_case() {
  local name=$1 expect=$2
  shift 2
  local messages=()
  while [ "$1" != -- ]; do
    messages+=("$1")
    shift
  done
  shift
  local log=$work/$name.log
  "$@" > "$log" 2>&1
  local status=$?
  total=$((total + 1))

  local missing=
  for message in "${messages[@]}"; do
    grep -qF -- "$message" "$log" || { missing=$message; break; }
  done
  local shown
  shown=$(grep -m1 -F -- "${messages[0]:-}" "$log")

  if grep -q '^Traceback' "$log"; then
    echo "FAIL $name crashed (exit $status, expected $expect): $(tail -1 "$log")"
    failures=$((failures + 1))
  elif [ "$status" -ne "$expect" ]; then
    echo "FAIL $name exit $status, expected $expect: $(grep -m1 . "$log")"
    failures=$((failures + 1))
  elif [ -n "$missing" ]; then
    echo "FAIL $name exit $status as expected but without '$missing': $(grep -m1 . "$log")"
    failures=$((failures + 1))
  elif [ "$expect" -eq 0 ] || [ "$expect" -eq 3 ]; then
    echo "pass $name (exit $status): $shown"
  else
    echo "pass bad case $name rejected (exit $status): $shown"
  fi
}

# ----------------------------------------------------------------------------
# Table
# ----------------------------------------------------------------------------

run_case table_good 0 "listed_misses: 6 rows" -- "${judge[@]}" check
run_case table_names 0 "engine_purge_last_occupancy" -- "${judge[@]}" names --prefix engine_
run_case table_fields 2 "3 fields, expected name, check, band and reason" -- \
  python3 scripts/listed_misses.py --table "$cases/tables/fields.tsv" check
run_case table_band_without_figure 2 "band 1000..1085.4 and no figure group" -- \
  python3 scripts/listed_misses.py --table "$cases/tables/band_without_figure.tsv" check
run_case table_figure_without_band 2 "check has a figure and no band" -- \
  python3 scripts/listed_misses.py --table "$cases/tables/figure_without_band.tsv" check
run_case table_check_no_compile 2 "check does not compile" -- \
  python3 scripts/listed_misses.py --table "$cases/tables/check_no_compile.tsv" check
run_case table_repeated_row 2 "row repeats an earlier one" -- \
  python3 scripts/listed_misses.py --table "$cases/tables/repeated_row.tsv" check
run_case table_band_malformed 2 "1.2.3..5000" -- \
  python3 scripts/listed_misses.py --table "$cases/tables/band_malformed.tsv" check
run_case table_bad_judge 2 "3 fields" -- \
  python3 scripts/listed_misses.py --table "$cases/tables/fields.tsv" \
  judge --format top tb_long_purge_pair "$cases/top/listed/tb_long_purge_pair.log"

# ----------------------------------------------------------------------------
# Top-level scenarios
# ----------------------------------------------------------------------------

run_case top_listed 0 "0 passed, 0 failed, 1 listed misses: tb_long_purge_pair" \
  "listed miss tb_long_purge_pair at 1033.7 (band 1000..1085.4)" -- \
  "${top[@]}" "$cases/top/listed" tb_long_purge_pair
run_case top_clean 0 "1 passed, 0 failed, no listed miss" -- \
  "${top[@]}" "$cases/top/clean" tb_long_rate_4.txt
run_case top_mixed 0 "1 passed, 0 failed, 1 listed misses: tb_long_purge_pair" -- \
  "${top[@]}" "$cases/top/mixed" tb_long_rate_4 tb_long_purge_pair
run_case top_extra_failures 1 \
  "failure outside its listed checks: purge of venue 2 took 1412.0 us, limit 1000 us" \
  "failure outside its listed checks: model check: instrument 17 bid book differs" \
  "0 passed, 1 failed" -- \
  "${top[@]}" "$cases/top/extra_failures" tb_long_purge_pair
run_case top_out_of_band 1 "1133.5 outside the listed band 1000..1085.4" "0 passed, 1 failed" -- \
  "${top[@]}" "$cases/top/out_of_band" tb_long_purge_pair
run_case top_stale_row 1 "listed check 'publish 0: p99\.9 never back" "no longer fails" "0 passed, 1 failed" -- \
  "${top[@]}" "$cases/top/stale_row" tb_long_purge_pair
run_case top_passes 1 "listed miss tb_long_purge_pair passes: remove its rows" "0 passed, 1 failed" -- \
  "${top[@]}" "$cases/top/passes" tb_long_purge_pair
run_case top_unlisted 1 \
  "tb_long_rate_4: unlisted failure: p99.9 latency 5210 ns above 5000 ns, feed frames of 4 records" \
  "0 passed, 1 failed" -- \
  "${top[@]}" "$cases/top/unlisted" tb_long_rate_4
run_case top_time_out 1 "tb_long_purge_pair: exit status 124, the run did not finish" "0 passed, 1 failed" -- \
  "${top[@]}" "$cases/top/time_out" tb_long_purge_pair
run_case top_no_exit 1 "tb_long_purge_pair: exit status none, the run did not finish" "0 passed, 1 failed" -- \
  "${top[@]}" "$cases/top/no_exit" tb_long_purge_pair
run_case top_no_result 1 "0 RESULT lines, the run did not finish" "0 passed, 1 failed" -- \
  "${top[@]}" "$cases/top/no_result" tb_long_purge_pair
run_case top_cut_off 1 "11 failed checks but 8 failure messages" "0 passed, 1 failed" -- \
  "${top[@]}" "$cases/top/cut_off" tb_long_hot
run_case top_bad_table 1 "3 fields, expected name, check, band and reason" -- \
  env LISTED_MISSES="$cases/tables/fields.tsv" tb/top/verdict.sh "$cases/top/listed" tb_long_purge_pair

# An exit status of 1 says checks failed, which a passing RESULT line denies
run_case top_exit_one_pass 1 "0 passed, 1 failed" -- \
  "${top[@]}" "$cases/top/exit_one_pass" tb_long_rate_4

# The simulator stops itself at its wall-clock limit with status 1 and a
# RESULT line. That is a time-out, and no row may let it pass.
run_case top_wall_clock 1 "0 passed, 1 failed" -- \
  env LISTED_MISSES="$cases/tables/listed_time_out.tsv" tb/top/verdict.sh "$cases/top/wall_clock" tb_long_idle

# ----------------------------------------------------------------------------
# Host bench, engine and delta unit
# ----------------------------------------------------------------------------

run_case host_listed 3 "listed miss host_cdc_stop_write: a write that timed out" -- \
  "${host[@]}" "$cases/host/listed.log"
run_case host_first_round 1 \
  "failure outside its listed checks: no reset: timed-out write to 0x10 taken 0 times, register 0x00000000" -- \
  "${host[@]}" "$cases/host/first_round.log"
run_case host_time_out 1 "no final count, the bench did not finish" -- \
  "${host[@]}" "$cases/host/time_out.log"
run_case host_passes 1 "listed miss host_cdc_stop_write passes: remove its rows" -- \
  "${host[@]}" "$cases/host/passes.log"

run_case engine_listed 3 "listed miss engine_purge_last_occupancy at 22" "(band 22..22)" -- \
  "${engine[@]}" "$cases"/engine/listed/side{0,1}_seed1.log
run_case engine_over_band 1 "24 outside the listed band 22..22" -- \
  "${engine[@]}" "$cases"/engine/over_band/side{0,1}_seed1.log
run_case engine_passes 1 "listed miss engine_purge_last_occupancy passes: remove its rows" -- \
  "${engine[@]}" "$cases"/engine/passes/side{0,1}_seed1.log

run_case delta_listed 3 "listed miss delta_d4_hot at 2 (band 1..3)" -- \
  "${delta[@]}" "$cases/delta/listed.log"
run_case delta_extra_check 1 "failure outside its listed checks: order:1" -- \
  "${delta[@]}" "$cases/delta/extra_check.log"
run_case delta_no_result 1 "0 result lines, the run did not finish" -- \
  "${delta[@]}" "$cases/delta/no_result.log"

echo "test_listed_misses: $total cases, $failures failures"
[ "$failures" -eq 0 ]
