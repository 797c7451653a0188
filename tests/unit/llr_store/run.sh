#!/usr/bin/env bash
# LLR store unit testbench

set -u

here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../../.." && pwd)
build=${BUILD_DIR:-$root/build/unit/llr_store}
mkdir -p "$build"

# build once
echo "building the testbench in $build"
if ! verilator --binary --timing --assert -j 2 -Wno-fatal -Wno-WIDTH -Wno-DECLFILENAME \
    --top-module llr_store_tb -F "$here/files.f" -Mdir "$build/obj" -o llr_store_tb > "$build/build.log" 2>&1; then
  echo "FAIL: build, see $build/build.log"
  exit 1
fi

failures=0

# run the clean traffic at three, four and five engines
echo "running traffic at N = 3, 4, 5"
if "$build/obj/llr_store_tb" +seed=1 > "$build/traffic.log" 2>&1 && grep -q "^BENCH PASS" "$build/traffic.log" && ! grep -qE "BENCH FAIL|%Error|^ERROR" "$build/traffic.log"; then
  grep -E "^N=" "$build/traffic.log"
  echo "pass: traffic"
else
  tail -n 5 "$build/traffic.log"
  echo "FAIL: traffic"
  failures=$((failures + 1))
fi

# each deliberate fault must trip its own assertion
while read -r fault assertion; do
  "$build/obj/llr_store_tb" +seed=1 +fault="$fault" > "$build/fault_$fault.log" 2>&1
  if grep -q "Assertion failed.*\.$assertion:" "$build/fault_$fault.log"; then
    echo "pass: fault $fault trips $assertion"
  else
    echo "FAIL: fault $fault did not trip $assertion"
    failures=$((failures + 1))
  fi
done <<'FAULTS'
reader_skip a_reader_order
read_early a_read_after_write
write_early a_write_after_read
writer_order a_writer_order
abandon_with_read a_abandon_alone
tag_jump a_sector_step
queue_overrun a_accept_free
token_withheld a_token_held
token_corrupt a_token_data
FAULTS

if [ "$failures" -ne 0 ]; then
  echo "llr_store: $failures failed"
  exit 1
fi
echo "llr_store: all passed"
