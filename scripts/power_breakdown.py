#!/usr/bin/env python3
"""Power by group and by unit from the sign-off's per-instance report."""

import argparse
import collections
import re
import sys
import tomllib

UNITS = [
    ("ingest", re.compile(r"^u_ingest\.")),
    ("sample buffer", re.compile(r"^u_sample_buffer\.")),
    ("trellis engine 0", re.compile(r"^g_engine\[0\]\.")),
    ("trellis engine 1", re.compile(r"^g_engine\[1\]\.")),
    ("trellis engine 2", re.compile(r"^g_engine\[2\]\.")),
    ("trellis engine 3", re.compile(r"^g_engine\[3\]\.")),
    ("offset smoother", re.compile(r"^u_offset_smoother\.")),
    ("llr store", re.compile(r"^u_llr_store\.")),
    ("output stage", re.compile(r"^u_output_stage\.")),
    ("wb pipe", re.compile(r"^u_wb_pipe\.")),
]
CLOCK_PORTS = ["det_clk", "fab_clk", "adc_clk", "scan_clk"]
OUTPUT_PINS = {"Y", "GCLK", "Q", "QN", "CON", "SN"}


def read_instances(path):
    rows = []
    with open(path) as table:
        header = table.readline().rstrip("\n").split("\t")
        for line in table:
            fields = dict(zip(header, line.rstrip("\n").split("\t")))
            rows.append((fields["instance"], fields["cell"], float(fields["internal_w"]),
                         float(fields["switching_w"]), float(fields["leakage_w"]),
                         float(fields["total_w"])))
    return rows


def read_netlist(path):
    """Return the cell of each instance and the (instance, pin) pairs on each net."""
    text = open(path).read()
    cells = {}
    sinks = collections.defaultdict(list)
    drivers = {}
    pattern = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.M | re.S)
    for match in pattern.finditer(text):
        cell, name, body = match.groups()
        if cell in ("module", "input", "output", "wire", "assign"):
            continue
        name = name.lstrip("\\")
        cells[name] = cell
        for pin, net in re.findall(r"\.(\w+)\((\\\S+\s|[^)]*)\)", body):
            net = net.strip().lstrip("\\")
            if not net:
                continue
            if pin in OUTPUT_PINS:
                drivers.setdefault(net, []).append((name, pin))
            else:
                sinks[net].append((name, pin))
    return cells, sinks, drivers


def clock_network(cells, sinks, outputs):
    """Cells between the clock ports and the register clock pins."""
    network = set()
    pending = list(CLOCK_PORTS)
    seen = set(pending)
    while pending:
        net = pending.pop()
        for name, pin in sinks.get(net, []):
            cell = cells[name]
            if re.match(r"(S?DF|fakeram|DHL|DLL)", cell):
                continue
            if cell.startswith("ICG") and pin != "CLK":
                continue
            network.add(name)
            for out_net in outputs[name]:
                if out_net not in seen:
                    seen.add(out_net)
                    pending.append(out_net)
    return network


def group_of(name, cell, clock_cells):
    if name in clock_cells:
        return "clock network"
    if cell.startswith("fakeram"):
        return "macro"
    if re.match(r"(S?DF|DHL|DLL|ICG)", cell):
        return "sequential"
    return "combinational"


def unit_of(name, clock_cells):
    if name in clock_cells:
        return "clock tree"
    for unit, pattern in UNITS:
        if pattern.match(name):
            return unit
    return "other"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("instances", help="per-instance power table of the sign-off")
    parser.add_argument("netlist", help="routed netlist of the same run")
    parser.add_argument("limits", help="limits file that states the macro powers")
    parser.add_argument("--reported", type=float, help="total power the sign-off reported, mW")
    arguments = parser.parse_args()

    print(f"reading {arguments.instances}", file=sys.stderr)
    rows = read_instances(arguments.instances)
    print(f"reading {arguments.netlist}", file=sys.stderr)
    cells, sinks, drivers = read_netlist(arguments.netlist)
    outputs = collections.defaultdict(list)
    for net, pins in drivers.items():
        for name, _ in pins:
            outputs[name].append(net)
    clock_cells = clock_network(cells, sinks, outputs)
    print(f"clock network: {len(clock_cells)} cells", file=sys.stderr)

    with open(arguments.limits, "rb") as limits_file:
        stated = tomllib.load(limits_file)["power"]["macro_mw"]

    # sum by group and by unit
    groups = collections.defaultdict(lambda: [0.0, 0.0, 0.0, 0.0, 0])
    units = collections.defaultdict(lambda: [0.0, 0.0, 0.0, 0])
    for name, cell, internal, switching, leakage, total in rows:
        if total == 0.0 and cell.startswith(("FILLER", "TAP", "DECAP")):
            continue
        group = groups[group_of(name, cell, clock_cells)]
        group[0] += internal * 1e3
        group[1] += switching * 1e3
        group[2] += leakage * 1e3
        group[4] += 1
        unit = units[unit_of(name, clock_cells)]
        if cell.startswith("fakeram"):
            unit[1] += total * 1e3
            unit[2] += stated.get(cell, 0.0)
            group[3] += stated.get(cell, 0.0)
        else:
            unit[0] += total * 1e3
        unit[3] += 1

    # print the group table
    print("group\tcells\tinternal_mw\tswitching_mw\tleakage_mw\tstated_mw\ttotal_mw")
    grand = 0.0
    for name in ["clock network", "sequential", "combinational", "macro"]:
        internal, switching, leakage, extra, count = groups[name]
        total = internal + switching + leakage + extra
        grand += total
        print(f"{name}\t{count}\t{internal:.3f}\t{switching:.3f}\t{leakage:.3f}\t{extra:.3f}\t{total:.3f}")
    leakage_total = sum(group[2] for group in groups.values())
    print(f"leakage (in the rows above)\t\t\t\t{leakage_total:.3f}\t\t")
    print(f"total\t\t\t\t\t\t{grand:.3f}")

    # print the unit table
    print()
    print("unit\tcells\tcells_mw\tmacro_liberty_mw\tmacro_stated_mw\ttotal_mw")
    for name in [unit for unit, _ in UNITS] + ["clock tree", "other"]:
        cell_power, macro_power, extra, count = units[name]
        print(f"{name}\t{count}\t{cell_power:.3f}\t{macro_power:.3f}\t{extra:.3f}\t"
              f"{cell_power + macro_power + extra:.3f}")
    unit_total = sum(sum(unit[:3]) for unit in units.values())
    print(f"total\t\t\t\t\t{unit_total:.3f}")

    # reconcile with the reported figure
    if arguments.reported is not None:
        print()
        print(f"reported {arguments.reported:.3f} mW, summed {grand:.3f} mW, "
              f"difference {grand - arguments.reported:+.4f} mW")


if __name__ == "__main__":
    main()
