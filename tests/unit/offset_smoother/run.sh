#!/usr/bin/env bash
# Offset smoother unit runs

set -euo pipefail
cd "$(dirname "$0")/../../.."
build=${1:-build/unit/offset_smoother}
cases=${2:-tests/cases/smoother}
mkdir -p "$build"

sources=(
  rtl/clock_gate.sv
  tests/models/ICGx1_ASAP7_75t_R.v
  tests/models/fakeram7_256x256.v
  rtl/smoother_costs.sv
  rtl/smoother_step.sv
  rtl/smoother_estimate.sv
  rtl/offset_smoother.sv
  tests/unit/offset_smoother/offset_smoother_tb.sv
)
runs=("+seed=1" "+seed=2 +hold=1" "+seed=3 +reset=1" "+seed=4 +fast=1")
failed=0

# build and run at each engine count
for engines in 3 4 5; do
  echo "offset_smoother: building for $engines engines"
  verilator --binary --timing --assert -j 2 --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
    --top-module offset_smoother_tb -GNUM_ENGINES=$engines \
    --Mdir "$build/engines$engines" -o sim "${sources[@]}" > "$build/engines$engines.build.log" 2>&1
  for run in "${runs[@]}"; do
    log="$build/engines${engines}_${run//[ +=]/_}.log"
    # shellcheck disable=SC2086
    if "$build/engines$engines/sim" +cases="$cases" $run > "$log" 2>&1 && tail -n 5 "$log" | grep -q "BENCH PASS"; then
      echo "offset_smoother: $engines engines $run: pass"
    else
      echo "offset_smoother: $engines engines $run: FAIL (see $log)"
      failed=$((failed + 1))
    fi
  done
done

echo "offset_smoother: $((12 - failed)) passed, $failed failed"
[ "$failed" -eq 0 ]
