#!/usr/bin/env python3
"""Bad inputs for the own checks"""

import argparse
import os
import re
import shutil
import subprocess
import sys

from netlist_sim import read_netlist
from own_common import CheckError, progress
from scan_shift import trace_chains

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


def bad_netlists(netlist, folder):
    """Write netlist copies with a flop out of shift, a cut chain and a register cut off from reset."""
    progress("test_own_checks", "building bad netlists from %s" % netlist)
    _, instances, assigns = read_netlist(netlist)
    chains = trace_chains(instances, assigns)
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
    return shift_off, cut, unreset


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
    arguments = parser.parse_args()
    os.makedirs(arguments.out, exist_ok=True)
    try:
        shift_off, cut, unreset = bad_netlists(arguments.netlist, arguments.out)
    except CheckError as error:
        progress("test_own_checks", "FAIL: cannot build the bad netlists: %s" % error)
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
        ("clock_no_tree", "a database placed without a clock tree", "clock_skew_det_clk_SS",
         lambda: make("own-clock", OWN_ROUTED_DB=arguments.placed, OWN_DIR=run("clock"))),
        ("hold_table", "a hold table with a miss", "hold_tt_shift",
         lambda: script("scripts/hold_figures.py", "--modes", "shift", "--corners", "TT",
                        CASES + "/hold_shift_miss.tsv")),
        ("hold_memory_thin", "a memory pin 3.3 ps from hold at FF", "hold_margin_memory_func_FF",
         lambda: script("scripts/hold_figures.py", "--modes", "func", "--corners", "FF",
                        CASES + "/hold_memory_thin.tsv")),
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
        ("reset_rtl", "RTL whose drop register has no reset", "reset_unknown_rtl",
         lambda: make("own-reset", OWN_RTL_DIR=rtl, OWN_DIR=run("reset_rtl"))),
        ("reset_netlist", "a netlist whose drop register holds its own output", "reset_unknown_netlist",
         lambda: make("own-reset-netlist", OWN_NETLIST=unreset, OWN_DIR=run("reset_netlist"))),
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
