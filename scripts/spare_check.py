#!/usr/bin/env python3
"""Spare cell check of the final layout"""

import argparse
import collections
import glob
import math
import os
import re
import sys

import numpy

from check_floorplan import read_settings
from netlist_sim import read_netlist
from own_common import CheckError, progress, result, run

ITEMS = [
    ("spare_cells_by_type", "0"),
    ("spare_groups", "0"),
    ("spare_reach_um", "<=SPARE_REACH"),
    ("spare_ties", "0"),
    ("spare_outputs_unloaded", "0"),
    ("spare_nets_isolated", "0"),
    ("spare_places", "0"),
    ("spare_netlist", "0"),
    ("spare_share_pct", "1.3-1.6"),
    ("spare_used", "0"),
]
SHARE_RANGE_PCT = (1.3, 1.6)
SWAPPED = ("E", "W", "FE", "FW")
SHOWN = 8


def say(text):
    progress("spare_check", text)


def some(names):
    """Name up to SHOWN items of a list, and how many more there are."""
    names = sorted(names)
    text = ", ".join(names[:SHOWN])
    return text + (" and %d more" % (len(names) - SHOWN) if len(names) > SHOWN else "")


def read_lef(platform):
    """Return {master: {class, size, pins: {pin: (direction, use)}}} of the kit's cells and memories."""
    paths = sorted(glob.glob(os.path.join(platform, "lef", "asap7sc7p5t_28_*_1x_*.lef")))
    paths += [os.path.join(platform, "lef", name) for name in ("fakeram7_2048x39.lef", "fakeram7_256x256.lef")]
    masters = {}
    for path in paths:
        if not os.path.isfile(path):
            raise CheckError("no LEF %s" % path)
        text = open(path).read()
        for match in re.finditer(r"^MACRO (\S+)(.*?)^END \1", text, re.M | re.S):
            body = match.group(2)
            kind = re.search(r"^\s*CLASS ([A-Z ]+?)\s*;", body, re.M)
            size = re.search(r"SIZE ([\d.]+) BY ([\d.]+)", body)
            if not kind or not size:
                raise CheckError("%s: macro %s has no class or size" % (path, match.group(1)))
            pins = {}
            for pin in re.finditer(r"^\s*PIN (\S+)\s*$(.*?)^\s*END \1\s*$", body, re.M | re.S):
                direction = re.search(r"DIRECTION (\w+)", pin.group(2))
                use = re.search(r"USE (\w+)", pin.group(2))
                pins[pin.group(1)] = (direction.group(1) if direction else None, use.group(1) if use else "SIGNAL")
            masters[match.group(1)] = {"class": kind.group(1), "size": (float(size.group(1)), float(size.group(2))),
                                       "pins": pins}
    if not masters:
        raise CheckError("no cells in the LEF files under %s" % platform)
    return masters


def statements(handle, path, name):
    """Yield the statements of one DEF section and check their count against its header."""
    announced = None
    for line in handle:
        header = re.match(r"^%s (\d+) ;" % name, line)
        if header:
            announced = int(header.group(1))
            break
    if announced is None:
        raise CheckError("%s has no %s section" % (path, name))
    count = 0
    parts = []
    for line in handle:
        if line.startswith("END %s" % name):
            if parts:
                raise CheckError("%s: unfinished statement in %s: %s" % (path, name, " ".join(parts)[:80]))
            if count != announced:
                raise CheckError("%s announces %d %s and holds %d" % (path, announced, name, count))
            return
        stripped = line.strip()
        if not stripped:
            continue
        if not parts and not stripped.startswith("- "):
            raise CheckError("%s: line not understood in %s: %s" % (path, name, stripped[:80]))
        parts.append(stripped)
        if stripped.endswith(";"):
            count += 1
            yield " ".join(parts)[:-1]
            parts = []
    raise CheckError("%s ends inside its %s section" % (path, name))


def plain(name):
    return name.replace("\\", "")


