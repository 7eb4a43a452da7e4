#!/usr/bin/env bash
# ============================================================================
# verdict.sh
# Verdict of top-level scenario runs and their listed misses
# ============================================================================
#
# usage: verdict.sh RUNS_FOLDER SCENARIO...
set -uo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
runs=$1
shift
judge=(python3 "$root/scripts/listed_misses.py" --table "${LISTED_MISSES:-$root/tests/known_misses.tsv}")
"${judge[@]}" check > /dev/null || { "${judge[@]}" check; exit 1; }

# A run that crashed or was stopped is a failure whatever its rows say. A
# listed run passes only when it fails on exactly the checks of its rows,
# each at a figure within its band.
passed=0
failed=0
listed_names=()
for scenario in "$@"; do
  name=$(basename "$scenario" .txt)
  log=$runs/$name.log
  exit_status=$(cat "$runs/$name.exit" 2> /dev/null || echo none)
  if [ "$exit_status" != 0 ] && [ "$exit_status" != 1 ]; then
    echo "$name: exit status $exit_status, the run did not finish"
    failed=$((failed + 1))
    continue
  fi
  result=PASS
  grep -q '^RESULT .* PASS' "$log" 2> /dev/null || result=FAIL
  if { [ "$exit_status" = 0 ] && [ $result = FAIL ]; } || { [ "$exit_status" = 1 ] && [ $result = PASS ]; }; then
    echo "$name: exit status $exit_status with a result of $result"
    failed=$((failed + 1))
    continue
  fi
  verdict=0
  "${judge[@]}" judge --format top "$name" "$log" || verdict=$?
  case $verdict in
    0) passed=$((passed + 1)) ;;
    3) listed_names+=("$name") ;;
    *) failed=$((failed + 1)) ;;
  esac
done

if [ ${#listed_names[@]} -gt 0 ]; then
  echo "$passed passed, $failed failed, ${#listed_names[@]} listed misses: ${listed_names[*]}"
else
  echo "$passed passed, $failed failed, no listed miss"
fi
[ "$failed" -eq 0 ] && [ $((passed + ${#listed_names[@]})) -gt 0 ]
