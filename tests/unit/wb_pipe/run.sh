#!/usr/bin/env bash
# Write-back pipeline unit runs

set -euo pipefail
cd "$(dirname "$0")/../../.."
build=${1:-build/unit/wb_pipe}
mkdir -p "$build"

# build the bench
echo "wb_pipe: building"
verilator --binary --timing -j 2 --timescale 1ns/1ps -Wno-fatal \
  --top-module wb_pipe_tb --Mdir "$build/obj" -o sim \
  rtl/wb_stage.sv rtl/wb_pipe.sv tests/unit/wb_pipe/wb_pipe_tb.sv > "$build/build.log" 2>&1

# run two seeds
failed=0
for seed in 1 2; do
  log="$build/seed$seed.log"
  if "$build/obj/sim" +seed=$seed > "$log" 2>&1 && tail -n 5 "$log" | grep -q "BENCH PASS"; then
    echo "wb_pipe: seed $seed: pass"
  else
    echo "wb_pipe: seed $seed: FAIL (see $log)"
    failed=$((failed + 1))
  fi
done

echo "wb_pipe: $((2 - failed)) passed, $failed failed"
[ "$failed" -eq 0 ]
