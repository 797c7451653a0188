#!/usr/bin/env bash
# Output stage unit testbench

set -u

here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../../.." && pwd)
build=${BUILD_DIR:-$root/build/unit/output_stage}
mkdir -p "$build"

# build once
echo "building the testbench in $build"
if ! verilator --binary --timing --assert -j 2 -Wno-fatal -Wno-WIDTH -Wno-DECLFILENAME \
    --top-module output_stage_tb -F "$here/files.f" -Mdir "$build/obj" -o output_stage_tb > "$build/build.log" 2>&1; then
  echo "FAIL: build, see $build/build.log"
  exit 1
fi

failures=0

# run the stream, reset and command scenarios, with the token memory's ready
# falling only as the store's does, and with its read ready falling at random times too
for timing in store random; do
  log="$build/scenarios.log"
  if [ "$timing" != store ]; then
    log="$build/scenarios_$timing.log"
  fi
  echo "running the stream, reset and command scenarios, token memory timing $timing"
  if "$build/obj/output_stage_tb" +seed=1 +memory_timing=$timing > "$log" 2>&1 && grep -q "^BENCH PASS" "$log" && ! grep -qE "BENCH FAIL|%Error|^ERROR" "$log"; then
    grep -E "done at|rate:|commands:|reactions:|entries|merges|^token |spill again:" "$log"
    echo "pass: scenarios, $timing timing"
  else
    grep -m 3 -E "%Error|^ERROR" "$log"
    tail -n 5 "$log"
    echo "FAIL: scenarios, $timing timing"
    failures=$((failures + 1))
  fi
done

# each deliberate fault must trip its own assertion
while read -r fault assertion; do
  "$build/obj/output_stage_tb" +seed=1 +memory_timing=store +fault="$fault" > "$build/fault_$fault.log" 2>&1
  # a lost drop or marker is allowed, so its assertion warns
  if grep -qE "(Assertion failed|%Warning).*\.$assertion:" "$build/fault_$fault.log"; then
    echo "pass: fault $fault trips $assertion"
  else
    echo "FAIL: fault $fault did not trip $assertion"
    failures=$((failures + 1))
  fi
done <<'FAULTS'
token_overflow u_token_queue.a_write_taken
ring_overflow u_token_queue.a_no_overflow
sector_lost u_token_queue.a_sector_kept
read_unasked u_token_queue.a_read_expected
beat_withdrawn a_beat_held
abandon_idle a_abandon_in_sector
fifo_overflow u_beat_fifo.a_no_overflow
fifo_underflow a_no_underflow
consume_empty a_consume_head
react_pending a_react_clean
abandon_inactive a_abandon_active
FAULTS

if [ "$failures" -ne 0 ]; then
  echo "output_stage: $failures failed"
  exit 1
fi
echo "output_stage: all passed"
