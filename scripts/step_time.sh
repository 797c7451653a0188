#!/usr/bin/env bash
# Step timer

set -uo pipefail

# print the table of a run's steps
if [ "${1:-}" = "--table" ]; then
  table=$2
  [ -s "$table" ] || { echo "time: no steps in $table"; exit 1; }
  echo "time: steps of this run"
  awk -F '\t' '{ printf "time: %-28s %6d s  %s\n", $1, $2, ($3 == 0 ? "" : "exit " $3) }' "$table"
  exit 0
fi

name=$1
shift
table=${STEP_TABLE:-build/step_times.tsv}

# run the step
start=$(date +%s)
echo "time: $name started at $(date -u +%T)"
"$@"
status=$?
elapsed=$(( $(date +%s) - start ))
echo "time: $name took $elapsed s"

# add its row
mkdir -p "$(dirname "$table")"
printf '%s\t%s\t%s\n' "$name" "$elapsed" "$status" >> "$table"
exit $status
