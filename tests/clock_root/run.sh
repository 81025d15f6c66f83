#!/bin/bash
# builds the clock root bench with Verilator and runs it at both clk_a periods from several seeds
set -euo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
build=${BUILD_DIR:-$root/build/clock_root}
seeds=${SEEDS:-$(seq -s " " 1 40)}
periods=${PERIODS:-"0.833334 0.769231"}
mkdir -p "$build"
cd "$root"

verilator --binary --timing --timescale 1ns/1fs -Wno-fatal -Wno-lint -Wno-style \
  --x-initial unique --x-assign unique -j 4 --Mdir "$build/obj" \
  --top-module sce_clock_root_tb -o bench -f tests/clock_root/files.f > "$build/build.log" 2>&1

status=0
for period in $periods; do
  worst_switch=""
  narrowest=""
  half=""
  for seed in $seeds; do
    log="$build/run.$period.$seed.log"
    "$build/obj/bench" +verilator+rand+reset+2 +verilator+seed+$seed +period_ns=$period > "$log" 2>&1 || true
    failures=$(grep -c -E '^FAIL' "$log" || true)
    grep -m 5 -E '^FAIL' "$log" | sed "s/^/period $period seed $seed: /" || true
    [ "$failures" -le 5 ] || echo "period $period seed $seed: $failures FAIL lines in all"
    if [ "$(grep -E '^BENCH (PASS|FAIL)' "$log" | tail -n 1)" != "BENCH PASS" ]; then
      echo "period $period seed $seed: BENCH FAIL"
      status=1
      continue
    fi
    if ! grep -q -x 'power-on reset acted on the selection flop' "$log"; then
      echo "period $period seed $seed: no record that the power-on reset acted on the selection flop"
      status=1
      continue
    fi
    switch=$(awk '$1 == "FIGURE" && $2 == "switch_clk_b_cycles" {print $3}' "$log")
    pulse=$(awk '$1 == "FIGURE" && $2 == "narrowest_pulse_ps" {print $3}' "$log")
    half=$(awk '$1 == "FIGURE" && $2 == "clk_a_half_period_ps" {print $3}' "$log")
    worst_switch=$(awk -v a="$switch" -v b="$worst_switch" 'BEGIN {print (b == "" || a > b) ? a : b}')
    narrowest=$(awk -v a="$pulse" -v b="$narrowest" 'BEGIN {print (b == "" || a < b) ? a : b}')
    echo "period $period seed $seed: switch $switch clk_b cycles, narrowest pulse $pulse ps"
  done

  # worst over the seeds, against the limits
  if [ -z "$worst_switch" ]; then
    echo "period $period: no seed passed, no figures"
    status=1
    continue
  fi
  echo "FIGURE period_ns $period switch_clk_b_cycles $worst_switch limit 10"
  echo "FIGURE period_ns $period narrowest_pulse_ps $narrowest limit $half"
  if ! awk -v s="$worst_switch" -v p="$narrowest" -v h="$half" 'BEGIN {exit !(s <= 10 && p >= h)}'; then
    echo "period $period: figures beyond the limits"
    status=1
  fi
done

if [ $status -eq 0 ]; then
  echo "BENCH PASS"
else
  echo "BENCH FAIL"
fi
exit $status
