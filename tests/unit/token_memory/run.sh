#!/usr/bin/env bash
# Token memory unit testbench

set -u

here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../../.." && pwd)
build=${BUILD_DIR:-$root/build/unit/token_memory}
mkdir -p "$build"

# build once
echo "building the testbench in $build"
if ! verilator --binary --timing --assert -j 2 -Wno-fatal -Wno-WIDTH -Wno-DECLFILENAME \
    --top-module token_memory_tb -F "$here/files.f" -Mdir "$build/obj" -o token_memory_tb > "$build/build.log" 2>&1; then
  echo "FAIL: build, see $build/build.log"
  exit 1
fi

failures=0

# run each mode with three seeds
for mode in burst boundary reset_spill reset_flight cap full_ring_idle full_ring kept_slot; do
  for seed in 1 2 3; do
    log="$build/${mode}_$seed.log"
    "$build/obj/token_memory_tb" +mode="$mode" +seed="$seed" > "$log" 2>&1
    status=$?
    if [ "$status" -eq 0 ] && grep -q "^BENCH PASS" "$log" && ! grep -qE "BENCH FAIL|%Error|^ERROR" "$log"; then
      grep -E "^$mode seed $seed:" "$log"
    else
      grep -m 3 -E "^ERROR|%Error" "$log"
      grep -E "^$mode seed $seed:|^BENCH" "$log"
      echo "FAIL: $mode seed $seed, see $log"
      failures=$((failures + 1))
    fi
  done
done

# each deliberate fault must trip its own check
while read -r fault mode check; do
  log="$build/fault_$fault.log"
  "$build/obj/token_memory_tb" +mode="$mode" +seed=1 +fault="$fault" > "$log" 2>&1
  if grep -qE "$check" "$log" && ! grep -q "^BENCH PASS" "$log"; then
    echo "pass: fault $fault trips $check"
  else
    echo "FAIL: fault $fault did not trip $check, see $log"
    failures=$((failures + 1))
  fi
done <<'FAULTS'
overflow full_ring %Warning.*\.u_queue\.a_no_overflow:
word_corrupt burst ^ERROR.word:
token_drop burst ^ERROR.item:
FAULTS

if [ "$failures" -ne 0 ]; then
  echo "token_memory: $failures failed"
  exit 1
fi
echo "token_memory: all passed"
