#!/usr/bin/env python3
# Runs of the extra benches

import sys
import tomllib

runs = []
for path in sys.argv[1:]:
    with open(path, "rb") as handle:
        settings = tomllib.load(handle)
    for bench in settings.get("extra_bench", []):
        if bench.get("files") != ["tests/tb/itd_tb.sv"]:
            continue
        for plusarg in bench.get("plusargs", []):
            if not plusarg.startswith("+test="):
                sys.exit(f"extra_runs: {path}: plusarg {plusarg} names no run")
            runs.append(plusarg[len("+test="):])
if not runs:
    sys.exit("extra_runs: no run in " + " ".join(sys.argv[1:]))
print(" ".join(runs))
