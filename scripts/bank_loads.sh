#!/usr/bin/env bash
# Register enable loads on the workload run

set -u

usage() {
  cat >&2 <<EOF
usage: $0 [-b BUILD] [-j THREADS] [-s SLACK_TABLE]
Writes BUILD/workload.log. With SLACK_TABLE (the output of enable_slack.tcl)
the bank table and BUILD/banks_gated.json follow from it.
EOF
  exit 2
}

root=$(cd "$(dirname "$0")/.." && pwd)
build="$root/build/bank_loads"
threads=4
slack_table=
while getopts "b:j:s:" option; do
  case $option in
    b) build=$OPTARG ;;
    j) threads=$OPTARG ;;
    s) slack_table=$OPTARG ;;
    *) usage ;;
  esac
done
shift $((OPTIND - 1))
[ $# -eq 0 ] || usage
cd "$root"

# list the sources as tests/run_bench.sh does, with the probe last
mkdir -p "$build"
file_list="$build/files.f"
{
  echo rtl/itd_pkg.sv
  for file in rtl/*.sv; do
    [ "$file" = rtl/itd_pkg.sv ] || echo "$file"
  done
  echo tests/models/fakeram7_2048x39.v
  echo tests/models/fakeram7_256x256.v
  echo tests/models/ICGx1_ASAP7_75t_R.v
  echo tests/tb/itd_tb.sv
  echo scripts/enable_probe.sv
} > "$file_list"

# build the testbench with the counters bound in
echo "building the testbench with scripts/enable_probe.sv in $build/verilator"
start=$(date +%s)
if ! verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -Wno-TIMESCALEMOD \
    --top-module itd_tb --Mdir "$build/verilator" -j "$threads" \
    -f "$file_list" > "$build/build.log" 2>&1; then
  tail -n 30 "$build/build.log"
  echo "build failed"
  exit 1
fi
echo "built in $(( $(date +%s) - start )) s"

# run the workload
log="$build/workload.log"
echo "running workload"
"$build/verilator/Vitd_tb" +test=workload +period_ns=1 > "$log" 2>&1
status=$?

# The counters print from final blocks, after the bench's verdict, so the
# verdict is the last line before the probe's and Verilator's own lines.
last=$(grep -v -e '^\s*$' -e '^- ' -e '^PROBE ' "$log" | tail -n 1)
counters=$(grep -c '^PROBE ' "$log")
if [ $status -ne 0 ] || [ "$last" != "BENCH PASS" ] ||
    grep -qE 'BENCH FAIL|%Error|Assertion failed' "$log"; then
  echo "workload failed ($log)"
  exit 1
fi
if [ "$counters" -eq 0 ]; then
  echo "workload passed but printed no counters ($log)"
  exit 1
fi
echo "workload passed, $counters counters in $log"
grep -h '^FIGURE' "$log" | sed 's/^/    /'

# tabulate the banks
if [ -n "$slack_table" ]; then
  python3 scripts/bank_table.py "$log" "$slack_table" \
    --saving-file "$build/banks_gated.json" | tee "$build/bank_table.txt"
  [ "${PIPESTATUS[0]}" -eq 0 ] || exit 1
fi
