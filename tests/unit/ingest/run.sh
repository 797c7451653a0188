#!/bin/sh
# Ingest unit testbench runs

set -u
root=$(cd "$(dirname "$0")/../../.." && pwd)

# take the output folder from the first argument
out=${1:-$root/build/ingest/unit}
mkdir -p "$out"
cd "$root"

rtl="rtl/itd_pkg.sv rtl/reset_sync.sv rtl/adc_fifo.sv rtl/ingest_framer.sv rtl/ingest.sv"
bench="tests/unit/ingest/ingest_tb.sv"
passed=0
failed=0

build() {
  echo "building $1"
  verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style --top-module ingest_tb \
    -Mdir "$out/$1" $2 $rtl $bench > "$out/$1.log" 2>&1 || { echo "build of $1 failed, see $out/$1.log"; exit 1; }
}

run() {
  name=$1
  shift
  echo "running $name"
  if "$out/$binary/Vingest_tb" "$@" > "$out/$name.log" 2>&1 && tail -n 5 "$out/$name.log" | grep -q "^BENCH PASS"; then
    passed=$((passed + 1))
    grep "checked\|closest" "$out/$name.log"
  else
    failed=$((failed + 1))
    echo "$name failed, see $out/$name.log"
  fi
}

# plain synchronizers
build plain rtl/sync_cell.sv
binary=plain
run limits_fast_port
run limits_slow_port +input_delay=1.03 +parser_delay=1
run limits_other_phase +parser_delay=1 +adc_phase=1.7

# synchronizers that resolve a change one cycle late at random
build random tests/unit/ingest/models/sync_cell.sv
binary=random
for seed in 1 2 3; do
  run random_sync_$seed +verilator+seed+$seed +parser_delay=$((seed % 2))
done

echo "ingest: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
