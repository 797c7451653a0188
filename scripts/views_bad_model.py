#!/usr/bin/env python3
"""Timing model with one late clock-to-output arc moved, for the model check to catch"""

import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("model")
    parser.add_argument("output")
    parser.add_argument("--pin", required=True)
    parser.add_argument("--add", type=float, required=True, help="ps added to every delay of the arc")
    options = parser.parse_args()

    lines = open(options.model).read().split("\n")

    # find the pin's first timing group without sdf_cond, which holds the late delays
    start = next((number for number, line in enumerate(lines)
                  if line.strip() == f'pin("{options.pin}") {{'), None)
    if start is None:
        sys.exit(f"views: no pin {options.pin} in {options.model}")
    group = None
    for number in range(start + 1, len(lines)):
        if lines[number].strip().startswith("pin("):
            break
        if lines[number].strip() == "timing() {":
            body = lines[number:number + 4]
            if any("rising_edge" in line for line in body) and not any("sdf_cond" in line for line in body):
                group = number
                break
    if group is None:
        sys.exit(f"views: pin {options.pin} has no late clock-to-output arc")

    # move every value of its cell_rise and cell_fall tables
    changed = 0
    inside = False
    for number in range(group, len(lines)):
        line = lines[number]
        if re.match(r"\s*cell_(rise|fall)\(", line):
            inside = True
        elif inside and "}" in line:
            inside = False
        elif inside and "values(" in line or (inside and line.startswith(' "')):
            numbers = re.sub(r"-?\d+(\.\d+)?", lambda m: f"{float(m.group()) + options.add:g}", line.split('"', 1)[1])
            lines[number] = line.split('"', 1)[0] + '"' + numbers
            changed += 1
        if number > group and line.strip() == "timing() {":
            break
    if changed == 0:
        sys.exit("views: no delay table changed")
    open(options.output, "w").write("\n".join(lines))
    print(f"views: wrote {options.output}, {changed} rows of {options.pin}'s late arc moved by {options.add:+g} ps")
    return 0


if __name__ == "__main__":
    sys.exit(main())
