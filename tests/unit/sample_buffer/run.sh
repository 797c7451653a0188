#!/bin/sh
# Sample buffer unit testbench runs

set -u
root=$(cd "$(dirname "$0")/../../.." && pwd)

# take the output folder from the first argument
out=${1:-$root/build/ingest/unit}
mkdir -p "$out"
cd "$root"

passed=0
failed=0

check() {
  name=$1
  if tail -n 5 "$out/$name.log" | grep -q "^BENCH PASS"; then
    passed=$((passed + 1))
    grep "detected in\|checked\|grants [0-9]" "$out/$name.log"
  else
    failed=$((failed + 1))
    echo "$name failed, see $out/$name.log"
  fi
}

# build and run both testbenches at each engine count
for engines in 3 4 5; do
  echo "building sample_arbiter_tb for $engines engines"
  verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style --top-module sample_arbiter_tb -GNUM_ENGINES=$engines \
    -Mdir "$out/arbiter_$engines" rtl/sample_arbiter.sv tests/unit/sample_buffer/sample_arbiter_tb.sv \
    > "$out/arbiter_${engines}_build.log" 2>&1 || { echo "build failed, see $out/arbiter_${engines}_build.log"; exit 1; }
  echo "running sample_arbiter_tb"
  "$out/arbiter_$engines/Vsample_arbiter_tb" > "$out/arbiter_$engines.log" 2>&1
  check arbiter_$engines

  echo "building sample_buffer_tb for $engines engines"
  verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style --top-module sample_buffer_tb -GNUM_ENGINES=$engines \
    -Mdir "$out/sample_buffer_$engines" rtl/itd_pkg.sv tests/models/fakeram7_2048x39.v rtl/sample_word_residue.sv \
    rtl/sample_word_address.sv rtl/sample_arbiter.sv rtl/detect_release.sv rtl/detect_estimates.sv \
    rtl/detect_sequencer.sv rtl/sample_buffer.sv tests/unit/sample_buffer/sample_bench_pkg.sv \
    tests/unit/sample_buffer/engine_model.sv tests/unit/sample_buffer/smoother_model.sv \
    tests/unit/sample_buffer/sample_buffer_tb.sv > "$out/sample_buffer_${engines}_build.log" 2>&1 \
    || { echo "build failed, see $out/sample_buffer_${engines}_build.log"; exit 1; }
  echo "running sample_buffer_tb for $engines engines"
  "$out/sample_buffer_$engines/Vsample_buffer_tb" +verilator+seed+$engines > "$out/sample_buffer_$engines.log" 2>&1
  check sample_buffer_$engines
done

echo "sample_buffer: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
