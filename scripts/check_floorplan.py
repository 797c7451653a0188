#!/usr/bin/env python3
"""Floorplan and scan check of the placed design"""

import argparse
import os
import re
import sys

from own_common import result

PLAN_ORDER = [
    ("u_sample_buffer.u_group_a0", "R180"), ("u_sample_buffer.u_group_a1", "MX"),
    ("u_sample_buffer.u_group_a2", "R180"), ("u_sample_buffer.u_group_b0", "MX"),
    ("u_sample_buffer.u_group_b1", "R180"), ("u_sample_buffer.u_group_b2", "MX"),
    ("u_offset_smoother.u_forward_messages", "MX"),
    ("u_llr_store.u_bank0", "R180"), ("u_llr_store.u_bank1", "MX"), ("u_llr_store.u_bank2", "MX"),
]
DEF_ORIENT = {"N": "R0", "S": "R180", "FS": "MX", "FN": "MY", "E": "R90", "W": "R270",
              "FE": "MYR90", "FW": "MXR90"}
PIN_SIDES = [
    (r"adc_(clk|rst_n|data\[\d+\]|valid)$", "west"),
    (r"(fab_rst_n|cmd_(data\[\d+\]|valid|ready)|llr_(data\[\d+\]|last|drop|valid|ready))$", "east"),
    (r"wb_in\[\d+\]$", "north"),
    (r"(wb_out\[\d+\]|det_clk|fab_clk|det_rst_n|scan_(clk|en|mode|in\[\d+\]|out\[\d+\]))$", "south"),
]
CHAIN_DOMAINS = {0: "det", 1: "det", 2: "det", 3: "det", 4: "det", 5: "det", 6: "fab", 7: "adc"}
GROUPS = ["utilization", "band", "layers", "chains", "regions"]
WB_STAGES = ("wb_stage1", "wb_stage2")


def read_settings(path):
    """Return the exported variables of a make settings file."""
    settings = {}
    text = open(path).read().replace("\\\n", " ")
    for match in re.finditer(r"^export\s+(\w+)\s*\??=\s*(.*)$", text, re.M):
        settings[match.group(1)] = match.group(2).strip()
    return settings


def read_lefs(paths):
    """Return the class, size and pin directions of every LEF macro, and the site height."""
    macros = {}
    site_height = None
    for path in paths:
        text = open(path).read()
        for match in re.finditer(r"^MACRO (\S+)(.*?)^END \1", text, re.M | re.S):
            body = match.group(2)
            size = re.search(r"SIZE ([\d.]+) BY ([\d.]+)", body)
            pins = dict(re.findall(r"PIN (\S+)\s+DIRECTION (\w+)", body))
            kind = re.search(r"^\s*CLASS (\w+)", body, re.M)
            macros[match.group(1)] = {"size": (float(size.group(1)), float(size.group(2))), "pins": pins,
                                      "class": kind.group(1) if kind else None}
        site = re.search(r"^SITE asap7sc7p5t.*?SIZE [\d.]+ BY ([\d.]+)", text, re.M | re.S)
        if site:
            site_height = float(site.group(1))
    return macros, site_height


def section(text, name):
    match = re.search(r"^%s \d+ ;(.*?)^END %s" % (name, name), text, re.M | re.S)
    return match.group(1) if match else ""


def plain(name):
    return name.replace("\\", "")


