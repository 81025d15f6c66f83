#!/bin/bash
# runs the simulator command given after the log path and passes only on a last line of BENCH PASS
set -uo pipefail

log=$1
shift
mkdir -p "$(dirname "$log")"

"$@" > "$log" 2>&1
status=$?

grep -E '^(FAIL|note:|FIGURE)' "$log"
last=$(tail -n 1 "$log")
if [ "$last" != "BENCH PASS" ]; then
  [ -s "$log" ] || echo "the simulator printed nothing"
  [ "$last" = "BENCH FAIL" ] || { echo "last lines of $log:"; tail -n 5 "$log"; }
  echo "scan shift: BENCH FAIL (simulator exit $status)"
  exit 1
fi
if [ $status -ne 0 ] || grep -q '^BENCH FAIL' "$log"; then
  echo "scan shift: BENCH FAIL (simulator exit $status)"
  exit 1
fi
echo "BENCH PASS"
