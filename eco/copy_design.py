#!/usr/bin/env python3
# Design file of the patched copy

import argparse
import json
import os
import sys

MOVED = ("rtl/", "tests/", "model/")


def move(path, copy):
    # a path into the copied folders points into the copy, and the copy must hold it
    if not path.startswith(MOVED):
        return path
    moved = os.path.join(copy, path)
    if not os.path.exists(moved):
        raise SystemExit(f"FAIL: the copy has no {moved}")
    return moved


def main():
    parser = argparse.ArgumentParser(description="Write the patched copy's design file.")
    parser.add_argument("--design", default="design.json")
    parser.add_argument("--copy", required=True, help="the copy, as a path from the project's root")
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()
    with open(arguments.design) as handle:
        design = json.load(handle)

    # move the RTL, bench, data and model paths
    moved = 0
    for key in ("files", "inc"):
        design[key] = [move(path, arguments.copy) for path in design[key]]
        moved += len(design[key])
    for key in ("files", "inc", "data"):
        design["bench"][key] = [move(path, arguments.copy) for path in design["bench"][key]]
        moved += len(design["bench"][key])
    if design.get("model"):
        design["model"] = move(design["model"], arguments.copy)
        moved += 1

    # nothing of the copied folders may be left in the base
    left = [value for value in json.dumps(design).split('"') if value.startswith(MOVED)]
    if left:
        raise SystemExit(f"FAIL: paths left in the base: {', '.join(left)}")
    with open(arguments.out, "w") as handle:
        json.dump(design, handle, indent=2)
        handle.write("\n")
    print(f"design file {arguments.out}: {moved} paths moved into {arguments.copy}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
