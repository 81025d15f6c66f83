#!/bin/bash
# builds the clock root bench with Verilator and runs it from several seeds
set -euo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
build=${BUILD_DIR:-$root/build/clock_root}
seeds=${SEEDS:-"1 2 3 4 5 6 7 8"}
mkdir -p "$build"
cd "$root"

verilator --binary --timing --timescale 1ns/1fs -Wno-fatal -Wno-lint -Wno-style \
  --x-initial unique --x-assign unique -j 4 --Mdir "$build/obj" \
  --top-module sce_clock_root_tb -o bench -f tests/clock_root/files.f > "$build/build.log" 2>&1

status=0
for seed in $seeds; do
  log="$build/run.$seed.log"
  "$build/obj/bench" +verilator+rand+reset+2 +verilator+seed+$seed > "$log" 2>&1 || true
  grep -E '^(FIGURE|FAIL)' "$log" | sed "s/^/seed $seed: /"
  if [ "$(grep -E '^BENCH (PASS|FAIL)' "$log" | tail -n 1)" != "BENCH PASS" ]; then
    echo "seed $seed: BENCH FAIL"
    status=1
  fi
done

if [ $status -eq 0 ]; then
  echo "BENCH PASS"
else
  echo "BENCH FAIL"
fi
exit $status
