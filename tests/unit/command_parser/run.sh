#!/usr/bin/env bash
# Command parser unit testbench

set -u

here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../../.." && pwd)
build=${BUILD_DIR:-$root/build/unit/command_parser}
mkdir -p "$build"

# build once
echo "building the testbench in $build"
if ! verilator --binary --timing --assert -j 2 -Wno-fatal -Wno-WIDTH -Wno-DECLFILENAME \
    --top-module command_parser_tb -F "$here/files.f" -Mdir "$build/obj" -o command_parser_tb > "$build/build.log" 2>&1; then
  echo "FAIL: build, see $build/build.log"
  exit 1
fi

failures=0

passed() {
  grep -q "^BENCH PASS" "$1" && ! grep -qE "BENCH FAIL|%Error|^ERROR" "$1"
}

# run the port, reset and det reset scenarios with three seeds
for seed in 1 2 3; do
  log="$build/main_seed$seed.log"
  echo "running the main scenarios, seed $seed"
  if "$build/obj/command_parser_tb" +scenario=main +seed=$seed > "$log" 2>&1 && passed "$log"; then
    grep -E "^commands:" "$log"
    echo "pass: main, seed $seed"
  else
    grep -m 5 -E "ERROR|%Error" "$log"
    tail -n 2 "$log"
    echo "FAIL: main, seed $seed"
    failures=$((failures + 1))
  fi
done

# run a det reset that det_rst_sync holds at one fab_clk edge only
# det_rst_n low for the minimum four det_clk cycles, with its fall resolved late, puts
# the release at the edge after the onset, where the resync taken at the onset edge
# must still be given.
log="$build/short_det_reset.log"
echo "running the short det reset"
if "$build/obj/command_parser_tb" +scenario=short_det_reset +seed=1 > "$log" 2>&1 && passed "$log"; then
  echo "pass: short_det_reset"
else
  grep -m 5 -E "ERROR|%Error" "$log"
  tail -n 2 "$log"
  echo "FAIL: short_det_reset"
  failures=$((failures + 1))
fi

if [ "$failures" -ne 0 ]; then
  echo "command_parser: $failures failed"
  exit 1
fi
echo "command_parser: all passed"
