#!/usr/bin/env python3
"""Clock skew and insertion delay per domain"""

import argparse
import sys

from own_common import CheckError, progress, read_table, result, run

SKEW_LIMIT_PS = 80.0
INSERTION_LIMIT_PS = 350.0
MEAN_GAP_LIMIT_PS = 40.0
MODE_CLOCKS = {"func": ["det_clk", "fab_clk", "adc_clk"], "shift": ["scan_clk"]}
MATCHED = ("det_clk", "fab_clk")
CORNERS = ("SS", "FF")
HEADER = ("corner", "mode", "wires", "unit", "gated_pins")
ROWS = {"sink": 6, "depth": 4}
SINK_KINDS = ("register", "gated", "smoother", "macro")
SINK_LABELS = {"register": "registers", "gated": "gated registers", "smoother": "smoother registers",
               "macro": "macros"}
# the clock of the engines' gated registers and of the smoother's in each mode
GATED_CLOCK = {"func": "det_clk", "shift": "scan_clk"}


def expected_names(modes, corners):
    names = []
    for corner in corners:
        for mode in modes:
            for clock in MODE_CLOCKS[mode]:
                names += [("clock_skew_%s_%s" % (clock, corner), "%.0f" % SKEW_LIMIT_PS),
                          ("clock_insertion_%s_%s" % (clock, corner), "%.0f" % INSERTION_LIMIT_PS)]
            if mode == "func":
                names.append(("clock_mean_gap_det_fab_" + corner, "%.0f" % MEAN_GAP_LIMIT_PS))
            names.append(("clock_gated_sinks_%s_%s" % (mode, corner), "all"))
            for kind in ("gated", "smoother"):
                names.append(("clock_insertion_%s_%s_%s" % (kind, GATED_CLOCK[mode], corner), "%.0f" % INSERTION_LIMIT_PS))
            if mode == "func":
                names.append(("clock_depth_gated_" + corner, "ungated"))
    return names


def read_arrivals(path):
    """Return the header, {clock: [(kind, pin, arrival)]} and {kind: (pin, cells)} of one table.

    A sink's arrival is taken midway between its early and late arrival, as for the
    port budgets, so the early and late derates cancel.
    """
    header, rows = read_table(path, HEADER, ROWS)
    if header["unit"] != "ps":
        raise CheckError("%s is in %s, not ps" % (path, header["unit"]))
    if header["mode"] not in MODE_CLOCKS:
        raise CheckError("%s is of an unknown mode %s" % (path, header["mode"]))
    clocks = {}
    depths = {}
    for row in rows:
        if row[0] == "depth":
            depths[row[1]] = (row[2], int(row[3]))
            continue
        _, clock, kind, pin, early, late = row
        if kind not in SINK_KINDS:
            raise CheckError("%s: sink %s of unknown kind %s" % (path, pin, kind))
        clocks.setdefault(clock, []).append((kind, pin, (float(early) + float(late)) / 2))
    return header, clocks, depths


def summary(sinks):
    arrivals = [arrival for _, _, arrival in sinks]
    return min(arrivals), max(arrivals), sum(arrivals) / len(arrivals)


def check(paths):
    passed = True
    for path in paths:
        header, clocks, depths = read_arrivals(path)
        mode = header["mode"]
        corner = header["corner"]
        progress("clock_figures", "%s: mode %s at %s, %s wires" % (path, mode, corner, header["wires"]))
        if corner not in CORNERS:
            raise CheckError("%s is at %s; the limits hold at %s" % (path, corner, " and ".join(CORNERS)))
        means = {}
        for clock in MODE_CLOCKS[mode]:
            sinks = clocks.get(clock)
            if not sinks:
                raise CheckError("%s has no sinks of %s" % (path, clock))
            low, high, mean = summary(sinks)
            means[clock] = mean
            for kind in SINK_KINDS:
                part = [sink for sink in sinks if sink[0] == kind]
                if part:
                    part_low, part_high, part_mean = summary(part)
                    progress("clock_figures", "%s %d %s: min %.1f, max %.1f, mean %.1f ps"
                             % (clock, len(part), SINK_LABELS[kind], part_low, part_high, part_mean))
            earliest = min(sinks, key=lambda sink: sink[2])[1]
            latest = max(sinks, key=lambda sink: sink[2])[1]
            progress("clock_figures", "%s earliest %s, latest %s" % (clock, earliest, latest))
            passed &= result("clock_skew_%s_%s" % (clock, corner), high - low, "%.0f" % SKEW_LIMIT_PS,
                             high - low < SKEW_LIMIT_PS)
            passed &= result("clock_insertion_%s_%s" % (clock, corner), high, "%.0f" % INSERTION_LIMIT_PS,
                             high <= INSERTION_LIMIT_PS)
        if mode == "func":
            gap = abs(means[MATCHED[0]] - means[MATCHED[1]])
            passed &= result("clock_mean_gap_det_fab_" + corner, gap, "%.0f" % MEAN_GAP_LIMIT_PS,
                             gap <= MEAN_GAP_LIMIT_PS)
        passed &= check_gated(mode, corner, header, clocks, depths)
    return passed


