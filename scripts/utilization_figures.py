#!/usr/bin/env python3
"""Starting utilization of the floorplan"""

import argparse
import os
import sys

from cell_shares import read_def_components, read_lef_masters
from own_common import CheckError, progress, read_table, result, run

TARGET_PCT = 53.0
TOLERANCE_PCT = 0.5
KEYS = ("cells", "cell_area", "spares", "macros", "macro_area", "core_width", "core_height", "die_width",
        "die_height")


def spare_area(path, prefix, platform):
    """Return the count and area of the spare cells of the final layout."""
    progress("utilization", "reading the spare cells of %s" % path)
    masters = read_lef_masters(platform)
    spares = [(name, master) for name, master in read_def_components(path, False) if name.startswith(prefix)]
    if not spares:
        raise CheckError("%s holds no cell under %s" % (path, prefix))
    for name, master in spares:
        if master not in masters:
            raise CheckError("master %s of %s is in no LEF" % (master, name))
    return len(spares), sum(masters[master][1] for _, master in spares)


def check(path, frozen, spares_def, prefix, platform):
    header, _ = read_table(path, KEYS, {})
    figures = {key: float(header[key]) for key in KEYS}
    if figures["cells"] == 0 or figures["macros"] == 0:
        raise CheckError("%s has %d cells and %d memories" % (path, figures["cells"], figures["macros"]))

    # Take the spares from the final layout, because they are set after the floorplan.
    # Refuse a database that already holds them, which would count them twice.
    if figures["spares"]:
        raise CheckError("%s was measured on a database that already holds %d cells under %s"
                         % (path, figures["spares"], prefix))
    count, area = spare_area(spares_def, prefix, platform)
    progress("utilization", "%d spare cells of %.1f um2 added to %d cells of %.1f um2"
             % (count, area, figures["cells"], figures["cell_area"]))
    figures["cell_area"] += area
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
    parser.add_argument("--spares", required=True, help="final DEF, whose spare cells are added")
    parser.add_argument("--spare-prefix", required=True, help="name prefix of the spare cells")
    parser.add_argument("--platform", default=os.path.expandvars("$FLOW_HOME/platforms/asap7"))
    arguments = parser.parse_args()
    if arguments.frozen_outline:
        limit = "<=%.1f" % (TARGET_PCT + TOLERANCE_PCT)
    else:
        limit = "%.1f+-%.1f" % (TARGET_PCT, TOLERANCE_PCT)
    return run(lambda: check(arguments.table, arguments.frozen_outline, arguments.spares, arguments.spare_prefix,
                             arguments.platform), [("start_utilization", limit)])


if __name__ == "__main__":
    sys.exit(main())
