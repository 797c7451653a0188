#!/usr/bin/env bash
# Trellis engine unit testbench runs

set -euo pipefail
cd "$(dirname "$0")/../../.."

# take the build folder from the first argument
build_dir=${1:-build/engine/unit}
bench_dir=tests/unit/trellis_engine
sources=(
  rtl/itd_pkg.sv
  rtl/target_levels.sv
  rtl/branch_metrics.sv
  rtl/acs_array.sv
  rtl/window_store.sv
  rtl/llr_unit.sv
  rtl/segment_statistic.sv
  rtl/word_stream.sv
  rtl/window_fetch.sv
  rtl/trellis_engine.sv
  $bench_dir/read_port_model.sv
  $bench_dir/trellis_engine_tb.sv
)

# build
echo "run: building in $build_dir"
mkdir -p "$build_dir"
verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style \
  --top-module trellis_engine_tb --Mdir "$build_dir" -o trellis_engine_tb \
  "${sources[@]}" > "$build_dir/build.log" 2>&1 \
  || { tail -20 "$build_dir/build.log"; exit 1; }

# run each case: prompt, then random grants, back-pressure, command gaps and
# a reset in mid-traffic
cases=(
  "+seed=1"
  "+seed=2 +grant=60 +ready=70"
  "+seed=3 +grant=30 +ready=40 +gap=30"
  "+seed=4 +grant=90 +ready=20 +gap=5"
  "+seed=5 +grant=70 +ready=80 +reset_at=3001"
)
failed=0
for plusargs in "${cases[@]}"; do
  echo "run: $plusargs"
  log="$build_dir/run_${plusargs//[^a-z0-9=]/_}.log"
  "$build_dir/trellis_engine_tb" $plusargs > "$log" 2>&1 || true
  grep -E "FIGURE|trellis_engine_tb:|reset with|BENCH" "$log" | sed 's/^/  /'
  if grep -q "BENCH FAIL" "$log" || ! grep -qx "BENCH PASS" "$log"; then
    failed=$((failed + 1))
  fi
done

if [ "$failed" -ne 0 ]; then
  echo "run: $failed of ${#cases[@]} cases failed"
  exit 1
fi
echo "run: all ${#cases[@]} cases passed"