def read_def(path, sections):
    """Read the scale, components, nets and regions of a DEF, as far as asked for."""
    if not os.path.isfile(path):
        raise CheckError("no DEF %s" % path)
    say("reading %s" % path)
    design = {"components": {}, "nets": {}, "regions": {}}
    with open(path) as handle:
        scale = None
        for line in handle:
            units = re.match(r"^UNITS DISTANCE MICRONS (\d+)", line)
            if units:
                scale = int(units.group(1))
                break
        if scale is None:
            raise CheckError("%s has no units" % path)
        design["scale"] = scale

        # read the regions
        if "REGIONS" in sections:
            for statement in statements(handle, path, "REGIONS"):
                name = statement.split()[1]
                rectangles = re.findall(r"\( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", statement)
                if not rectangles:
                    raise CheckError("%s: region %s has no rectangle" % (path, name))
                design["regions"][name] = [tuple(int(v) / scale for v in rectangle) for rectangle in rectangles]
            if not design["regions"]:
                raise CheckError("%s has an empty REGIONS section" % path)

        if "COMPONENTS" in sections:
            for statement in statements(handle, path, "COMPONENTS"):
                fields = statement.split(None, 3)
                if len(fields) < 3:
                    raise CheckError("%s: component not understood: %s" % (path, statement[:80]))
                place = re.search(r"\+ (PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\w+)", statement)
                if place:
                    place = (place.group(1), int(place.group(2)), int(place.group(3)), place.group(4))
                design["components"][plain(fields[1])] = (fields[2], place)

        # Read only the connections ahead of the first option, since routing points look
        # like connections too.
        if "NETS" in sections:
            for statement in statements(handle, path, "NETS"):
                head, _, options = statement.partition(" +")
                fields = re.match(r"- (\S+)(.*)$", head)
                connections = re.findall(r"\( (\S+) (\S+) \)", fields.group(2))
                if re.sub(r"\( \S+ \S+ \)", "", fields.group(2)).strip():
                    raise CheckError("%s: net not understood: %s" % (path, head[:80]))
                if re.search(r"USE (POWER|GROUND)", options):
                    continue
                design["nets"][plain(fields.group(1))] = [(plain(inst), pin) for inst, pin in connections]
    return design


def box(entry, masters, scale):
    master, place = entry
    width, height = masters[master]["size"]
    if place[3] in SWAPPED:
        width, height = height, width
    x, y = place[1] / scale, place[2] / scale
    return x, y, x + width, y + height


class Spares:
    """The spare cells of a design, their groups and their pins."""

    def __init__(self, design, masters, settings):
        self.prefix = settings["SPARE_PREFIX"]
        self.tie = settings["SPARE_TIE"]
        pattern = re.compile(r"^(%s_g\d+)_\w+_\d+$" % re.escape(self.prefix))
        self.cells = {name: entry for name, entry in design["components"].items() if name.startswith(self.prefix)}
        if not self.cells:
            raise CheckError("the DEF holds no cell under %s" % self.prefix)
        self.group_of = {}
        self.stray = []
        self.groups = collections.defaultdict(list)
        for name in self.cells:
            match = pattern.match(name)
            if match:
                self.group_of[name] = match.group(1)
                self.groups[match.group(1)].append(name)
            else:
                self.stray.append(name)
        for name, (master, place) in self.cells.items():
            if master not in masters:
                raise CheckError("master %s of %s is in no LEF" % (master, name))
            if place is None:
                raise CheckError("spare %s is not placed" % name)

        # find the group centres
        self.centres = {}
        for group, names in self.groups.items():
            boxes = [box(self.cells[name], masters, design["scale"]) for name in names]
            self.centres[group] = ((min(b[0] for b in boxes) + max(b[2] for b in boxes)) / 2,
                                   (min(b[1] for b in boxes) + max(b[3] for b in boxes)) / 2)

        # map the spare pins to nets
        self.pin_net = {}
        for net, terms in design["nets"].items():
            for inst, pin in terms:
                if inst in self.cells:
                    self.pin_net[(inst, pin)] = net


def signal_pins(master, direction, masters):
    return [pin for pin, (way, use) in masters[master]["pins"].items()
            if way == direction and use in ("SIGNAL", "CLOCK")]


