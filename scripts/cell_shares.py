#!/usr/bin/env python3
"""Hold cell area and SLVT share of the routed design"""

import argparse
import glob
import os
import re
import sys

from own_common import CheckError, progress, result, run

HOLD_LIMIT_PCT = 10.0
SLVT_LIMIT_PCT = 32.0
FUNCTIONAL_CLASSES = ("CORE", "CORE TIEHIGH", "CORE TIELOW")

# Hold repair names each cell it inserts hold<N>, and later sizing keeps the name. The
# kit's HB cells, the nearest it has to delay cells, count wherever they stand.
HOLD_NAME = re.compile(r"^hold\d+$")
DELAY_MASTER = re.compile(r"^HB\d")


def read_lef_masters(platform):
    """Return {master: (class, area)} of the kit's cells and memories."""
    paths = sorted(glob.glob(os.path.join(platform, "lef", "asap7sc7p5t_28_*_1x_*.lef")))
    paths += [os.path.join(platform, "lef", name) for name in ("fakeram7_2048x39.lef", "fakeram7_256x256.lef")]
    masters = {}
    for path in paths:
        if not os.path.isfile(path):
            raise CheckError("no LEF %s" % path)
        text = open(path).read()
        for match in re.finditer(r"^MACRO (\S+)(.*?)^END \1", text, re.M | re.S):
            kind = re.search(r"^\s*CLASS ([A-Z ]+?)\s*;", match.group(2), re.M)
            size = re.search(r"SIZE ([\d.]+) BY ([\d.]+)", match.group(2))
            if not kind or not size:
                raise CheckError("%s: macro %s has no class or size" % (path, match.group(1)))
            masters[match.group(1)] = (kind.group(1), float(size.group(1)) * float(size.group(2)))
    if not masters:
        raise CheckError("no cells found in the LEF files under %s" % platform)
    return masters


def read_def_components(path, routed):
    """Return [(instance, master)] of a DEF's COMPONENTS section."""
    if not os.path.isfile(path):
        raise CheckError("no DEF %s" % path)
    text = open(path).read()
    section = re.search(r"^COMPONENTS (\d+) ;(.*?)^END COMPONENTS", text, re.M | re.S)
    if not section:
        raise CheckError("%s has no COMPONENTS section" % path)
    components = re.findall(r"^\s*- (\S+) (\S+)", section.group(2), re.M)
    if len(components) != int(section.group(1)):
        raise CheckError("%s announces %s components and holds %d" % (path, section.group(1), len(components)))
    if routed and not re.search(r"^NETS \d+ ;.*?\+ ROUTED", text, re.M | re.S):
        raise CheckError("%s has no routed nets" % path)
    return [(name.replace("\\", ""), master) for name, master in components]


def functional_cells(components, masters):
    cells = []
    for name, master in components:
        if master not in masters:
            raise CheckError("master %s of %s is in no LEF" % (master, name))
        kind, area = masters[master]
        if kind in FUNCTIONAL_CLASSES:
            cells.append((name, master, area))
    if not cells:
        raise CheckError("the design has no standard cells")
    return cells


def check_hold(cells):
    total = sum(area for _, _, area in cells)
    hold = [(name, master, area) for name, master, area in cells
            if HOLD_NAME.match(name) or DELAY_MASTER.match(master)]
    hold_area = sum(area for _, _, area in hold)
    by_master = {}
    for _, master, area in hold:
        count, summed = by_master.get(master, (0, 0.0))
        by_master[master] = (count + 1, summed + area)
    for master, (count, summed) in sorted(by_master.items(), key=lambda item: -item[1][1]):
        progress("cell_shares", "%6d %-24s %9.2f um2" % (count, master, summed))
    share = 100.0 * hold_area / total
    progress("cell_shares", "%d hold and delay cells, %.2f of %.2f um2 of standard cells" % (len(hold), hold_area, total))
    return result("hold_cell_area_share", share, "%.0f" % HOLD_LIMIT_PCT, share < HOLD_LIMIT_PCT)


def check_slvt(cells):
    counts = {}
    for _, master, _ in cells:
        flavour = re.search(r"_ASAP7_75t_(R|L|SL|SRAM)$", master)
        if not flavour:
            raise CheckError("standard cell %s has no threshold suffix" % master)
        counts[flavour.group(1)] = counts.get(flavour.group(1), 0) + 1
    for flavour in sorted(counts):
        progress("cell_shares", "%-4s %6d cells, %.1f%%" % (flavour, counts[flavour], 100.0 * counts[flavour] / len(cells)))
    share = 100.0 * counts.get("SL", 0) / len(cells)
    return result("slvt_cell_share", share, "%.0f" % SLVT_LIMIT_PCT, share <= SLVT_LIMIT_PCT)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--check", choices=("hold", "slvt"), required=True)
    parser.add_argument("--platform", default=os.path.expandvars("$FLOW_HOME/platforms/asap7"))
    parser.add_argument("--unrouted", action="store_true", help="measure a design that is not routed yet")
    parser.add_argument("def_file", help="routed DEF")
    arguments = parser.parse_args()
    name, limit = {"hold": ("hold_cell_area_share", HOLD_LIMIT_PCT), "slvt": ("slvt_cell_share", SLVT_LIMIT_PCT)}[arguments.check]

    def checked():
        progress("cell_shares", "reading %s" % arguments.def_file)
        masters = read_lef_masters(arguments.platform)
        cells = functional_cells(read_def_components(arguments.def_file, not arguments.unrouted), masters)
        if arguments.unrouted:
            progress("cell_shares", "the design is not routed, so the figure is not the final one")
        progress("cell_shares", "%d standard cells" % len(cells))
        return check_hold(cells) if arguments.check == "hold" else check_slvt(cells)

    return run(checked, [(name, "%.0f" % limit)])


if __name__ == "__main__":
    sys.exit(main())
