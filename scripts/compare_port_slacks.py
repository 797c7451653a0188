#!/usr/bin/env python3
"""Port slacks of two timing views compared path by path"""

import argparse
import sys


def read_slacks(path):
    slacks = {}
    with open(path) as table:
        for number, line in enumerate(table, 1):
            if line.startswith("#") or not line.strip():
                continue
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 4:
                sys.exit(f"views: {path}:{number}: cannot read '{line.strip()}'")
            port, direction, check, slack = fields
            slacks[(port, direction, check)] = None if slack == "none" else float(slack)
    if not slacks:
        sys.exit(f"views: {path} holds no port slacks")
    return slacks


def arc_type(direction, check):
    if direction == "input":
        return f"input {check}"
    return "clock to output, " + ("late" if check == "setup" else "early")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("reference")
    parser.add_argument("candidate")
    parser.add_argument("--limit", type=float, required=True, help="largest difference allowed, ps")
    parser.add_argument("--name", required=True)
    parser.add_argument("--report", help="file for the per-port differences")
    parser.add_argument("--lower-allowed", choices=["input", "output"],
                        help="ports of this direction may have any lower slack in the candidate")
    parser.add_argument("--unjudged", default="",
                        help="ports, apart by spaces, whose difference is reported but not judged")
    options = parser.parse_args()

    reference = read_slacks(options.reference)
    candidate = read_slacks(options.candidate)

    # compare every port check that either view times
    worst = {}
    faults = []
    rows = []
    for key in sorted(set(reference) | set(candidate)):
        port, direction, check = key
        kind = arc_type(direction, check)
        first, second = reference.get(key), candidate.get(key)
        if key not in reference or key not in candidate:
            faults.append(f"{port} {check}: missing from one table")
            continue
        if first is None and second is None:
            continue
        if first is None or second is None:
            faults.append(f"{port} {check}: timed in one view only ({first} against {second})")
            continue
        difference = second - first
        rows.append(f"{port}\t{kind}\t{first:.2f}\t{second:.2f}\t{difference:+.2f}")
        if port in options.unjudged.split():
            kind = f"{kind}, not judged"
        elif direction == options.lower_allowed and difference < 0:
            kind = f"{kind}, lower allowed"
        if kind not in worst or abs(difference) > abs(worst[kind][0]):
            worst[kind] = (difference, port, first, second)

    if options.report:
        with open(options.report, "w") as out:
            out.write("# port\tarc\treference_ps\tcandidate_ps\tdifference_ps\n")
            out.write("\n".join(rows) + "\n")

    # report the largest difference of each arc type
    largest = 0.0
    for kind in sorted(worst):
        difference, port, first, second = worst[kind]
        if not kind.endswith(("not judged", "lower allowed")):
            largest = max(largest, abs(difference))
        print(f"views: {options.name}, {kind}: largest difference {difference:+.2f} ps at {port} "
              f"({first:.2f} against {second:.2f})")
    for fault in faults[:20]:
        print(f"views: {options.name}: {fault}")
    compared = len(rows)
    if faults or largest > options.limit or compared == 0:
        print(f"views: FAIL {options.name}, {compared} port checks, largest difference {largest:.2f} ps "
              f"against {options.limit:.1f} ps, {len(faults)} checks in one view only")
        return 1
    print(f"views: PASS {options.name}, {compared} port checks, largest difference {largest:.2f} ps "
          f"within {options.limit:.1f} ps")
    return 0


if __name__ == "__main__":
    sys.exit(main())