def read_def(path):
    """Read the parts of a DEF that the checks need."""
    text = open(path).read()
    design = {}
    scale = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [int(v) / scale for v in re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups()]
    design["die"] = die
    design["rows"] = [
        (float(x) / scale, float(y) / scale, int(count) * float(step) / scale)
        for x, y, count, step in re.findall(r"^ROW \S+ \S+ (-?\d+) (-?\d+) \S+ DO (\d+) BY 1 STEP (\d+) 0", text, re.M)]
    design["components"] = {}
    for match in re.finditer(r"^\s*- (\S+) (\S+)(.*?);", section(text, "COMPONENTS"), re.M | re.S):
        place = re.search(r"\+ (PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\w+)", match.group(3))
        entry = {"master": match.group(2), "place": None}
        if place:
            entry["place"] = (int(place.group(2)) / scale, int(place.group(3)) / scale, place.group(4))
        design["components"][plain(match.group(1))] = entry
    design["pins"] = {}
    for match in re.finditer(r"^\s*- (\S+) \+ NET \S+(.*?);", section(text, "PINS"), re.M | re.S):
        body = match.group(2)
        if re.search(r"\+ USE (POWER|GROUND)", body):
            continue
        layer = re.search(r"\+ LAYER (\w+)", body)
        place = re.search(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", body)
        design["pins"][plain(match.group(1))] = {
            "layer": layer.group(1) if layer else None,
            "place": (int(place.group(1)) / scale, int(place.group(2)) / scale) if place else None}
    design["blockages"] = [
        tuple(int(v) / scale for v in match)
        for match in re.findall(r"- PLACEMENT[^;]*?RECT \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", section(text, "BLOCKAGES"))]
    design["nets"] = {}
    for match in re.finditer(r"^\s*- (\S+)(.*?);", section(text, "NETS"), re.M | re.S):
        design["nets"][plain(match.group(1))] = [
            (plain(inst), pin) for inst, pin in re.findall(r"\( (\S+) (\S+) \)", match.group(2))]
    design["regions"] = {}
    for match in re.finditer(r"^\s*- (\S+)(.*?);", section(text, "REGIONS"), re.M | re.S):
        design["regions"][match.group(1)] = [
            tuple(int(v) / scale for v in rect)
            for rect in re.findall(r"\( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", match.group(2))]
    special = section(text, "SPECIALNETS")
    design["special_layers"] = set(re.findall(r"(?:ROUTED|NEW) (\w+) \d+", special))
    return design


class Checker:
    def __init__(self):
        self.failures = []
        self.group = None

    def expect(self, condition, message):
        if not condition:
            self.failures.append((self.group, message))
            print("check_floorplan: FAIL %s" % message)
        return condition


def core_of(design, margin):
    x0, y0, x1, y1 = design["die"]
    return (x0 + margin, y0 + margin, x1 - margin, y1 - margin)


def check_utilization(check, floorplan, design, macros, settings):
    print("check_floorplan: utilization at the floorplan, with the spare cells of the placed design")
    target = float(settings["CORE_UTILIZATION"])
    check.expect(target == 53, "CORE_UTILIZATION is %s, the plan asks for 53" % target)
    core = core_of(floorplan, float(settings["CORE_MARGIN"]))
    area = 0.0
    for name, component in floorplan["components"].items():
        if component["master"].startswith("TAPCELL"):
            continue
        width, height = macros[component["master"]]["size"]
        area += width * height
    # The spare cells come after the floorplan, which does not hold them.
    prefix = settings["SPARE_PREFIX"]
    spare_area = 0.0
    spares = 0
    for name, component in design["components"].items():
        if name.startswith(prefix):
            width, height = macros[component["master"]]["size"]
            spare_area += width * height
            spares += 1
    check.expect(not [name for name in floorplan["components"] if name.startswith(prefix)],
                 "the floorplan already holds cells under %s" % prefix)
    print("check_floorplan: %d spare cells of %.1f um2 added" % (spares, spare_area))
    area += spare_area
    utilization = 100.0 * area / ((core[2] - core[0]) * (core[3] - core[1]))
    print("check_floorplan: %.2f%% of the core" % utilization)
    # Once the outline is frozen, a later netlist must fit it at no more than the target.
    # The target itself was met by the netlist that sized the outline.
    if settings.get("CORE_FROZEN") == "1":
        check.expect(utilization <= target + 0.5,
                     "utilization %.2f%% is above %.1f%% in the frozen outline" % (utilization, target + 0.5))
        if utilization < target - 0.5:
            print("check_floorplan: note: %.2f%% lies below the target in the frozen outline" % utilization)
    else:
        check.expect(abs(utilization - target) <= 0.5,
                     "utilization %.2f%% is not within 0.5 of %.0f%%" % (utilization, target))


def macro_box(component, macros):
    x, y, orient = component["place"]
    width, height = macros[component["master"]]["size"]
    if DEF_ORIENT[orient] in ("R90", "R270", "MXR90", "MYR90"):
        width, height = height, width
    return (x, y, x + width, y + height)


def check_macros(check, design, macros, settings):
    print("check_floorplan: macro band, order and orientation")
    core = core_of(design, float(settings["CORE_MARGIN"]))
    boxes = []
    for name, orient in PLAN_ORDER:
        component = design["components"].get(name)
        if not check.expect(component is not None and component["place"], "macro %s is missing or unplaced" % name):
            return
        check.expect(DEF_ORIENT[component["place"][2]] == orient,
                     "%s is %s, the plan has %s" % (name, DEF_ORIENT[component["place"][2]], orient))
        boxes.append((name, macro_box(component, macros)))
    for (name, box), (other, next_box) in zip(boxes, boxes[1:]):
        check.expect(box[2] <= next_box[0], "%s does not lie west of %s" % (name, other))
    band_bottom = min(box[1] for name, box in boxes if "forward" not in name)
    for name, box in boxes:
        inside = core[0] - 1e-3 <= box[0] and box[2] <= core[2] + 1e-3 and core[1] - 1e-3 <= box[1] and box[3] <= core[3] + 1e-3
        check.expect(inside, "%s lies outside the core" % name)
        if "forward" in name:
            check.expect(abs(box[1] - band_bottom) < 0.3, "%s is not at the south of its slot" % name)
        else:
            check.expect(core[3] - box[3] < 0.3, "%s is not flush with the north edge" % name)
    check.expect(abs(boxes[0][1][0] - core[0]) < 0.3, "the band does not start at the west edge")
    check.expect(abs(boxes[-1][1][2] - core[2]) < 0.3, "the band does not end at the east edge")

    # channels between facing pin edges
    channel = float(settings["MACRO_CHANNEL"])
    for index, (name, box) in enumerate(boxes):
        orient = PLAN_ORDER[index][1]
        if orient == "R180":
            gap = boxes[index + 1][1][0] - box[2]
            check.expect(gap >= channel - 0.05, "%s has a channel of %.2f um on its pin edge" % (name, gap))
        elif index == 0 or PLAN_ORDER[index - 1][1] != "R180":
            gap = box[0] - boxes[index - 1][1][2]
            check.expect(gap >= channel - 0.05, "%s has a channel of %.2f um on its pin edge" % (name, gap))
    return boxes


def check_keepouts(check, design, macros, settings, boxes, site_height):
    print("check_floorplan: keep-outs around the memories")
    halo = float(settings["MACRO_HALO"])
    for x, y, width in design["rows"]:
        row = (x, y, x + width, y + site_height)
        for name, box in boxes:
            clear = (row[2] <= box[0] - halo + 1e-3 or row[0] >= box[2] + halo - 1e-3
                     or row[3] <= box[1] - halo + 1e-3 or row[1] >= box[3] + halo - 1e-3)
            check.expect(clear, "a row at (%.2f, %.2f) comes within the keep-out of %s" % (x, y, name))
        check.expect(width >= float(settings["ROW_MIN_WIDTH"]) - 1e-3, "a row at (%.2f, %.2f) is only %.2f um wide" % (x, y, width))
    covered = 0
    for first, second in zip(boxes, boxes[1:]):
        left, right = first[1][2], second[1][0]
        if right - left < 0.1:
            continue
        middle = (left + right) / 2
        if any(b[0] <= middle <= b[2] and b[3] > max(first[1][1], second[1][1]) for b in design["blockages"]):
            covered += 1
        else:
            check.expect(False, "the opening between %s and %s has no placement blockage" % (first[0], second[0]))
    print("check_floorplan: %d openings of the band blocked" % covered)


def check_pins(check, design, settings, boxes):
    print("check_floorplan: pin sides and layers")
    x0, y0, x1, y1 = design["die"]
    horizontal = settings["IO_PLACER_H"].split()
    vertical = settings["IO_PLACER_V"].split()
    pocket = [box for name, box in boxes if "forward" in name][0]
    pocket_west = [box for name, box in boxes][5][2]
    counted = 0
    for name, pin in design["pins"].items():
        side = next((s for pattern, s in PIN_SIDES if re.match(pattern, name)), None)
        if not check.expect(side is not None, "port %s has no side in the plan" % name):
            continue
        if not check.expect(pin["place"] is not None, "port %s is not placed" % name):
            continue
        x, y = pin["place"]
        actual = min((("west", abs(x - x0)), ("east", abs(x1 - x)), ("south", abs(y - y0)), ("north", abs(y1 - y))),
                     key=lambda entry: entry[1])[0]
        check.expect(actual == side, "port %s is on the %s edge, the plan has %s" % (name, actual, side))
        layers = horizontal if side in ("west", "east") else vertical
        check.expect(pin["layer"] in layers, "port %s is on %s, not on %s" % (name, pin["layer"], " or ".join(layers)))
        if name.startswith("wb_"):
            check.expect(pocket_west - 0.1 <= x <= pocket[2] + 0.1, "port %s lies outside the pocket's span" % name)
        counted += 1
    clocks = [design["pins"].get(name, {}).get("place") for name in ("det_clk", "fab_clk")]
    if check.expect(all(clocks), "det_clk and fab_clk are not both placed"):
        middle = (x0 + x1) / 2
        check.expect(abs(clocks[0][0] - clocks[1][0]) < 2.0, "det_clk and fab_clk are not side by side")
        check.expect(all(abs(c[0] - middle) < 5.0 for c in clocks), "det_clk and fab_clk are not at the middle of the south edge")
    print("check_floorplan: %d ports looked at" % counted)


def check_layers(check, design, settings):
    print("check_floorplan: routing and supply layers")
    check.expect(settings["MAX_ROUTING_LAYER"] == "M7", "MAX_ROUTING_LAYER is %s, not M7" % settings["MAX_ROUTING_LAYER"])
    allowed = {"M%d" % level for level in range(1, 8)}
    vias = {layer for layer in design["special_layers"] if not layer.startswith("M")}
    high = sorted(layer for layer in design["special_layers"] - vias if layer not in allowed)
    check.expect(not high, "supply wires above M7: %s" % ", ".join(high))
    check.expect("M7" in design["special_layers"], "the grid has no M7 straps")


def overlap(box, other):
    """Tell whether two boxes share area. Boxes that only touch do not."""
    return box[0] < other[2] and other[0] < box[2] and box[1] < other[3] and other[1] < box[3]


def check_regions(check, design, macros):
    print("check_floorplan: placement regions")
    regions = design["regions"]
    if not check.expect(regions, "the DEF has no placement regions"):
        return
    engines = sorted((name for name in regions if re.match(r"engine\d+$", name)), key=lambda n: int(n[6:]))
    if check.expect(engines, "the DEF has no engine regions"):
        check.expect(engines == ["engine%d" % index for index in range(len(engines))],
                     "the engine regions are not engine0 to engine%d" % (len(engines) - 1))
    for stage in WB_STAGES:
        check.expect(stage in regions, "the DEF has no region %s" % stage)

    # look for regions that share area with another region or a memory
    boxes = [("region " + name, box) for name, rects in sorted(regions.items()) for box in rects]
    memories = [("macro " + name, macro_box(component, macros))
                for name, component in sorted(design["components"].items())
                if macros.get(component["master"], {}).get("class") == "BLOCK" and component["place"]]
    for index, (name, box) in enumerate(boxes):
        for other, other_box in boxes[index + 1:] + memories:
            if other != name and overlap(box, other_box):
                check.expect(False, "%s at (%.2f %.2f %.2f %.2f) overlaps %s" % ((name,) + box + (other,)))

    # keep the engines in order west of the corridor
    stages = [box for stage in WB_STAGES for box in regions.get(stage, [])]
    if not stages:
        return
    corridor = min(box[0] for box in stages)
    east = None
    for name in engines:
        west = min(box[0] for box in regions[name])
        check.expect(max(box[2] for box in regions[name]) <= corridor + 1e-3,
                     "region %s reaches east of the corridor at %.2f um" % (name, corridor))
        check.expect(east is None or west >= east - 1e-3, "region %s does not lie east of the engine before it" % name)
        east = max(box[2] for box in regions[name])
    print("check_floorplan: %d regions looked at, %d of them engines, corridor at %.2f um"
          % (len(regions), len(engines), corridor))


def trace_domain(net, drivers, design, cache):
    """Follow a clock net back to its root mux and name the domain."""
    seen = []
    while net not in cache:
        seen.append(net)
        driver = drivers.get(net)
        if driver is None:
            cache[net] = None
            break
        inst, pin = driver
        root = re.match(r"u_(det|fab|adc)_clock_mux\.", inst)
        if root:
            cache[net] = root.group(1)
            break
        inputs = [p for p in design["inst_inputs"].get(inst, []) if p[1] in ("A", "CLK")]
        if not inputs:
            cache[net] = None
            break
        net = inputs[0][0]
    for name in seen:
        cache[name] = cache[net]
    return cache[net]


def check_chains(check, design, macros, settings):
    print("check_floorplan: scan chains")
    drivers = {}
    loads = {}
    inst_inputs = {}
    inst_nets = {}
    for net, terms in design["nets"].items():
        for inst, pin in terms:
            if inst == "PIN":
                continue
            direction = macros[design["components"][inst]["master"]]["pins"].get(pin, "INPUT")
            inst_nets.setdefault(inst, {})[pin] = net
            if direction == "OUTPUT":
                drivers[net] = (inst, pin)
            else:
                loads.setdefault(net, []).append((inst, pin))
                inst_inputs.setdefault(inst, []).append((net, pin))
    design["inst_inputs"] = inst_inputs
    port_nets = {pin: net for net, terms in design["nets"].items() for inst, pin in terms if inst == "PIN"}
    # Spare flops stand on their group's tie until a fix takes them, so no chain holds them.
    prefix = settings["SPARE_PREFIX"]
    scan_flops = {name for name, c in design["components"].items()
                  if c["master"].startswith("SDFH") and not name.startswith(prefix)}
    print("check_floorplan: %d spare flops under %s left out of the chains"
          % (sum(1 for name, c in design["components"].items() if c["master"].startswith("SDFH")) - len(scan_flops),
             prefix))
    cache = {}
    on_chains = set()
    for chain, domain in CHAIN_DOMAINS.items():
        net = port_nets.get("scan_in[%d]" % chain)
        if not check.expect(net is not None, "scan_in[%d] is not connected" % chain):
            continue
        length = 0
        domains = set()
        while True:
            shift_loads = [inst for inst, pin in loads.get(net, []) if pin == "SI"]
            if not shift_loads:
                break
            if not check.expect(len(shift_loads) == 1, "chain %d forks at net %s" % (chain, net)):
                break
            flop = shift_loads[0]
            if not check.expect(flop not in on_chains, "chain %d loops at %s" % (chain, flop)):
                break
            on_chains.add(flop)
            domains.add(trace_domain(inst_nets[flop].get("CLK"), drivers, design, cache))
            length += 1
            net = inst_nets[flop].get("QN")
            if net is None:
                break
        check.expect(port_nets.get("scan_out[%d]" % chain) == net, "chain %d does not end at scan_out[%d]" % (chain, chain))
        check.expect(domains == {domain}, "chain %d holds flops of %s, the plan has %s" % (chain, sorted(map(str, domains)), domain))
        print("check_floorplan: chain %d on %s_clk, %d flops" % (chain, domain, length))
    check.expect(on_chains == scan_flops, "%d scan flops are on no chain" % len(scan_flops - on_chains))
    synchronizers = [name for name, c in design["components"].items() if re.search(r"\.stage[12]\$", name)]
    check.expect(synchronizers, "no synchronizer flops were found")
    check.expect(not [name for name in synchronizers if name in scan_flops],
                 "synchronizer flops were made scan flops")
    print("check_floorplan: %d synchronizer flops kept off the chains" % len(synchronizers))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True, help="placed design")
    parser.add_argument("--floorplan", required=True, help="DEF written at the floorplan")
    parser.add_argument("--settings", required=True, help="the flow's settings")
    parser.add_argument("--only", nargs="+", choices=GROUPS, default=GROUPS, help="groups of checks to run, all by default")
    arguments = parser.parse_args()

    settings = read_settings(arguments.settings)
    platform = os.path.expandvars(settings["PLATFORM_DIR"].replace("$(FLOW_HOME)", "$FLOW_HOME"))
    lefs = [os.path.join(platform, "lef", name) for name in os.listdir(os.path.join(platform, "lef"))
            if re.match(r"(asap7sc7p5t_28_[RL]_1x|fakeram7_(2048x39|256x256))", name)]
    macros, site_height = read_lefs(lefs)
    print("check_floorplan: reading %s and %s" % (arguments.floorplan, arguments.def_file))
    floorplan = read_def(arguments.floorplan)
    design = read_def(arguments.def_file)

    check = Checker()
    groups = [group for group in GROUPS if group in arguments.only]
    for group in groups:
        check.group = group
        if group == "utilization":
            check_utilization(check, floorplan, design, macros, settings)
        elif group == "band":
            boxes = check_macros(check, design, macros, settings)
            if boxes:
                check_keepouts(check, design, macros, settings, boxes, site_height)
                check_pins(check, design, settings, boxes)
        elif group == "layers":
            check_layers(check, design, settings)
        elif group == "chains":
            check_chains(check, design, macros, settings)
        elif group == "regions":
            check_regions(check, design, macros)

    # print one result line per group
    for group in groups:
        faults = sum(1 for failed, _ in check.failures if failed == group)
        result("floorplan_" + group, faults, 0, faults == 0)
    if check.failures:
        print("check_floorplan: %d faults" % len(check.failures))
        return 1
    print("check_floorplan: passed")
    return 0


if __name__ == "__main__":
    sys.exit(main())
