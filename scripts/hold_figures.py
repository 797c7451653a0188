#!/usr/bin/env python3
"""Hold at the typical corner"""

import argparse
import sys

from own_common import CheckError, progress, read_table, result, run

CORNER = "TT"


def check(path, mode):
    header, rows = read_table(path, ("corner", "mode", "wires", "unit", "worst"), {"miss": 4})
    if header["unit"] != "ps":
        raise CheckError("%s is in %s, not ps" % (path, header["unit"]))
    if header["mode"] != mode or header["corner"] != CORNER:
        raise CheckError("%s holds mode %s at %s, not %s at %s" % (path, header["mode"], header["corner"], mode, CORNER))
    worst = float(header["worst"])
    progress("hold_figures", "%s: %s wires, %d endpoints miss" % (path, header["wires"], len(rows)))
    if (worst < 0) != bool(rows):
        raise CheckError("%s: the worst slack %.1f ps and its %d misses disagree" % (path, worst, len(rows)))
    for _, endpoint, startpoint, slack in rows[:10]:
        progress("hold_figures", "%8.1f ps  %s -> %s" % (float(slack), startpoint, endpoint))
    return result("hold_tt_" + mode, worst, "0", worst >= 0)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--mode", required=True, help="mode of the table")
    parser.add_argument("table", help="table of hold_slack.tcl")
    arguments = parser.parse_args()
    return run(lambda: check(arguments.table, arguments.mode), [("hold_tt_" + arguments.mode, "0")])


if __name__ == "__main__":
    sys.exit(main())
