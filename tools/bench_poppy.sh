#!/usr/bin/env bash
# Testbench run in Poppy

# take the arguments FILE_LIST TOP BUILD LOG PLUSARGS...
# tests/run_bench.sh -s poppy calls this hook from the project root.
file_list=$1
top=$2
build=$3
log=$4
shift 4

# compile and run at once, in four states, on pinned threads
mkdir -p "$build"
poppy sim -f "$file_list" --top "$top" --seed 1 --threads 3 --build-threads 3 "$@" > "$log" 2>&1
