#!/usr/bin/env python3
"""Hold slack and the hold margins at every corner"""

import argparse
import sys

from own_common import CheckError, progress, read_table, result, run

CORNERS = ("SS", "TT", "FF")
MODES = ("func", "shift")
KINDS = ("register", "gate", "memory", "port")
GATING_CORNER = "SS"

# margins that the block keeps for the chip's flat timing, as the specification derives
# Clock gate enables keep the registers' margin.
MARGIN_PS = {"register": 6.0, "gate": 6.0, "memory": 11.0}


def expected_names(modes, corners):
    names = []
    for corner in corners:
        for mode in modes:
            if corner == "TT":
                names.append(("hold_tt_" + mode, "0"))
            for kind in MARGIN_PS:
                names.append(("hold_margin_%s_%s_%s" % (kind, mode, corner), "%.0f" % MARGIN_PS[kind]))
            if corner == GATING_CORNER:
                names.append(("gating_setup_%s_%s" % (mode, corner), "0"))
    return names


def check(path):
    keys = ("corner", "mode", "wires", "unit", "gates", "gating_setup_ends", "worst_gating_setup") \
        + tuple("worst_" + kind for kind in KINDS)
    header, rows = read_table(path, keys, {"end": 5})
    if header["unit"] != "ps":
        raise CheckError("%s is in %s, not ps" % (path, header["unit"]))
    corner = header["corner"]
    mode = header["mode"]
    progress("hold_figures", "%s: mode %s at %s, %s wires, %d endpoints listed" % (path, mode, corner, header["wires"], len(rows)))
    worst = dict((kind, float(header["worst_" + kind])) for kind in KINDS)
    for _, kind, endpoint, startpoint, slack in rows:
        if kind not in KINDS:
            raise CheckError("%s: endpoint %s of unknown kind %s" % (path, endpoint, kind))
        if float(slack) < worst[kind]:
            raise CheckError("%s: %s at %s ps lies below the worst %s slack" % (path, endpoint, slack, kind))
    for _, kind, endpoint, startpoint, slack in rows[:8]:
        progress("hold_figures", "%8.1f ps  %-8s %s -> %s" % (float(slack), kind, startpoint, endpoint))

    passed = True
    if corner == "TT":
        overall = min(worst.values())
        passed &= result("hold_tt_" + mode, overall, "0", overall >= 0)
    for kind, margin in MARGIN_PS.items():
        passed &= result("hold_margin_%s_%s_%s" % (kind, mode, corner), worst[kind], "%.0f" % margin,
                         worst[kind] >= margin)

    # judge the gating setup checks, which count only where they are timed
    if corner == GATING_CORNER:
        gates = int(header["gates"])
        timed = int(header["gating_setup_ends"])
        progress("hold_figures", "%d of %d clock gate enables timed for setup" % (timed, gates))
        if timed == 0:
            progress("hold_figures", "FAIL: no gating setup check is timed")
            passed &= result("gating_setup_%s_%s" % (mode, corner), None, "0", False)
        else:
            slack = float(header["worst_gating_setup"])
            passed &= result("gating_setup_%s_%s" % (mode, corner), slack, "0", slack >= 0)
    return header, passed


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--modes", default="func shift", help="modes that the tables must cover")
    parser.add_argument("--corners", default="SS TT FF", help="corners that the tables must cover")
    parser.add_argument("tables", nargs="+", help="tables of hold_slack.tcl")
    arguments = parser.parse_args()
    modes = arguments.modes.split()
    corners = arguments.corners.split()
    if not set(modes) <= set(MODES) or not set(corners) <= set(CORNERS):
        parser.error("modes are %s and corners %s" % (", ".join(MODES), ", ".join(CORNERS)))

    def checked():
        passed = True
        found = []
        for path in arguments.tables:
            header, table_passed = check(path)
            found.append("%s/%s" % (header["mode"], header["corner"]))
            passed &= table_passed
        wanted = ["%s/%s" % (mode, corner) for mode in modes for corner in corners]
        if sorted(found) != sorted(wanted):
            raise CheckError("the tables cover %s, not %s" % (" ".join(sorted(found)), " ".join(sorted(wanted))))
        return passed

    return run(checked, expected_names(modes, corners))


if __name__ == "__main__":
    sys.exit(main())
