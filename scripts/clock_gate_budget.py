#!/usr/bin/env python3
"""Clock gate delay, gating slack and saving from the kit's Liberty tables."""

import argparse
import bisect
import gzip
import json
import os
import re
import sys

GATES = ["ICGx1", "ICGx2", "ICGx2p67DC", "ICGx3", "ICGx4", "ICGx4DC", "ICGx5",
         "ICGx5p33DC", "ICGx6p67DC", "ICGx8DC"]
FLOP = "SDFHx1_ASAP7_75t_R"
PLAIN_FLOP = "DFFHQNx1_ASAP7_75t_R"
LEAF_BUFFER = "BUFx16f_ASAP7_75t_L"


class Group:
    def __init__(self, kind, args):
        self.kind = kind
        self.args = args
        self.attributes = {}
        self.children = []

    def find(self, kind, name=None):
        return [child for child in self.children
                if child.kind == kind and (name is None or child.args[:1] == [name])]


TOKEN = re.compile(r'"(?:[^"\\]|\\.)*"|[A-Za-z0-9_.+\-!*]+|[(){}:;,]')


def parse_group(tokens, position):
    """Parse one group from its keyword to its closing brace."""
    kind = tokens[position]
    position += 2
    args = []
    while tokens[position] != ")":
        if tokens[position] != ",":
            args.append(tokens[position].strip('"'))
        position += 1
    position += 2
    group = Group(kind, args)
    while tokens[position] != "}":
        name = tokens[position]
        if tokens[position + 1] == ":":
            group.attributes[name] = tokens[position + 2].strip('"')
            position += 4 if tokens[position + 3] == ";" else 3
        elif tokens[position + 1] == "(":
            end = position + 2
            depth = 1
            while depth:
                depth += {"(": 1, ")": -1}.get(tokens[end], 0)
                end += 1
            if end < len(tokens) and tokens[end] == "{":
                child, position = parse_group(tokens, position)
                group.children.append(child)
            else:
                values = [token.strip('"') for token in tokens[position + 2:end - 1] if token != ","]
                group.attributes[name] = values
                position = end + (1 if end < len(tokens) and tokens[end] == ";" else 0)
        else:
            position += 1
    return group, position + 1


def read_cells(path, names):
    """Return the named cells of a Liberty file, parsed."""
    opener = gzip.open if path.endswith(".gz") else open
    with opener(path, "rt") as library:
        text = library.read().replace("\\\n", " ")
    cells = {}
    for name in names:
        start = text.find(f"cell ({name})")
        if start < 0:
            raise SystemExit(f"{name} is not in {path}")
        depth = 0
        end = text.index("{", start)
        for end in range(end, len(text)):
            depth += {"{": 1, "}": -1}.get(text[end], 0)
            if depth == 0:
                break
        tokens = TOKEN.findall(text[start:end + 1])
        cells[name], _ = parse_group(tokens, 0)
    return cells


def numbers(values):
    return [[float(item) for item in row.split(",")] for row in values]


def lookup(table, first, second=None):
    """Interpolate a one- or two-index table, extrapolating at its edges."""
    rows = numbers(table.attributes["values"])
    if "index_1" not in table.attributes:
        return rows[0][0]
    index_1 = [float(item) for item in table.attributes["index_1"][0].split(",")]
    if "index_2" not in table.attributes:
        values = rows[0] if len(rows) == 1 else [row[0] for row in rows]
        return interpolate(index_1, values, first)
    index_2 = [float(item) for item in table.attributes["index_2"][0].split(",")]
    column = [interpolate(index_2, row, second) for row in rows]
    return interpolate(index_1, column, first)


def interpolate(axis, values, point):
    if len(axis) == 1:
        return values[0]
    upper = min(max(bisect.bisect_left(axis, point), 1), len(axis) - 1)
    lower = upper - 1
    fraction = (point - axis[lower]) / (axis[upper] - axis[lower])
    return values[lower] + fraction * (values[upper] - values[lower])


def pin(cell, name):
    return cell.find("pin", name)[0]


def pin_capacitance(cell, name):
    attributes = pin(cell, name).attributes
    return max(float(attributes.get(key, 0.0))
               for key in ("capacitance", "rise_capacitance", "fall_capacitance"))


