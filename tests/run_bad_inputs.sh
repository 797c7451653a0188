#!/usr/bin/env bash
# Bad inputs of the command port runs

set -u

usage() {
  cat >&2 <<EOF
usage: $0 [FOLDER]
Builds a copy of the sources in FOLDER (default build/bad_inputs) for each bad
input and runs the testbench run that must fail on it.
EOF
  exit 2
}

[ $# -le 1 ] || usage
root=$(cd "$(dirname "$0")/.." && pwd)
mkdir -p "${1:-$root/build/bad_inputs}"
folder=$(cd "${1:-$root/build/bad_inputs}" && pwd)

# copy the sources that the testbench reads
# The bench folder goes too, so that no earlier build of another parser is reused.
make_copy() {
  local copy=$1
  local bench=$2
  rm -rf "$copy" "$bench"
  mkdir -p "$copy"
  cp -r "$root/rtl" "$root/tests" "$root/model" "$copy/"
  echo "copy of the sources in $copy"
}

missed=0
broken=0

judge() {
  local name=$1
  local status=$2
  if [ "$status" -eq 0 ]; then
    echo "bad input $name: MISSED, the run passed"
    missed=$((missed + 1))
  else
    echo "bad input $name: caught, the run failed"
  fi
}

# A run that failed only because its bench did not build proves nothing.
built() {
  if grep -q '^build failed' "$1"; then
    echo "bad input $2: FAIL, the testbench did not build (see $3)"
    broken=$((broken + 1))
    return 1
  fi
}

# naive keep logic behind the registered port
echo "bad input: tests/cases/command_det_reset/naive_port_merged.patch"
copy="$folder/naive_port"
make_copy "$copy" "$folder/bench_naive_port"
if patch -s -p1 -d "$copy" < "$root/tests/cases/command_det_reset/naive_port_merged.patch"; then
  (cd "$copy" && bash tests/run_bench.sh -b "$folder/bench_naive_port" command_det_reset) \
    | tee "$folder/naive_port.out"
  status=${PIPESTATUS[0]}
  built "$folder/naive_port.out" naive_port "$folder/bench_naive_port/logs/build.log" && judge naive_port "$status"
else
  echo "bad input naive_port: FAIL, the patch does not apply to rtl/command_parser.sv"
  broken=$((broken + 1))
fi

# Judge command_window by release 2.0's limits (4 and 7 ns), which give a sector the
# new configuration for a command up to 4 ns after its first word. The registered
# port takes 2 ns longer, so the run must fail.
echo "bad input: command_window with the window limits of release 2.0"
copy="$folder/window_release_2_0"
make_copy "$copy" "$folder/bench_window"
case_folder="$copy/tests/cases/command_window"
sed -i 's/^0c0007d000001388$/0c000fa000001b58/' "$case_folder/expect.hex"
if grep -q '^0c000fa000001b58$' "$case_folder/expect.hex"; then
  (cd "$copy" && bash tests/run_bench.sh -b "$folder/bench_window" command_window) \
    | tee "$folder/window_release_2_0.out"
  status=${PIPESTATUS[0]}
  grep -h '^configuration window' "$folder/bench_window/logs/command_window.verilator.log"
  built "$folder/window_release_2_0.out" window_release_2_0 "$folder/bench_window/logs/build.log" \
    && judge window_release_2_0 "$status"
else
  echo "bad input window_release_2_0: FAIL, no window limits found in $case_folder/expect.hex"
  broken=$((broken + 1))
fi

# Expect the second C of command_reset_edges_e3's mid-traffic run whole, as four engines
# detect it. Three engines drop it, so the run must fail at three engines without MAY_DROP.
echo "bad input: command_reset_edges_e3 without MAY_DROP, at three engines"
copy="$folder/reset_edges_e3_whole"
make_copy "$copy" "$folder/bench_e3"
case_folder="$copy/tests/cases/command_reset_edges_e3"
sed -i 's/^0100001000000001$/0100001000000000/' "$case_folder/expect.hex"
if grep -q '^0100001000000000$' "$case_folder/expect.hex" && ! grep -q '^01.*[13579bdf]$' "$case_folder/expect.hex"; then
  (cd "$copy" && bash tests/run_bench.sh -n 3 -b "$folder/bench_e3" command_reset_edges_e3) \
    | tee "$folder/reset_edges_e3_whole.out"
  status=${PIPESTATUS[0]}
  built "$folder/reset_edges_e3_whole.out" reset_edges_e3_whole "$folder/bench_e3/logs/build.log" \
    && judge reset_edges_e3_whole "$status"
else
  echo "bad input reset_edges_e3_whole: FAIL, the sector step with MAY_DROP was not found in $case_folder/expect.hex"
  broken=$((broken + 1))
fi

echo "$missed bad inputs missed, $broken could not be judged"
[ $missed -eq 0 ] && [ $broken -eq 0 ]
