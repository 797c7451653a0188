#!/usr/bin/env python3
"""Abstract of the block against its final DEF"""

import argparse
import re
import sys


def read_def_pins(path):
    """Die size and each pin's direction, use and shapes, in microns"""
    pins = {}
    units = die = None
    with open(path) as layout:
        text = layout.read()
    units = int(re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M).group(1))
    x0, y0, x1, y1 = map(int, re.search(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \) ;", text, re.M).groups())
    die = ((x1 - x0) / units, (y1 - y0) / units)
    section = re.search(r"^PINS \d+ ;\n(.*?)^END PINS", text, re.M | re.S).group(1)
    for entry in re.split(r"\n\s*- ", "\n" + section)[1:]:
        name = entry.split()[0]
        direction = re.search(r"\+ DIRECTION (\w+)", entry).group(1)
        use = re.search(r"\+ USE (\w+)", entry).group(1)
        shapes = []
        for port in entry.split("+ PORT")[1:]:
            place = re.search(r"\+ (?:PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\w+)", port)
            if place.group(3) != "N":
                sys.exit(f"views: pin {name} is placed {place.group(3)}, which this check does not turn")
            px, py = int(place.group(1)), int(place.group(2))
            for layer, a, b, c, d in re.findall(
                    r"\+ LAYER (\w+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", port):
                shapes.append((layer, tuple(round((value + offset) / units, 4) for value, offset in
                                            zip(map(int, (a, b, c, d)), (px, py, px, py)))))
        pins[name] = (direction, use, sorted(shapes))
    return die, pins


def read_lef(path):
    """Macro size, each pin's direction, use and shapes, and the obstructed layers"""
    with open(path) as abstract:
        text = abstract.read()
    size = tuple(map(float, re.search(r"^\s*SIZE ([\d.]+) BY ([\d.]+) ;", text, re.M).groups()))
    pins = {}
    for name, body in re.findall(r"^\s*PIN (\S+)\n(.*?)^\s*END \1\s*$", text, re.M | re.S):
        direction = re.search(r"DIRECTION (\w+)", body).group(1)
        use = re.search(r"USE (\w+)", body).group(1)
        shapes = []
        layer = None
        for line in body.splitlines():
            found = re.match(r"\s*LAYER (\w+) ;", line)
            if found:
                layer = found.group(1)
            found = re.match(r"\s*RECT\s+(\S+) (\S+) (\S+) (\S+) ;", line)
            if found:
                shapes.append((layer, tuple(round(float(value), 4) for value in found.groups())))
        pins[name] = (direction, use, sorted(shapes))
    obstructions = {}
    block = re.search(r"^\s*OBS\n(.*?)^\s*END\s*$", text, re.M | re.S)
    if block:
        layer = None
        for line in block.group(1).splitlines():
            found = re.match(r"\s*LAYER (\w+) ;", line)
            if found:
                layer = found.group(1)
            found = re.match(r"\s*RECT\s+(\S+) (\S+) (\S+) (\S+) ;", line)
            if found:
                obstructions.setdefault(layer, []).append(tuple(float(value) for value in found.groups()))
    return size, pins, obstructions


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--lef", required=True)
    parser.add_argument("--def", dest="layout", required=True)
    parser.add_argument("--supply-layer", required=True)
    parser.add_argument("--routing-layers", required=True, help="layers that must be blocked, apart by spaces")
    options = parser.parse_args()

    die, def_pins = read_def_pins(options.layout)
    size, lef_pins, obstructions = read_lef(options.lef)
    faults = []

    # outline
    if size != die:
        faults.append(f"size {size} differs from the die {die}")

    # every pin with its direction, use and shapes as placed
    for name, (direction, use, shapes) in sorted(def_pins.items()):
        if name not in lef_pins:
            faults.append(f"pin {name} is missing")
            continue
        lef_direction, lef_use, lef_shapes = lef_pins[name]
        if (lef_direction, lef_use) != (direction, use):
            faults.append(f"pin {name} is {lef_direction} {lef_use}, not {direction} {use}")
        if lef_shapes != shapes:
            faults.append(f"pin {name} has {len(lef_shapes)} shapes unlike its {len(shapes)} in the DEF")
    for name in sorted(set(lef_pins) - set(def_pins)):
        faults.append(f"pin {name} is not in the DEF")

    # supply pins on the top layer only
    supplies = {name: pins for name, pins in def_pins.items() if pins[1] in ("POWER", "GROUND")}
    if sorted(pins[1] for pins in supplies.values()) != ["GROUND", "POWER"]:
        faults.append(f"expected one power and one ground pin, found {sorted(supplies)}")
    for name in supplies:
        layers = {layer for layer, _ in lef_pins.get(name, ("", "", []))[2]}
        if layers != {options.supply_layer}:
            faults.append(f"supply pin {name} lies on {sorted(layers)}, not on {options.supply_layer} alone")

    # every routing layer blocked over the whole block
    whole = (0.0, 0.0) + die
    for layer in options.routing_layers.split():
        if whole not in obstructions.get(layer, []):
            faults.append(f"layer {layer} is not blocked over the whole block")
    above = [layer for layer in obstructions if re.fullmatch(r"M(\d+)", layer)
             and layer not in options.routing_layers.split()]
    if above:
        faults.append(f"layers {above} are blocked but lie above the block's routing")

    signal = sum(1 for pins in def_pins.values() if pins[1] not in ("POWER", "GROUND"))
    for fault in faults[:20]:
        print(f"views: abstract: {fault}")
    if faults:
        print(f"views: FAIL abstract {options.lef}, {len(faults)} faults")
        return 1
    straps = sum(len(lef_pins[name][2]) for name in supplies)
    print(f"views: PASS abstract {options.lef}, {signal} signal pins as placed, {straps} supply straps on "
          f"{options.supply_layer}, {len(options.routing_layers.split())} layers blocked")
    return 0


if __name__ == "__main__":
    sys.exit(main())
