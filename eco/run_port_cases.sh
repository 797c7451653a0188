#!/usr/bin/env bash
# Command port runs of release 2.1

set -u

usage() {
  cat >&2 <<EOF
usage: $0 [-x] FOLDER [RUN...]
Copies the sources into FOLDER/copy, applies eco/command_port.patch and
eco/testbench.patch, and runs the command port runs and the twelve runs of
design.json there, or only the runs named. -x also runs the bad inputs, each of
which must fail.
EOF
  exit 2
}

bad_inputs=0
while getopts "x" option; do
  case $option in
    x) bad_inputs=1 ;;
    *) usage ;;
  esac
done
shift $((OPTIND - 1))
[ $# -ge 1 ] || usage
root=$(cd "$(dirname "$0")/.." && pwd)
mkdir -p "$1"
folder=$(cd "$1" && pwd)
shift

port_runs=(command_det_reset command_reset_edges command_window)

# copy the sources and apply the given RTL patch and the testbench patch
make_copy() {
  local copy=$1
  local rtl_patch=$2
  rm -rf "$copy"
  mkdir -p "$copy"
  cp -r "$root/rtl" "$root/tests" "$root/model" "$root/design.json" "$copy/"
  for patch_file in "$rtl_patch" "$root/eco/testbench.patch"; do
    if ! patch -s -p1 -d "$copy" < "$patch_file"; then
      echo "FAIL: $patch_file does not apply"
      exit 1
    fi
  done
  echo "patched copy in $copy with $(basename "$rtl_patch") and testbench.patch"
}

# list the runs: the port runs, then the locked ones
if [ $# -gt 0 ]; then
  runs=("$@")
else
  mapfile -t locked < <(python3 -c '
import json, sys
for value in json.load(open(sys.argv[1]))["bench"]["plusargs"]:
    print(value.split("=", 1)[1])' "$root/design.json")
  if [ ${#locked[@]} -ne 12 ]; then
    echo "FAIL: design.json lists ${#locked[@]} runs, 12 expected"
    exit 1
  fi
  runs=("${port_runs[@]}" "${locked[@]}")
fi

# run on the patched copy
make_copy "$folder/copy" "$root/eco/command_port.patch"
echo "running ${#runs[@]} runs"
(cd "$folder/copy" && bash tests/run_bench.sh -b "$folder/bench" "${runs[@]}")
status=$?
for run in "${runs[@]}"; do
  if [ "$run" = command_window ]; then
    grep -h '^configuration window' "$folder/bench/logs/command_window.verilator.log"
  fi
done
[ $bad_inputs -eq 1 ] || exit $status

# each bad input must fail its run
missed=0
judge() {
  local name=$1
  local run_status=$2
  if [ "$run_status" -eq 0 ]; then
    echo "bad input $name: MISSED, the run passed"
    missed=$((missed + 1))
  else
    echo "bad input $name: caught, the run failed"
  fi
}

# the port register without the keep logic of release 2.1
echo "bad input: tests/cases/command_det_reset/naive_port.patch"
make_copy "$folder/naive" "$root/tests/cases/command_det_reset/naive_port.patch"
(cd "$folder/naive" && bash tests/run_bench.sh -b "$folder/bench_naive" command_det_reset)
judge naive_port $?

# The window limits of release 2.0 (4 and 7 ns) on the patched RTL, which
# applies a command later than that statement allows.
echo "bad input: command_window with the window limits of release 2.0"
bad_case="$folder/copy/tests/cases/command_window_release_2_0"
rm -rf "$bad_case"
cp -r "$folder/copy/tests/cases/command_window" "$bad_case"
sed -i 's/^0c0007d000001388$/0c000fa000001b58/' "$bad_case/expect.hex"
if ! grep -q '^0c000fa000001b58$' "$bad_case/expect.hex"; then
  echo "FAIL: no window limits found in $bad_case/expect.hex"
  exit 1
fi
(cd "$folder/copy" && bash tests/run_bench.sh -b "$folder/bench" command_window_release_2_0)
judge window_release_2_0 $?

echo "$missed bad inputs missed"
[ $status -eq 0 ] && [ $missed -eq 0 ]