def arc_delay(cell, output, related, kind, slew, load):
    """Worst delay of the arcs from related to output of one edge."""
    worst = 0.0
    for timing in pin(cell, output).find("timing"):
        if timing.attributes.get("related_pin") != related:
            continue
        for table in timing.find(kind):
            worst = max(worst, lookup(table, slew, load))
    return worst


def setup_time(cell, data, clock, data_slew, clock_slew):
    worst = 0.0
    for timing in pin(cell, data).find("timing"):
        if timing.attributes.get("timing_type") != "setup_rising":
            continue
        for kind in ("rise_constraint", "fall_constraint"):
            for table in timing.find(kind):
                worst = max(worst, lookup(table, data_slew, clock_slew))
    return worst


def energy_by_state(cell, name, slew, related=None, load=None):
    """Internal energy of a rise and a fall of a pin, by state, summed over its supply pins (fJ)."""
    states = {}
    for power in pin(cell, name).find("internal_power"):
        if power.attributes.get("related_pin") != related:
            continue
        when = power.attributes.get("when", "")
        for kind in ("rise_power", "fall_power"):
            for table in power.find(kind):
                states[when] = states.get(when, 0.0) + lookup(table, slew, load)
    return states


def mean_energy(states, keep):
    chosen = [energy for when, energy in states.items() if keep(when)]
    return sum(chosen) / len(chosen)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--lib-dir", default=os.path.join(os.environ.get("FLOW_HOME", ""),
                                                         "platforms/asap7/lib/NLDM"))
    parser.add_argument("--wire-per-flop", type=float, required=True,
                        help="leaf wire capacitance per clock pin, fF")
    parser.add_argument("--leaf-load", type=float, required=True,
                        help="typical load of the leaf buffer, fF")
    parser.add_argument("--clock-slew-ss", type=float, required=True, help="ps")
    parser.add_argument("--clock-slew-tt", type=float, required=True, help="ps")
    parser.add_argument("--data-slew-ss", type=float, default=40.0, help="ps")
    parser.add_argument("--voltage-tt", type=float, default=0.7)
    parser.add_argument("--banks", help="JSON list of banks to gate: name, flops, "
                        "flops_per_gate, load_fraction, clock_ghz, mux_mw")
    parser.add_argument("--counts", nargs="*", type=int, default=[16, 32, 63])
    arguments = parser.parse_args()
    lib = arguments.lib_dir

    # read the cells
    print("reading the kit's sequential and buffer tables", file=sys.stderr)
    gate_names = [f"{gate}_ASAP7_75t_L" for gate in GATES]
    gates_ss = read_cells(f"{lib}/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib", gate_names)
    gates_tt = read_cells(f"{lib}/asap7sc7p5t_SEQ_LVT_TT_nldm_220123.lib", gate_names)
    flops_ss = read_cells(f"{lib}/asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib", [FLOP, PLAIN_FLOP])
    flops_tt = read_cells(f"{lib}/asap7sc7p5t_SEQ_RVT_TT_nldm_220123.lib", [FLOP, PLAIN_FLOP])
    buffer_ss = read_cells(f"{lib}/asap7sc7p5t_INVBUF_LVT_SS_nldm_220122.lib.gz", [LEAF_BUFFER])

    # flop clock pin and setup at SS
    flop_pin = pin_capacitance(flops_ss[FLOP], "CLK")
    plain_pin = pin_capacitance(flops_ss[PLAIN_FLOP], "CLK")
    flop_setup = setup_time(flops_ss[FLOP], "D", "CLK", arguments.data_slew_ss,
                            arguments.clock_slew_ss)
    per_flop = flop_pin + arguments.wire_per_flop
    print(f"SS clock pin: {FLOP} {flop_pin:.3f} fF, {PLAIN_FLOP} {plain_pin:.3f} fF; "
          f"wire {arguments.wire_per_flop:.3f} fF a flop, so {per_flop:.3f} fF a flop")
    print(f"SS {FLOP} D setup {flop_setup:.1f} ps at {arguments.data_slew_ss:.0f} ps data and "
          f"{arguments.clock_slew_ss:.0f} ps clock slew")

    # leaf buffer at its load
    buffer_delay = arc_delay(buffer_ss[LEAF_BUFFER], "Y", "A", "cell_rise",
                             arguments.clock_slew_ss, arguments.leaf_load)
    print(f"SS {LEAF_BUFFER} A to Y rise {buffer_delay:.1f} ps at {arguments.leaf_load:.1f} fF")
    print()

    # gate delay and gating need by size
    print("gate\t" + "\t".join(f"delay_{count}_ps" for count in arguments.counts)
          + "\tslew_32_ps\tena_setup_ps\t" + "\t".join(f"need_{count}_ps" for count in arguments.counts))
    results = {}
    for gate, name in zip(GATES, gate_names):
        cell = gates_ss[name]
        setup = setup_time(cell, "ENA", "CLK", arguments.data_slew_ss, arguments.clock_slew_ss)
        delays = [arc_delay(cell, "GCLK", "CLK", "cell_rise", arguments.clock_slew_ss,
                            count * per_flop) for count in arguments.counts]
        needs = [delay + setup - flop_setup for delay in delays]
        slew = arc_delay(cell, "GCLK", "CLK", "rise_transition", arguments.clock_slew_ss,
                         32 * per_flop)
        results[gate] = {"delays": delays, "setup": setup, "needs": needs}
        print(gate + "\t" + "\t".join(f"{delay:.1f}" for delay in delays) + f"\t{slew:.1f}\t{setup:.1f}\t"
              + "\t".join(f"{need:.1f}" for need in needs))
    print()

    # clock energy at TT
    # The timer sums the VDD and VSS tables of a pin and weighs the states, so the
    # functional states (SE low) are averaged here the same way.
    flop_internal = mean_energy(energy_by_state(flops_tt[FLOP], "CLK", arguments.clock_slew_tt),
                                lambda when: "!SE" in when)
    flop_tt_pin = pin_capacitance(flops_tt[FLOP], "CLK")
    volts = arguments.voltage_tt
    flop_energy = flop_internal + (flop_tt_pin + arguments.wire_per_flop) * volts ** 2
    print(f"TT {FLOP} clock energy a cycle: internal {flop_internal:.3f} fJ, pin and wire "
          f"{(flop_tt_pin + arguments.wire_per_flop) * volts ** 2:.3f} fJ at {volts} V, "
          f"total {flop_energy:.3f} fJ")
    print("gate\tclk_internal_fJ\tclk_pin_fF\tidle_fJ\tpassing_fJ_at_32")
    gate_energy = {}
    for gate, name in zip(GATES, gate_names):
        cell = gates_tt[name]
        clock_states = energy_by_state(cell, "CLK", arguments.clock_slew_tt)
        internal = mean_energy(clock_states, lambda when: "!ENA * !SE" in when)
        clock_pin = pin_capacitance(cell, "CLK")
        idle = internal + clock_pin * volts ** 2
        passing = mean_energy(clock_states, lambda when: when.startswith("(ENA")) \
            + mean_energy(energy_by_state(cell, "GCLK", arguments.clock_slew_tt, "CLK",
                                          32 * per_flop), lambda when: when.startswith("(ENA"))
        arc = passing - internal
        gate_energy[gate] = {"idle": idle, "arc": arc}
        print(f"{gate}\t{internal:.3f}\t{clock_pin:.3f}\t{idle:.3f}\t{passing:.3f}")
    print()

    if not arguments.banks:
        return

    # saving of the selected banks
    with open(arguments.banks) as bank_file:
        banks = json.load(bank_file)
    print("bank\tflops\tgates\tgate\tload_fraction\tbelow_mw\tgates_mw\tmux_mw\tsaving_mw")
    total = 0.0
    for bank in banks:
        gate = bank["gate"]
        gates = -(-bank["flops"] // bank["flops_per_gate"]) * bank.get("groups", 1)
        rate = bank["clock_ghz"]
        below = bank["flops"] * bank.get("groups", 1) * flop_energy \
            * (1.0 - bank["load_fraction"]) * rate * 1e-3
        # A gate pays its idle clock energy in every cycle and more in the cycles it passes.
        own = gates * (gate_energy[gate]["idle"]
                       + bank["load_fraction"] * gate_energy[gate]["arc"]) * rate * 1e-3
        saving = below - own + bank.get("mux_mw", 0.0)
        total += saving
        print(f"{bank['name']}\t{bank['flops'] * bank.get('groups', 1)}\t{gates}\t{gate}\t"
              f"{bank['load_fraction']:.4f}\t{below:.3f}\t{own:.3f}\t{bank.get('mux_mw', 0.0):.3f}\t"
              f"{saving:.3f}")
    print(f"total saving\t\t\t\t\t\t\t\t{total:.3f}")


if __name__ == "__main__":
    main()