def expected_group(settings, masters):
    """Return the masters and counts of a group, its ties included, and its input count."""
    pairs = settings["SPARE_GROUP"].split()
    if not pairs or len(pairs) % 2:
        raise CheckError("SPARE_GROUP is not a list of cell and count pairs: %s" % settings["SPARE_GROUP"])
    expected = collections.Counter()
    for master, count in zip(pairs[::2], pairs[1::2]):
        if master not in masters:
            raise CheckError("SPARE_GROUP names %s, which is in no LEF" % master)
        expected[master] += int(count)
    inputs = sum(len(signal_pins(master, "INPUT", masters)) * count for master, count in expected.items())
    tie = settings["SPARE_TIE"]
    if tie not in masters:
        raise CheckError("SPARE_TIE names %s, which is in no LEF" % tie)
    ties = int(math.ceil(inputs / float(settings["SPARE_TIE_INPUTS"])))
    expected[tie] += ties
    return expected, inputs, ties


def check_types(spares, settings, masters):
    expected, inputs, ties = expected_group(settings, masters)
    say("a group should hold %d cells and %d ties for %d inputs"
        % (sum(expected.values()) - ties, ties, inputs))
    totals = collections.Counter(master for master, _ in spares.cells.values())
    for master in sorted(totals):
        say("%6d %-24s %d a group" % (totals[master], master, expected.get(master, 0)))

    # compare each group
    differ = []
    for group in sorted(spares.groups):
        found = collections.Counter(spares.cells[name][0] for name in spares.groups[group])
        if found != expected:
            differ.append(group)
            extra = found - expected
            short = expected - found
            say("%s differs: %s" % (group, "; ".join(
                ["%d %s more" % (n, m) for m, n in sorted(extra.items())]
                + ["%d %s fewer" % (n, m) for m, n in sorted(short.items())])))
    if spares.stray:
        say("%d spares named in no group: %s" % (len(spares.stray), some(spares.stray)))
    say("%d groups, %d spare cells" % (len(spares.groups), len(spares.cells)))
    figure = len(differ) + len(spares.stray)
    return result("spare_cells_by_type", figure, "0", figure == 0)


def logic_cells(design, masters, prefix):
    """Return the names and centres of the placed logic cells."""
    names = []
    xs = []
    ys = []
    for name, entry in design["components"].items():
        master, place = entry
        if master not in masters:
            raise CheckError("master %s of %s is in no LEF" % (master, name))
        if masters[master]["class"] != "CORE" or name.startswith(prefix):
            continue
        if place is None:
            raise CheckError("logic cell %s is not placed" % name)
        x0, y0, x1, y1 = box(entry, masters, design["scale"])
        names.append(name)
        xs.append((x0 + x1) / 2)
        ys.append((y0 + y1) / 2)
    if not names:
        raise CheckError("the DEF holds no placed logic cell")
    return names, numpy.array(xs), numpy.array(ys)


def nearest_groups(xs, ys, group_xs, group_ys):
    """Return each cell's nearest group and its Manhattan distance to it."""
    nearest = numpy.empty(len(xs), dtype=numpy.int64)
    distance = numpy.empty(len(xs))
    step = 8192
    for start in range(0, len(xs), step):
        block = (numpy.abs(xs[start:start + step, None] - group_xs[None, :])
                 + numpy.abs(ys[start:start + step, None] - group_ys[None, :]))
        nearest[start:start + step] = numpy.argmin(block, axis=1)
        distance[start:start + step] = block[numpy.arange(len(block)), nearest[start:start + step]]
    return nearest, distance


def unit_of(name):
    return name.split(".", 1)[0] if "." in name else "top"


def check_groups(spares, regions, names, nearest, groups, settings):
    say("%d groups in all" % len(groups))
    empty = []

    # count groups per region
    for region in sorted(regions):
        inside = [group for group in groups
                  if any(x0 <= spares.centres[group][0] < x1 and y0 <= spares.centres[group][1] < y1
                         for x0, y0, x1, y1 in regions[region])]
        say("groups in region %-10s %3d" % (region, len(inside)))
        if not inside:
            empty.append("region " + region)

    # give each group a unit
    # A group belongs to the unit with the most logic cells among those to which it is
    # the nearest group, as the spares stage counts it.
    votes = collections.Counter()
    for name, group in zip(names, nearest):
        votes[(groups[group], unit_of(name))] += 1
    owner = {}
    for (group, unit), count in sorted(votes.items()):
        if group not in owner or count > owner[group][1]:
            owner[group] = (unit, count)
    held = collections.Counter(unit for unit, _ in owner.values())
    for unit in sorted(held):
        say("groups of unit %-20s %3d" % (unit, held[unit]))
    unowned = [group for group in groups if group not in owner]
    if unowned:
        say("%d groups are the nearest group of no logic cell: %s" % (len(unowned), some(unowned)))
    for unit in settings["SPARE_UNITS"].split():
        if not any(unit_of(name) == unit for name in names):
            raise CheckError("unit %s of SPARE_UNITS has no logic cell in the DEF" % unit)
        if held[unit] == 0:
            empty.append("unit " + unit)
    if empty:
        say("without a group: %s" % ", ".join(empty))
    return result("spare_groups", len(empty), "0", not empty)


