#!/usr/bin/env bash
# Testbench run in Poppy

# called from the project root by tests/run_bench.sh -s poppy as
# FILE_LIST TOP BUILD LOG PLUSARGS...
file_list=$1
top=$2
build=$3
log=$4
shift 4

# compile and run at once, in four states, on pinned threads
mkdir -p "$build"
poppy sim -f "$file_list" --top "$top" --seed 1 --threads 3 --build-threads 3 "$@" > "$log" 2>&1
