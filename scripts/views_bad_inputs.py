#!/usr/bin/env python3
"""Views with one fault each, for the checks of the views to catch"""

import argparse
import re
import sys


def drop_pin(options):
    text = open(options.abstract).read()
    changed, count = re.subn(rf"  PIN {re.escape(options.pin)}\n.*?  END {re.escape(options.pin)}\n", "", text,
                             flags=re.S)
    if count != 1:
        sys.exit(f"views: no pin {options.pin} in {options.abstract}")
    open(options.output, "w").write(changed)
    print(f"views: wrote {options.output} without pin {options.pin}")
    return 0


def move_arc(options):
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


def main():
    parser = argparse.ArgumentParser()
    kinds = parser.add_subparsers(dest="kind", required=True)
    model = kinds.add_parser("model", help="a timing model with one late clock-to-output arc moved")
    model.add_argument("model")
    model.add_argument("output")
    model.add_argument("--pin", required=True)
    model.add_argument("--add", type=float, required=True, help="ps added to every delay of the arc")
    abstract = kinds.add_parser("abstract", help="an abstract without one pin")
    abstract.add_argument("abstract")
    abstract.add_argument("output")
    abstract.add_argument("--pin", required=True)
    options = parser.parse_args()
    return move_arc(options) if options.kind == "model" else drop_pin(options)


if __name__ == "__main__":
    sys.exit(main())