def check_gated(mode, corner, header, clocks, depths):
    """Judge the registers behind clock gates: all among the sinks, their insertion and depth."""
    passed = True

    # every register found below an inferred gate must be a sink of its clock
    below = int(header["gated_pins"])
    sinks = sum(1 for clock in clocks for sink in clocks[clock] if sink[0] == "gated")
    progress("clock_figures", "%d of %d registers below the inferred gates are sinks" % (sinks, below))
    passed &= result("clock_gated_sinks_%s_%s" % (mode, corner), sinks, below, sinks == below and below > 0)

    # judge the insertion of the gated registers and of the smoother's apart
    for kind in ("gated", "smoother"):
        for clock in sorted(clocks):
            part = [sink for sink in clocks[clock] if sink[0] == kind]
            if not part and clock != GATED_CLOCK[mode]:
                continue
            name = "clock_insertion_%s_%s_%s" % (kind, clock, corner)
            if not part:
                progress("clock_figures", "FAIL: %s has no %s registers" % (clock, kind))
                passed &= result(name, None, "%.0f" % INSERTION_LIMIT_PS, False)
                continue
            high = summary(part)[1]
            latest = max(part, key=lambda sink: sink[2])[1]
            progress("clock_figures", "%s %s registers: latest %s" % (clock, kind, latest))
            passed &= result(name, high, "%.0f" % INSERTION_LIMIT_PS, high <= INSERTION_LIMIT_PS)

    # compare the clock depth of a gated and an ungated register of one engine
    # The gate takes the place of a leaf buffer, so a gated register sits no deeper.
    if mode == "func":
        if "gated" not in depths or "register" not in depths:
            progress("clock_figures", "FAIL: the table lacks the depth of %s"
                     % " and ".join(kind for kind in ("gated", "register") if kind not in depths))
            result("clock_depth_gated_" + corner, None, "ungated", False)
            return False
        for kind in ("gated", "register"):
            progress("clock_figures", "depth %s register %s: %d clock cells from the root mux"
                     % ("a gated" if kind == "gated" else "an ungated", depths[kind][0], depths[kind][1]))
        gated, ungated = depths["gated"][1], depths["register"][1]
        passed &= result("clock_depth_gated_" + corner, gated, ungated, gated <= ungated)
    return passed


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--modes", required=True, help="modes that the tables must cover, such as \"func shift\"")
    parser.add_argument("--corners", default="SS FF", help="corners that the tables must cover")
    parser.add_argument("tables", nargs="+", help="tables of clock_arrivals.tcl")
    arguments = parser.parse_args()
    modes = arguments.modes.split()
    corners = arguments.corners.split()
    if not set(modes) <= set(MODE_CLOCKS):
        parser.error("modes are %s" % ", ".join(sorted(MODE_CLOCKS)))
    if not set(corners) <= set(CORNERS):
        parser.error("corners are %s" % ", ".join(CORNERS))

    def checked():
        found = []
        for path in arguments.tables:
            header = read_table(path, HEADER, ROWS)[0]
            found.append("%s/%s" % (header["mode"], header["corner"]))
        wanted = ["%s/%s" % (mode, corner) for mode in modes for corner in corners]
        if sorted(found) != sorted(wanted):
            raise CheckError("the tables cover %s, not %s" % (" ".join(sorted(found)), " ".join(sorted(wanted))))
        return check(arguments.tables)

    return run(checked, expected_names(modes, corners))


if __name__ == "__main__":
    sys.exit(main())
