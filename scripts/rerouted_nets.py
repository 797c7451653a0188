#!/usr/bin/env python3
"""Nets rerouted by a fix"""

import argparse
import sys


def read_nets(path, section):
    """Return each net of a DEF section as its name and its whitespace-normalised text."""
    nets = {}
    inside = False
    name = None
    words = []
    with open(path) as handle:
        for line in handle:
            fields = line.split()
            if not fields:
                continue
            if not inside:
                if fields[0] == section:
                    inside = True
                continue
            if fields[0] == "END" and len(fields) > 1 and fields[1] == section:
                break
            if name is None:
                if fields[0] != "-":
                    raise SystemExit("rerouted: unexpected line in %s of %s: %s" % (section, path, line.strip()))
                name = fields[1]
                words = fields[2:]
            else:
                words.extend(fields)
            if words and words[-1] == ";":
                nets[name] = " ".join(words)
                name = None
    if not inside:
        raise SystemExit("rerouted: %s has no %s section" % (path, section))
    if name is not None:
        raise SystemExit("rerouted: %s ends inside net %s" % (path, name))
    return nets


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--start", required=True, help="DEF before the fix")
    parser.add_argument("--fixed", required=True, help="DEF after the fix")
    parser.add_argument("--changed", required=True, help="nets whose pins the fix changed, one a line")
    parser.add_argument("--out", required=True, help="list of the rerouted nets, written")
    arguments = parser.parse_args()

    changed = {line.strip() for line in open(arguments.changed) if line.strip()}
    start = read_nets(arguments.start, "NETS")
    fixed = read_nets(arguments.fixed, "NETS")
    print("rerouted: %d nets in %s, %d in %s" % (len(start), arguments.start, len(fixed), arguments.fixed))

    # compare net by net
    removed = sorted(set(start) - set(fixed))
    added = sorted(set(fixed) - set(start))
    differ = sorted(name for name in set(start) & set(fixed) if start[name] != fixed[name])
    neighbours = [name for name in differ if name not in changed]
    unknown = sorted(name for name in changed if name not in fixed)
    with open(arguments.out, "w") as handle:
        for name in added:
            handle.write("%s\tnew\n" % name)
        for name in differ:
            handle.write("%s\t%s\n" % (name, "changed pins" if name in changed else "neighbour"))
    print("rerouted: %d new nets, %d nets with other wires or pins (%d with changed pins, %d neighbours)"
          % (len(added), len(differ), len(differ) - len(neighbours), len(neighbours)))
    for name in neighbours[:20]:
        print("rerouted: neighbour %s" % name)

    # the supplies must keep their wires
    special_start = read_nets(arguments.start, "SPECIALNETS")
    special_fixed = read_nets(arguments.fixed, "SPECIALNETS")
    special = sorted(name for name in set(special_start) | set(special_fixed)
                     if special_start.get(name) != special_fixed.get(name))
    print("rerouted: %d special nets differ" % len(special))
    faults = []
    if removed:
        faults.append("%d nets of the start are gone: %s" % (len(removed), " ".join(removed[:5])))
    if unknown:
        faults.append("%d changed nets are not in the fixed DEF: %s" % (len(unknown), " ".join(unknown[:5])))
    if special:
        faults.append("special nets differ: %s" % " ".join(special[:5]))
    for fault in faults:
        print("rerouted: FAIL %s" % fault)
    print("rerouted: %d nets rerouted or new" % (len(added) + len(differ)))
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
