#!/usr/bin/env python3
# Runs of the extra benches of one testbench file

import argparse
import sys
import tomllib

parser = argparse.ArgumentParser(description="List the runs of the extra benches that use one testbench file.")
parser.add_argument("--bench", default="tests/tb/itd_tb.sv", help="the testbench file")
parser.add_argument("settings", nargs="+", help="sign-off settings files")
arguments = parser.parse_args()

runs = []
for path in arguments.settings:
    with open(path, "rb") as handle:
        settings = tomllib.load(handle)
    for bench in settings.get("extra_bench", []):
        if bench.get("files") != [arguments.bench]:
            continue
        for plusarg in bench.get("plusargs", []):
            if not plusarg.startswith("+test="):
                sys.exit(f"extra_runs: {path}: plusarg {plusarg} names no run")
            runs.append(plusarg[len("+test="):])
if not runs:
    sys.exit(f"extra_runs: no run of {arguments.bench} in " + " ".join(arguments.settings))
print(" ".join(runs))