def check_reach(names, xs, ys, nearest, distance, groups, spares, limit):
    worst = int(numpy.argmax(distance))
    group = groups[nearest[worst]]
    say("%d logic cells, mean distance to the nearest group %.2f um" % (len(names), float(numpy.mean(distance))))
    say("farthest cell %s at (%.2f, %.2f), %.2f um from %s at (%.2f, %.2f)"
        % (names[worst], xs[worst], ys[worst], distance[worst], group, spares.centres[group][0],
           spares.centres[group][1]))
    over = int(numpy.count_nonzero(distance > limit))
    if over:
        say("%d logic cells lie beyond %.1f um" % (over, limit))
    figure = float(distance[worst])
    return result("spare_reach_um", "%.2f" % figure, "<=%g" % limit, figure <= limit)


def output_pins(master, masters):
    """Return the pins that drive a net: outputs, and the signal pins of tie cells, which have no direction."""
    entry = masters[master]
    if entry["class"] in ("CORE TIEHIGH", "CORE TIELOW"):
        return [pin for pin, (_, use) in entry["pins"].items() if use == "SIGNAL"]
    return signal_pins(master, "OUTPUT", masters)


def check_ties(spares, design, masters, settings):
    limit = int(settings["SPARE_TIE_INPUTS"])
    broken = []
    loads = collections.Counter()
    inputs = 0
    for name in sorted(spares.cells):
        master = spares.cells[name][0]
        if master == spares.tie or name in spares.used:
            continue
        for pin in sorted(signal_pins(master, "INPUT", masters)):
            inputs += 1
            net = spares.pin_net.get((name, pin))
            if net is None:
                broken.append("%s/%s on no net" % (name, pin))
                continue

            # find the net's drivers
            drivers = []
            for inst, other in design["nets"][net]:
                if inst == "PIN":
                    drivers.append("port %s" % other)
                    continue
                if inst not in design["components"]:
                    raise CheckError("net %s names %s, which is no component" % (net, inst))
                if other in output_pins(design["components"][inst][0], masters):
                    drivers.append("%s/%s" % (inst, other))
            tie = drivers[0].split("/")[0] if len(drivers) == 1 else None
            if (tie is None or tie not in spares.cells or spares.cells[tie][0] != spares.tie
                    or spares.group_of.get(tie) != spares.group_of.get(name)):
                broken.append("%s/%s on %s driven by %s" % (name, pin, net, ", ".join(drivers) or "nothing"))
                continue
            loads[tie] += 1
    for text in broken[:SHOWN]:
        say("input %s" % text)
    if len(broken) > SHOWN:
        say("and %d more inputs not on a tie of their group" % (len(broken) - SHOWN))

    # count inputs per tie
    excess = 0
    for tie, count in sorted(loads.items()):
        if count > limit:
            say("tie %s holds %d inputs" % (tie, count))
            excess += count - limit
    say("%d spare inputs, %d on ties of their group, at most %d on a tie"
        % (inputs, sum(loads.values()), max(loads.values()) if loads else 0))
    figure = len(broken) + excess
    return result("spare_ties", figure, "0", figure == 0)


def check_outputs(spares, design, masters):
    loaded = []
    outputs = 0
    for name in sorted(spares.cells):
        master = spares.cells[name][0]
        if master == spares.tie or name in spares.used:
            continue
        for pin in output_pins(master, masters):
            outputs += 1
            net = spares.pin_net.get((name, pin))
            if net is not None and len(design["nets"][net]) > 1:
                loaded.append("%s/%s" % (name, pin))
    say("%d spare outputs, %d loaded%s" % (outputs, len(loaded), ": " + some(loaded) if loaded else ""))
    return result("spare_outputs_unloaded", len(loaded), "0", not loaded)


