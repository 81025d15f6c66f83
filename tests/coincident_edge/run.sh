#!/bin/bash
# testbench runs of the 1.3 GHz grade across common edges of clk_a and clk_b, with a probe bound into the bench
set -euo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
build=${BUILD_DIR:-$root/build/coincident_edge}
design=${DESIGN:-design_1300.json}
mkdir -p "$build"
cd "$root"

# files, runs and clk_a period from the design description
python3 - "$design" "$build" <<'PYTHON'
import json
import sys

design = json.load(open(sys.argv[1]))
build = sys.argv[2]
open(build + "/files.txt", "w").write("\n".join(design["files"] + design["bench"]["files"]) + "\n")
open(build + "/runs.txt", "w").write("\n".join(design["bench"]["plusargs"]) + "\n")
open(build + "/period.txt", "w").write("%s\n" % design["clocks"][0]["period_ns"])
PYTHON
period_ns=$(cat "$build/period.txt")

# edges in whole femtoseconds; the simulator rounds a half period of 384,615.5 fs up
half_a=$(awk -v p="$period_ns" 'BEGIN {printf "%d", (sprintf("%.0f", p * 1e6) + 1) / 2}')
half_b=625000
a=$half_a
b=$half_b
while [ "$b" -ne 0 ]; do
  t=$((a % b))
  a=$b
  b=$t
done
common=$((half_a / a * half_b))
echo "clk_a half period $half_a fs, clk_b half period $half_b fs, first common edge at $common fs"
if [ $((common / half_a % 2)) -ne 1 ] || [ $((common / half_b % 2)) -ne 1 ]; then
  echo "the first common edge is not a rising edge of both clocks, so nothing to check"
  echo "BENCH FAIL"
  exit 1
fi

verilator --binary --timing --timescale 1ns/1fs -Wno-fatal -Wno-lint -Wno-style \
  --x-initial unique --x-assign unique -j 4 --Mdir "$build/obj" \
  --top-module heliotrope_sce_tb -o bench models/*.v $(cat "$build/files.txt") \
  tests/coincident_edge/sce_coincident_edge_probe.sv > "$build/build.log" 2>&1 \
  || { tail -n 20 "$build/build.log"; echo "BENCH FAIL"; exit 1; }

# every run that reaches the edge must pass and count it once
status=0
reached=0
while read -r run; do
  name=$(echo "$run" | tr -d '+' | tr ' ' ',')
  log="$build/run.$name.log"
  "$build/obj/bench" +verilator+seed+1 $run +period_ns=$period_ns > "$log" 2>&1 || true
  verdict=$(grep -E '^BENCH (PASS|FAIL)' "$log" | tail -n 1 || true)
  end_fs=$(awk '$1 == "FIGURE" && $2 == "end_fs" {print $3}' "$log")
  seen=$(awk '$1 == "FIGURE" && $2 == "coincident_rise_fs" {print $3}' "$log")
  counted=$(awk '$1 == "FIGURE" && $2 == "coincident_rise_cycles" {print $3, $5, $7}' "$log")
  if [ -z "$end_fs" ] || [ -z "$seen" ]; then
    echo "$name: no figures from the probe, ${verdict:-no verdict}"
    grep -m 1 -E '%Error|^ERROR' "$log" || true
    status=1
  elif [ "$end_fs" -lt "$common" ]; then
    echo "$name: ends at $end_fs fs, before the common rising edge, ${verdict:-no verdict}"
    [ "$verdict" = "BENCH PASS" ] || status=1
    [ "$seen" = none ] || { echo "$name: a common rising edge at $seen fs"; status=1; }
  else
    echo "$name: ends at $end_fs fs, common rising edge at $seen fs, edges counted there ${counted:-none} (count, low, models on), ${verdict:-no verdict}"
    [ "$verdict" = "BENCH PASS" ] || status=1
    reached=$((reached + 1))
    if [ "$seen" != "$common" ]; then
      echo "$name: the first common rising edge is not at $common fs"
      status=1
    elif [ "${counted%% *}" != 1 ] || [ "${counted##* }" != 1 ]; then
      echo "$name: the bench did not count exactly one edge of its model clock there"
      status=1
    fi
  fi
done < "$build/runs.txt"

echo "FIGURE coincident_edge_runs $reached"
if [ $reached -eq 0 ]; then
  echo "no run reaches the common rising edge"
  status=1
fi
if [ $status -eq 0 ]; then
  echo "BENCH PASS"
else
  echo "BENCH FAIL"
fi
exit $status
