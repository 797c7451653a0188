#!/usr/bin/env bash
# Detector testbench runs

set -u

usage() {
  cat >&2 <<EOF
usage: $0 [-s SIMULATOR] [-b BUILD] [-n ENGINES] [-t BENCH] [RUN...]
BENCH is the testbench file, tests/tb/itd_tb.sv by default; its module has
the file's base name. ENGINES builds the design with that many trellis engines, by the define
ITD_ENGINES, in place of its default of four. SIMULATOR is verilator (the
default) or NAME for a hook script \${BENCH_HOOKS:-tools}/bench_NAME.sh, called
once per run as
  bench_NAME.sh FILE_LIST TOP BUILD LOG PLUSARGS...
EOF
  exit 2
}

root=$(cd "$(dirname "$0")/.." && pwd)
simulator=verilator
build="$root/build/bench"
engines=
bench=tests/tb/itd_tb.sv
while getopts "s:b:n:t:" option; do
  case $option in
    s) simulator=$OPTARG ;;
    b) build=$OPTARG ;;
    n) engines=$OPTARG ;;
    t) bench=$OPTARG ;;
    *) usage ;;
  esac
done
shift $((OPTIND - 1))
cd "$root"
top=$(basename "$bench" .sv)
if [ ! -f "$bench" ]; then
  echo "no testbench $bench" >&2
  exit 1
fi

# the testbench of a run: the last line of its bench.txt, else the top-level one
run_bench() {
  if [ -f "tests/cases/$1/bench.txt" ]; then
    tail -n 1 "tests/cases/$1/bench.txt"
  else
    echo itd_tb
  fi
}

# list the runs; with no names, every run of this testbench
if [ $# -gt 0 ]; then
  runs=("$@")
else
  runs=()
  for folder in tests/cases/*/; do
    name=$(basename "$folder")
    [ -f "$folder/control.hex" ] && [ "$(run_bench "$name")" = "$top" ] && runs+=("$name")
  done
fi
if [ ${#runs[@]} -eq 0 ]; then
  echo "no runs found under tests/cases" >&2
  exit 1
fi

# list the engine count's define and the sources, package first
mkdir -p "$build/logs"
file_list="$build/files.f"
{
  if [ -n "$engines" ]; then
    echo "+define+ITD_ENGINES=$engines"
  fi
  echo rtl/itd_pkg.sv
  for file in rtl/*.sv; do
    [ "$file" = rtl/itd_pkg.sv ] || echo "$file"
  done
  echo tests/models/fakeram7_2048x39.v
  echo tests/models/fakeram7_256x256.v
  echo tests/models/ICGx1_ASAP7_75t_R.v
  echo "$bench"
} > "$file_list"
if [ -n "$engines" ]; then
  echo "building with ITD_ENGINES = $engines"
fi

# build once with Verilator
if [ "$simulator" = verilator ]; then
  echo "building the testbench in $build/verilator"
  start=$(date +%s)
  if ! verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -Wno-TIMESCALEMOD \
      --top-module "$top" --Mdir "$build/verilator" -j 2 \
      -f "$file_list" > "$build/logs/build.log" 2>&1; then
    tail -n 30 "$build/logs/build.log"
    echo "build failed"
    echo "0 passed, ${#runs[@]} failed"
    exit 1
  fi
  echo "built in $(( $(date +%s) - start )) s"
else
  hook="${BENCH_HOOKS:-$root/tools}/bench_$simulator.sh"
  if [ ! -x "$hook" ]; then
    echo "no hook $hook for simulator $simulator" >&2
    echo "0 passed, ${#runs[@]} failed"
    exit 1
  fi
fi

# run each case
passed=0
failed=0
total_start=$(date +%s.%N)
for run in "${runs[@]}"; do
  log="$build/logs/$run.$simulator.log"
  if [ "$(run_bench "$run")" != "$top" ]; then
    failed=$((failed + 1))
    printf "%-20s FAIL  (its testbench is %s, not %s)\n" "$run" "$(run_bench "$run")" "$top"
    continue
  fi
  plusargs=("+test=$run" "+period_ns=1")
  start=$(date +%s.%N)
  if [ "$simulator" = verilator ]; then
    "$build/verilator/V$top" "${plusargs[@]}" > "$log" 2>&1
  else
    "$hook" "$file_list" "$top" "$build/$simulator" "$log" "${plusargs[@]}"
  fi
  status=$?
  seconds=$(echo "$(date +%s.%N) - $start" | bc)

  # a run passes on a last line of BENCH PASS and nothing failing before it;
  # the lines that Verilator adds after \$finish start with a dash
  last=$(grep -v -e '^\s*$' -e '^- ' "$log" | tail -n 1)
  if [ $status -eq 0 ] && [ "$last" = "BENCH PASS" ] &&
      ! grep -qE 'BENCH FAIL|%Error|Assertion failed' "$log"; then
    passed=$((passed + 1))
    printf "%-20s pass  %6.1f s\n" "$run" "$seconds"
  else
    failed=$((failed + 1))
    printf "%-20s FAIL  %6.1f s  (%s)\n" "$run" "$seconds" "$log"
    grep -m 3 -E 'ERROR|BENCH FAIL|%Error' "$log" | sed 's/^/    /'
  fi
  grep -h '^FIGURE' "$log" | sed 's/^/    /'
done
printf "all runs took %.1f s\n" "$(echo "$(date +%s.%N) - $total_start" | bc)"
echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