def check_isolated(spares, design):
    shared = []
    nets = {net for (name, _), net in spares.pin_net.items() if name not in spares.used}
    for net in sorted(nets):
        others = [inst for inst, _ in design["nets"][net] if inst not in spares.cells]
        if others:
            shared.append(net)
            if len(shared) <= SHOWN:
                say("net %s joins spares to %s" % (net, some(["port" if inst == "PIN" else inst for inst in others])))
    say("%d nets on spare pins, %d shared with other cells or ports" % (len(nets), len(shared)))
    return result("spare_nets_isolated", len(shared), "0", not shared)


def where(place, scale):
    return "(%.3f, %.3f) %s" % (place[1] / scale, place[2] / scale, place[3]) if place else "no place"


def check_places(spares, created_design, prefix, scale):
    if created_design["scale"] != scale:
        raise CheckError("the DEF of the spares stage has %d units a micron, the final DEF %d"
                         % (created_design["scale"], scale))
    created = {name: entry for name, entry in created_design["components"].items() if name.startswith(prefix)}
    if not created:
        raise CheckError("the DEF of the spares stage holds no cell under %s" % prefix)
    missing = sorted(set(created) - set(spares.cells))
    added = sorted(set(spares.cells) - set(created))
    moved = []
    loose = []
    for name in sorted(set(created) & set(spares.cells)):
        master, place = spares.cells[name]
        old_master, old_place = created[name]
        if master != old_master or old_place is None or place[1:] != old_place[1:]:
            moved.append(name)
            if len(moved) <= SHOWN:
                say("%s %s at %s, created as %s at %s" % (name, master, where(place, scale), old_master,
                                                        where(old_place, scale)))
        if place[0] != "FIXED":
            loose.append(name)
    say("%d spares created, %d in the layout: %d missing, %d added, %d moved or changed, %d not FIXED"
        % (len(created), len(spares.cells), len(missing), len(added), len(moved), len(loose)))
    for label, names in (("missing", missing), ("added", added), ("not FIXED", loose)):
        if names:
            say("%s: %s" % (label, some(names)))
    figure = len(set(missing) | set(added) | set(moved) | set(loose))
    return result("spare_places", figure, "0", figure == 0)


def check_netlist(spares, path, masters):
    say("reading %s" % path)
    _, instances, _ = read_netlist(path)
    found = {plain(name): (master, {pin: plain(net) for pin, net in pins.items()})
             for master, name, pins in instances if plain(name).startswith(spares.prefix)}
    faults = []
    for name in sorted(spares.cells):
        master = spares.cells[name][0]
        if name not in found:
            faults.append("%s is not in the netlist" % name)
            continue
        if found[name][0] != master:
            faults.append("%s is %s in the netlist and %s in the DEF" % (name, found[name][0], master))
            continue
        for pin in signal_pins(master, "INPUT", masters) + output_pins(master, masters):
            in_netlist = found[name][1].get(pin) or "no net"
            in_def = spares.pin_net.get((name, pin), "no net")
            if in_netlist != in_def:
                faults.append("%s/%s is on %s in the netlist and on %s in the DEF" % (name, pin, in_netlist, in_def))
    faults += ["%s is in the netlist only" % name for name in sorted(set(found) - set(spares.cells))]
    for text in faults[:SHOWN]:
        say(text)
    say("%d spares in the netlist, %d faults against the DEF" % (len(found), len(faults)))
    return result("spare_netlist", len(faults), "0", not faults)


def check_share(spares, path, masters):
    say("reading %s" % path)
    _, instances, _ = read_netlist(path)
    synthesized = 0
    for master, name, _ in instances:
        if master not in masters:
            raise CheckError("master %s of %s in %s is in no LEF" % (master, name, path))
        if masters[master]["class"] != "BLOCK":
            synthesized += 1
    if not synthesized:
        raise CheckError("%s holds no cells" % path)
    usable = sum(1 for master, _ in spares.cells.values() if master != spares.tie)
    share = 100.0 * usable / synthesized
    say("%d usable spares, ties apart, against %d cells from synthesis" % (usable, synthesized))
    low, high = SHARE_RANGE_PCT
    return result("spare_share_pct", "%.2f" % share, "%.1f-%.1f" % SHARE_RANGE_PCT, low <= share <= high)


