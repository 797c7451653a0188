#!/usr/bin/env python3
"""Bad inputs for the own checks"""

import argparse
import os
import re
import shutil
import subprocess
import sys

from check_floorplan import read_settings
from netlist_sim import CLOCK_GATE, read_netlist
from own_common import CheckError, progress
from scan_shift import trace_chains
from spare_check import Spares, read_def, read_lef

CASES = "tests/cases/own_checks"


def make(target, **settings):
    """Run one check through make and return its exit status and output."""
    command = ["make", "--no-print-directory", target] + ["%s=%s" % item for item in settings.items()]
    done = subprocess.run(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
    return done.returncode, done.stdout


def script(*command):
    done = subprocess.run([sys.executable] + list(command), stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
    return done.returncode, done.stdout


def edit_instance(text, name, pin, net):
    """Reconnect one pin of a named instance in netlist text."""
    escaped = re.escape(name) + (" " if name.startswith("\\") else r"\b")
    match = re.search(r"^ \S+ " + escaped + r"\s*\((.*?)\);", text, re.M | re.S)
    if not match:
        raise SystemExit("test_own_checks: instance %s not found" % name)
    written = net + " " if net.startswith("\\") else net
    body, count = re.subn(r"\.%s\((?:\\\S+ |[^()])*\)" % pin, lambda _: ".%s(%s)" % (pin, written), match.group(1))
    if count != 1:
        raise SystemExit("test_own_checks: %s has no pin %s" % (name, pin))
    return text[:match.start(1)] + body + text[match.end(1):]


def add_statements(text, statements):
    """Add statements at the end of the netlist's module."""
    end = text.rindex("endmodule")
    return text[:end] + "".join(" %s\n" % statement for statement in statements) + text[end:]


def bad_netlists(netlist, folder, spare_prefix):
    """Write netlist copies with a flop out of shift, a cut chain, registers cut off from reset
    and clock gates that are shut in shift or enabled from an unreset flop."""
    progress("test_own_checks", "building bad netlists from %s" % netlist)
    _, instances, assigns = read_netlist(netlist)
    chains = trace_chains(instances, assigns, spare_prefix)
    text = open(netlist).read()
    pins = {name: pins for _, name, pins in instances}

    # take one flop of chain 3 out of shift: its scan enable is tied low
    flops = chains[3][0]
    shift_off = os.path.join(folder, "scan_enable_low.v")
    open(shift_off, "w").write(edit_instance(text, flops[len(flops) // 2], "SE", "1'b0"))

    # cut chain 5 in the middle
    flops = chains[5][0]
    cut = os.path.join(folder, "chain_cut.v")
    open(cut, "w").write(edit_instance(text, flops[len(flops) // 2], "SI", "1'b0"))

    # feed the beat port's drop register from its own output, so no reset reaches it
    drop = [name for name in pins if re.search(r"u_port\.beat_drop\b", name) and "QN" in pins[name]]
    if len(drop) != 1:
        raise SystemExit("test_own_checks: found %d drop registers of the beat port" % len(drop))
    unreset = os.path.join(folder, "drop_without_reset.v")
    open(unreset, "w").write(edit_instance(text, drop[0], "D", pins[drop[0]]["QN"]))

    # shut one inferred clock gate: enable and test enable tied low
    gates = sorted(name for master, name, _ in instances if CLOCK_GATE.match(master) and "clockgate" in name)
    if not gates:
        raise SystemExit("test_own_checks: %s has no inferred clock gate" % netlist)
    gate = gates[len(gates) // 2]
    shut = os.path.join(folder, "gate_shut.v")
    open(shut, "w").write(edit_instance(edit_instance(text, gate, "ENA", "1'b0"), gate, "SE", "1'b0"))

    # enable another gate from a toggling flop that no reset reaches
    gate = gates[0]
    toggled = edit_instance(text, gate, "ENA", "gate_enable_unreset")
    toggled = add_statements(toggled, [
        "wire gate_enable_unreset;",
        "DFFHQNx1_ASAP7_75t_R gate_enable_toggle (.CLK(%s), .D(gate_enable_unreset), .QN(gate_enable_unreset));"
        % (pins[gate]["CLK"] + " " if pins[gate]["CLK"].startswith("\\") else pins[gate]["CLK"])])
    gate_unreset = os.path.join(folder, "gate_enable_unreset.v")
    open(gate_unreset, "w").write(toggled)

    # give one gate a cell of the family that has no model of the project's
    master = next(master for master, name, _ in instances if name == gates[-1])
    escaped = re.escape(gates[-1]) + (" " if gates[-1].startswith("\\") else r"\b")
    unmodelled, count = re.subn(r"^( *)%s %s" % (master, escaped),
                                lambda match: match.group(0).replace(master, "ICGx8DC_ASAP7_75t_L", 1), text, flags=re.M)
    if count != 1:
        raise SystemExit("test_own_checks: gate %s not found" % gates[-1])
    no_model = os.path.join(folder, "gate_without_model.v")
    open(no_model, "w").write(unmodelled)
    return shift_off, cut, unreset, shut, gate_unreset, no_model


def net_of(text, term):
    """Return the match of the DEF net statement that holds a connection."""
    match = re.search(r"^ *- (\S+) [^;]*?%s" % re.escape(term), text, re.M)
    if not match:
        raise SystemExit("test_own_checks: no net holds %s" % term)
    end = text.index(";", match.end())
    return match.group(1), match.start(), end + 1


def detach(text, inst, pin):
    """Take one connection out of its net and return the text and the net's name."""
    term = "( %s %s )" % (inst, pin)
    net, start, end = net_of(text, term)
    statement = text[start:end].replace(" " + term, "", 1)
    return text[:start] + statement + text[end:], net


def attach(text, net, inst, pin):
    """Add one connection to a named net."""
    match = re.search(r"^ *- %s " % re.escape(net), text, re.M)
    if not match:
        raise SystemExit("test_own_checks: no net %s" % net)
    return text[:match.end()] + "( %s %s ) " % (inst, pin) + text[match.end():]


def recount(text, section, change):
    """Change the count in a DEF section's header."""
    header = re.search(r"^%s (\d+) ;" % section, text, re.M)
    return text[:header.start(1)] + str(int(header.group(1)) + change) + text[header.end(1):]


def add_lines(text, section, lines):
    """Add statements at the end of a DEF section and count them in its header."""
    end = text.index("\nEND %s" % section) + 1
    return recount(text[:end] + "".join("    %s\n" % line for line in lines) + text[end:], section, len(lines))


def bad_defs(routed_def, floorplan_def, folder, spare_prefix):
    """Write copies of the final DEF with a spare input floating, spare inputs behind a
    buffer, a spare moved, a tie with too many inputs and a region without a group."""
    progress("test_own_checks", "building bad DEFs from %s" % routed_def)
    if not os.path.isfile(routed_def):
        raise CheckError("no DEF %s" % routed_def)
    text = open(routed_def).read()
    groups = sorted(set(re.findall(r"^ *- (%s_g\d+)_\w+_\d+ " % re.escape(spare_prefix), text, re.M)))
    if not groups:
        raise CheckError("%s holds no spare group" % routed_def)
    group = groups[len(groups) // 2]
    written = []

    def write(name, content):
        path = os.path.join(folder, name)
        open(path, "w").write(content)
        written.append(path)

    # leave the scan enable of a spare flop on no net
    floating, _ = detach(text, group + "_SDFHx1_1", "SE")
    write("spare_floating.def", floating)

    # put a buffer between a tie and two of its inputs
    buffered, net = detach(text, group + "_SDFHx1_0", "CLK")
    buffered, _ = detach(buffered, group + "_SDFHx1_0", "D")
    buffered = attach(buffered, net, "spare_tie_buffer", "A")
    place = re.search(r"^ *- %s_SDFHx1_0 \S+ \+ FIXED \( (\d+) (\d+) \) (\w+)" % group, text, re.M)
    if not place:
        raise SystemExit("test_own_checks: %s_SDFHx1_0 is not FIXED in %s" % (group, routed_def))
    buffered = add_lines(buffered, "COMPONENTS", [
        "- spare_tie_buffer BUFx2_ASAP7_75t_R + PLACED ( %s %d ) %s ;"
        % (place.group(1), int(place.group(2)) + 540, place.group(3))])
    buffered = add_lines(buffered, "NETS", [
        "- spare_tie_buffered ( spare_tie_buffer Y ) ( %s_SDFHx1_0 CLK ) ( %s_SDFHx1_0 D ) + USE SIGNAL ;"
        % (group, group)])
    write("spare_buffered.def", buffered)

    # move a spare flop two sites east
    moved = re.sub(r"^( *- %s_SDFHx1_2 \S+ \+ FIXED \( )(\d+)" % group,
                   lambda match: match.group(1) + str(int(match.group(2)) + 108), text, count=1, flags=re.M)
    if moved == text:
        raise SystemExit("test_own_checks: %s_SDFHx1_2 is not FIXED in %s" % (group, routed_def))
    write("spare_moved.def", moved)

    # put a ninth input on a tie
    overloaded, net = detach(text, group + "_AOI21xp5_0", "A1")
    first_tie, _, _ = net_of(overloaded, "( %s_TIELOx1_0 L )" % group)
    if net == first_tie:
        raise SystemExit("test_own_checks: %s_AOI21xp5_0 is already on %s" % (group, first_tie))
    overloaded = attach(overloaded, first_tie, group + "_AOI21xp5_0", "A1")
    write("spare_tie_overloaded.def", overloaded)

    # remove the groups of the region that holds the fewest, with their tie nets
    masters = read_lef(os.path.expandvars("$FLOW_HOME/platforms/asap7"))
    spares = Spares(read_def(routed_def, ("COMPONENTS", "NETS")), masters, read_settings("flow/settings.mk"))
    regions = read_def(floorplan_def, ("REGIONS",))["regions"]
    held = {region: [g for g, (x, y) in spares.centres.items()
                     if any(x0 <= x < x1 and y0 <= y < y1 for x0, y0, x1, y1 in boxes)]
            for region, boxes in regions.items()}
    region = min(sorted(held), key=lambda name: len(held[name]))
    removed = set(held[region])
    progress("test_own_checks", "region %s loses %s" % (region, ", ".join(sorted(removed))))
    lines = text.split("\n")
    kept = []
    dropping = False
    components = 0
    nets = 0
    for line in lines:
        named = re.match(r"^ *- (%s_g\d+)_" % re.escape(spare_prefix), line)
        if named and named.group(1) in removed:
            dropping = True
            if re.match(r"^ *- \S+_tie\d+ ", line):
                nets += 1
            else:
                components += 1
        if not dropping:
            kept.append(line)
        elif line.rstrip().endswith(";"):
            dropping = False
    emptied = recount(recount("\n".join(kept), "COMPONENTS", -components), "NETS", -nets)
    write("spare_region_empty.def", emptied)
    return written


def bad_rtl(folder):
    """Copy the RTL with the reset of the beat port's drop register removed."""
    target = os.path.join(folder, "rtl")
    shutil.rmtree(target, ignore_errors=True)
    shutil.copytree("rtl", target)
    path = os.path.join(target, "beat_port.sv")
    text = open(path).read()
    reset = re.search(r"if \(rst\) begin(.*?)end else", text, re.S)
    if not reset or "beat_drop <= 1'b0;" not in reset.group(1):
        raise SystemExit("test_own_checks: the beat port's reset branch was not found")
    body = reset.group(1).replace("      beat_drop <= 1'b0;\n", "", 1)
    open(path, "w").write(text[:reset.start(1)] + body + text[reset.end(1):])
    return target


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--out", required=True, help="folder of the runs")
    parser.add_argument("--placed", required=True, help="database placed without a clock tree")
    parser.add_argument("--netlist", required=True, help="netlist with stitched chains")
    parser.add_argument("--routed-def", required=True, help="final DEF with the spare cells")
    parser.add_argument("--floorplan-def", required=True, help="floorplan DEF with the placement regions")
    parser.add_argument("--spare-prefix", required=True, help="name prefix of the spare cells")
    arguments = parser.parse_args()
    os.makedirs(arguments.out, exist_ok=True)
    try:
        shift_off, cut, unreset, shut, gate_unreset, no_model = bad_netlists(arguments.netlist, arguments.out,
                                                                             arguments.spare_prefix)
        floating, buffered, moved, overloaded, emptied = bad_defs(arguments.routed_def, arguments.floorplan_def,
                                                                  arguments.out, arguments.spare_prefix)
    except CheckError as error:
        progress("test_own_checks", "FAIL: cannot build the bad inputs: %s" % error)
        return 2
    rtl = bad_rtl(arguments.out)
    run = lambda name: os.path.join(arguments.out, name)

    # list each case with its fault, the result that must fail and its run
    cases = [
        ("clock_unparsed", "a clock table with a short line", "clock_skew_det_clk_SS",
         lambda: script("scripts/clock_figures.py", "--modes", "func", "--corners", "SS", CASES + "/clock_unparsed.tsv")),
        ("clock_skewed", "a clock table with 100 ps of skew", "clock_skew_det_clk_SS",
         lambda: script("scripts/clock_figures.py", "--modes", "func", "--corners", "SS", CASES + "/clock_skewed.tsv")),
        ("clock_skewed_ff", "a clock table at FF with 100 ps of skew", "clock_skew_det_clk_FF",
         lambda: script("scripts/clock_figures.py", "--modes", "func", "--corners", "FF",
                        CASES + "/clock_skewed_ff.tsv")),
        ("clock_gated_missing", "a clock table that misses registers below the inferred gates",
         "clock_gated_sinks_func_SS",
         lambda: script("scripts/clock_figures.py", "--modes", "func", "--corners", "SS",
                        CASES + "/clock_gated_missing.tsv")),
        ("clock_gated_late", "a clock table with a gated register 362 ps late", "clock_insertion_gated_det_clk_SS",
         lambda: script("scripts/clock_figures.py", "--modes", "func", "--corners", "SS",
                        CASES + "/clock_gated_late.tsv")),
        ("clock_smoother_late", "a clock table with a smoother register 368 ps late",
         "clock_insertion_smoother_det_clk_SS",
         lambda: script("scripts/clock_figures.py", "--modes", "func", "--corners", "SS",
                        CASES + "/clock_smoother_late.tsv")),
        ("clock_gated_deep", "a clock table with a buffer below a gate", "clock_depth_gated_SS",
         lambda: script("scripts/clock_figures.py", "--modes", "func", "--corners", "SS",
                        CASES + "/clock_gated_deep.tsv")),
        ("clock_scan_late", "a clock table in shift with scan_clk 356 ps late", "clock_insertion_scan_clk_SS",
         lambda: script("scripts/clock_figures.py", "--modes", "shift", "--corners", "SS",
                        CASES + "/clock_scan_late.tsv")),
        ("clock_no_tree", "a database placed without a clock tree", "clock_skew_det_clk_SS",
         lambda: make("own-clock", OWN_ROUTED_DB=arguments.placed, OWN_DIR=run("clock"))),
        ("hold_table", "a hold table with a miss", "hold_tt_shift",
         lambda: script("scripts/hold_figures.py", "--modes", "shift", "--corners", "TT",
                        CASES + "/hold_shift_miss.tsv")),
        ("hold_memory_thin", "a memory pin 3.3 ps from hold at FF", "hold_margin_memory_func_FF",
         lambda: script("scripts/hold_figures.py", "--modes", "func", "--corners", "FF",
                        CASES + "/hold_memory_thin.tsv")),
        ("hold_gate_thin", "a clock gate enable 4.1 ps from hold at FF", "hold_margin_gate_func_FF",
         lambda: script("scripts/hold_figures.py", "--modes", "func", "--corners", "FF",
                        CASES + "/hold_gate_thin.tsv")),
        ("gating_untimed", "a hold table at SS with no gating setup check timed", "gating_setup_func_SS",
         lambda: script("scripts/hold_figures.py", "--modes", "func", "--corners", "SS",
                        CASES + "/gating_untimed.tsv")),
        ("gating_setup_miss", "a gating setup check 12.5 ps short in shift", "gating_setup_shift_SS",
         lambda: script("scripts/hold_figures.py", "--modes", "shift", "--corners", "SS",
                        CASES + "/gating_setup_miss.tsv")),
        ("utilization_frozen_over", "a frozen core filled to 54.8% before the spare cells", "start_utilization",
         lambda: script("scripts/utilization_figures.py", "--frozen-outline", "--spares", arguments.routed_def,
                        "--spare-prefix", arguments.spare_prefix, CASES + "/utilization_frozen_over.tsv")),
        ("hold_no_tree", "a database placed without a clock tree", "hold_tt_func",
         lambda: make("own-hold", OWN_ROUTED_DB=arguments.placed, OWN_DIR=run("hold"))),
        ("hold_area", "cells with 29% hold buffers", "hold_cell_area_share",
         lambda: make("own-hold-area", OWN_ROUTED_DEF=CASES + "/cells_heavy.def", OWN_DIR=run("hold_area"))),
        ("hold_area_missing", "no routed DEF", "hold_cell_area_share",
         lambda: make("own-hold-area", OWN_ROUTED_DEF=run("missing.def"), OWN_DIR=run("hold_area"))),
        ("slvt", "cells with 40% SLVT", "slvt_cell_share",
         lambda: make("own-slvt", OWN_ROUTED_DEF=CASES + "/cells_heavy.def", OWN_DIR=run("slvt"))),
        ("utilization_placed", "the placed database in place of the floorplan", "start_utilization",
         lambda: make("own-utilization", OWN_FLOORPLAN_DB=arguments.placed, OWN_DIR=run("utilization"))),
        ("utilization_missing", "no floorplan database", "start_utilization",
         lambda: make("own-utilization", OWN_FLOORPLAN_DB=run("missing.odb"), OWN_DIR=run("utilization"))),
        ("utilization_spares_missing", "no final DEF to take the spare cells from", "start_utilization",
         lambda: make("own-utilization", OWN_ROUTED_DEF=run("missing.def"), OWN_DIR=run("utilization"))),
        ("regions_overlap", "engine slices over a write-back stage, each other and the sample macros",
         "floorplan_regions",
         lambda: script("scripts/check_floorplan.py", "--def", CASES + "/regions_overlap.def", "--floorplan",
                        CASES + "/regions_overlap.def", "--settings", "flow/settings.mk", "--only", "regions")),
        ("regions_missing", "a DEF without placement regions", "floorplan_regions",
         lambda: script("scripts/check_floorplan.py", "--def", CASES + "/cells_heavy.def", "--floorplan",
                        CASES + "/cells_heavy.def", "--settings", "flow/settings.mk", "--only", "regions")),
        ("scan_enable_low", "a flop of chain 3 with its scan enable tied low", "scan_shift_broken_chains",
         lambda: make("own-scan", OWN_NETLIST=shift_off, OWN_DIR=run("scan_enable_low"))),
        ("scan_cut", "chain 5 cut in the middle", "scan_shift_broken_chains",
         lambda: make("own-scan", OWN_NETLIST=cut, OWN_DIR=run("scan_cut"))),
        ("scan_gate_shut", "an inferred clock gate with both enables tied low", "scan_shift_closed_gates",
         lambda: make("own-scan", OWN_NETLIST=shut, OWN_DIR=run("scan_gate_shut"))),
        ("scan_gate_model", "a clock gate of a cell without a model", "scan_shift_broken_chains",
         lambda: make("own-scan", OWN_NETLIST=no_model, OWN_DIR=run("scan_gate_model"))),
        ("reset_rtl", "RTL whose drop register has no reset", "reset_unknown_rtl",
         lambda: make("own-reset", OWN_RTL_DIR=rtl, OWN_DIR=run("reset_rtl"))),
        ("reset_netlist", "a netlist whose drop register holds its own output", "reset_unknown_netlist",
         lambda: make("own-reset-netlist", OWN_NETLIST=unreset, OWN_DIR=run("reset_netlist"))),
        ("reset_gate", "an inferred clock gate enabled from a toggling flop without reset", "reset_gate_unknown_netlist",
         lambda: make("own-reset-netlist", OWN_NETLIST=gate_unreset, OWN_DIR=run("reset_gate"))),
        ("spare_floating", "a spare flop's scan enable on no net", "spare_ties",
         lambda: make("own-spares", OWN_ROUTED_DEF=floating, OWN_DIR=run("spare_floating"))),
        ("spare_buffered", "two spare inputs behind a buffer on their tie", "spare_ties",
         lambda: make("own-spares", OWN_ROUTED_DEF=buffered, OWN_DIR=run("spare_buffered"))),
        ("spare_moved", "a spare flop two sites east of where it was created", "spare_places",
         lambda: make("own-spares", OWN_ROUTED_DEF=moved, OWN_DIR=run("spare_moved"))),
        ("spare_tie_overloaded", "a tie with nine inputs", "spare_ties",
         lambda: make("own-spares", OWN_ROUTED_DEF=overloaded, OWN_DIR=run("spare_tie_overloaded"))),
        ("spare_region_empty", "the groups of one region removed", "spare_groups",
         lambda: make("own-spares", OWN_ROUTED_DEF=emptied, OWN_DIR=run("spare_region_empty"))),
        ("spare_used_untouched", "a spare named as taken by a fix while still on its tie", "spare_used",
         lambda: make("own-spares", OWN_USED_SPARES=CASES + "/spares_used_untouched.txt", OWN_DIR=run("spare_used"))),
        ("spare_def_missing", "no final DEF", "spare_places",
         lambda: make("own-spares", OWN_ROUTED_DEF=run("missing.def"), OWN_DIR=run("spare_def_missing"))),
    ]

    # run every case and expect a failed result line and a failed exit
    passed_bad = 0
    for name, fault, result_name, case in cases:
        progress("test_own_checks", "%s: %s" % (name, fault))
        status, output = case()
        log = run(name + ".log")
        open(log, "w").write(output)
        lines = [line for line in output.splitlines() if line.startswith("OWN %s " % result_name)]
        if status != 0 and lines and all(line.endswith(" FAIL") for line in lines):
            progress("test_own_checks", "%s: fails as it should: %s" % (name, lines[0]))
            for line in output.splitlines():
                if re.match(r"^(own|\w+): .*(cannot finish|FAIL)", line):
                    progress("test_own_checks", "%s:   %s" % (name, line))
        else:
            passed_bad += 1
            progress("test_own_checks", "%s: FAIL: exit %d and %s on a bad input (see %s)"
                     % (name, status, lines[0] if lines else "no result line", log))
    progress("test_own_checks", "%d of %d bad inputs caught" % (len(cases) - passed_bad, len(cases)))
    return 1 if passed_bad else 0


if __name__ == "__main__":
    sys.exit(main())
