#!/usr/bin/env python3
"""Starting utilization of the floorplan"""

import argparse
import sys

from own_common import CheckError, progress, read_table, result, run

TARGET_PCT = 53.0
TOLERANCE_PCT = 0.5
KEYS = ("cells", "cell_area", "macros", "macro_area", "core_width", "core_height", "die_width", "die_height")


def check(path, frozen):
    header, _ = read_table(path, KEYS, {})
    figures = {key: float(header[key]) for key in KEYS}
    if figures["cells"] == 0 or figures["macros"] == 0:
        raise CheckError("%s has %d cells and %d memories" % (path, figures["cells"], figures["macros"]))
    core = figures["core_width"] * figures["core_height"]
    if core <= 0:
        raise CheckError("%s has an empty core" % path)
    progress("utilization", "core %.2f x %.2f um, die %.2f x %.2f um, aspect %.3f"
             % (figures["core_width"], figures["core_height"], figures["die_width"], figures["die_height"],
                max(figures["die_width"], figures["die_height"]) / min(figures["die_width"], figures["die_height"])))
    progress("utilization", "cells %.1f um2, memories %.1f um2, core %.1f um2"
             % (figures["cell_area"], figures["macro_area"], core))
    utilization = 100.0 * (figures["cell_area"] + figures["macro_area"]) / core
    progress("utilization", "%.2f%% of the core" % utilization)
    # In a frozen outline a later netlist may only lie at or below the target.
    if frozen:
        return result("start_utilization", utilization, "<=%.1f" % (TARGET_PCT + TOLERANCE_PCT),
                      utilization <= TARGET_PCT + TOLERANCE_PCT)
    return result("start_utilization", utilization, "%.1f+-%.1f" % (TARGET_PCT, TOLERANCE_PCT),
                  abs(utilization - TARGET_PCT) <= TOLERANCE_PCT)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("table", help="table of floorplan_area.tcl, written on the floorplan's database")
    parser.add_argument("--frozen-outline", action="store_true",
                        help="the core was fixed by an earlier netlist at the target")
    arguments = parser.parse_args()
    return run(lambda: check(arguments.table, arguments.frozen_outline),
               [("start_utilization", "%.1f+-%.1f" % (TARGET_PCT, TOLERANCE_PCT))])


if __name__ == "__main__":
    sys.exit(main())