def check_used(spares, design, masters):
    """Count the spares that a fix names as taken, each of which must have left its tie."""
    untouched = []
    for name in sorted(spares.used):
        master = spares.cells[name][0]
        taken = False
        for pin in signal_pins(master, "INPUT", masters):
            net = spares.pin_net.get((name, pin))
            drivers = [inst for inst, other in design["nets"].get(net, [])
                       if inst != "PIN" and other in output_pins(design["components"][inst][0], masters)]
            if net is None or len(drivers) != 1 or spares.cells.get(drivers[0], ("",))[0] != spares.tie:
                taken = True
        for pin in output_pins(master, masters):
            net = spares.pin_net.get((name, pin))
            if net is not None and len(design["nets"][net]) > 1:
                taken = True
        if not taken:
            untouched.append(name)
    say("%d spares taken by a fix%s" % (len(spares.used), ": " + some(spares.used) if spares.used else ""))
    if untouched:
        say("named as taken but still on their ties: %s" % some(untouched))
    return result("spare_used", len(spares.used), str(len(spares.used)), not untouched)


def check(arguments):
    settings = read_settings(arguments.settings)

    # take the grade's spare settings as make exports them
    # The settings file sets some of them per engine grade, and a plain read of it gives the
    # last branch.
    settings.update({key: value for key, value in os.environ.items() if key.startswith("SPARE_") and key in settings})
    prefix = settings["SPARE_PREFIX"]
    reach = float(settings["SPARE_REACH"])
    masters = read_lef(arguments.platform)
    design = read_def(arguments.def_file, ("COMPONENTS", "NETS"))
    regions = read_def(arguments.floorplan, ("REGIONS",))["regions"]
    created = read_def(arguments.created, ("COMPONENTS",))
    spares = Spares(design, masters, settings)
    say("%d spare cells under %s in %d groups" % (len(spares.cells), prefix, len(spares.groups)))

    # read the spares that a fix takes
    # A metal-only fix lists the spares it wires in. They are left out of the tie, load and
    # isolation items, and still keep their places.
    spares.used = set()
    if arguments.used:
        if not os.path.isfile(arguments.used):
            raise CheckError("no file %s" % arguments.used)
        spares.used = {line.split()[0] for line in open(arguments.used) if line.strip() and not line.startswith("#")}
        unknown = sorted(spares.used - set(spares.cells))
        if unknown:
            raise CheckError("%s names cells that are no spares: %s" % (arguments.used, some(unknown)))

    # find the nearest groups
    names, xs, ys = logic_cells(design, masters, prefix)
    groups = sorted(spares.centres)
    nearest, distance = nearest_groups(xs, ys, numpy.array([spares.centres[g][0] for g in groups]),
                                       numpy.array([spares.centres[g][1] for g in groups]))

    passed = [
        check_types(spares, settings, masters),
        check_groups(spares, regions, names, nearest, groups, settings),
        check_reach(names, xs, ys, nearest, distance, groups, spares, reach),
        check_ties(spares, design, masters, settings),
        check_outputs(spares, design, masters),
        check_isolated(spares, design),
        check_places(spares, created, prefix, design["scale"]),
        check_netlist(spares, arguments.netlist, masters),
        check_share(spares, arguments.synthesized, masters),
        check_used(spares, design, masters),
    ]
    return all(passed)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True, help="final DEF")
    parser.add_argument("--netlist", required=True, help="final netlist")
    parser.add_argument("--floorplan", required=True, help="floorplan DEF with the placement regions")
    parser.add_argument("--created", required=True, help="DEF written by the spares stage")
    parser.add_argument("--synthesized", required=True, help="netlist from synthesis")
    parser.add_argument("--used", help="file of the spares that a metal-only fix takes, one name a line")
    parser.add_argument("--settings", default="flow/settings.mk")
    parser.add_argument("--platform", default=os.path.expandvars("$FLOW_HOME/platforms/asap7"))
    arguments = parser.parse_args()

    # name the reach limit
    items = list(ITEMS)
    try:
        items[2] = ("spare_reach_um", "<=%g" % float(read_settings(arguments.settings)["SPARE_REACH"]))
    except (OSError, KeyError, ValueError):
        pass
    return run(lambda: check(arguments), items)


if __name__ == "__main__":
    sys.exit(main())
