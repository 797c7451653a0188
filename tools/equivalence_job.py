#!/usr/bin/env python3
# Equivalence jobs of the placed netlist

import argparse
import re
import sys
from pathlib import Path


def quoted(names):
    return "[" + ", ".join(f"'{name}'" for name in names) + "]"


# copy a netlist with the scan outputs made internal
# The RTL ties scan_out to 0 and the chains drive it only after placement, so the port
# leaves both sides of the check and its nets stay as wires of the copy.
def copy_without_scan_outputs(source, target):
    text = Path(source).read_text()
    header = re.search(r"module\s+itd\s*\((.*?)\);", text, re.S)
    if header is None:
        sys.exit(f"equivalence: no module itd in {source}")
    ports = [port.strip() for port in header.group(1).split(",")]
    if "scan_out" not in ports:
        sys.exit(f"equivalence: {source} has no port scan_out")
    kept = ",\n    ".join(port for port in ports if port != "scan_out")
    text = text[:header.start(1)] + kept + text[header.end(1):]
    text, count = re.subn(r"^(\s*)output\s+\[7:0\]\s+scan_out\s*;", r"\1wire [7:0] scan_out;", text, flags=re.M)
    if count != 1:
        sys.exit(f"equivalence: {source} declares scan_out {count} times")
    Path(target).write_text(text)
    print(f"equivalence: {target} written without scan_out")


# drop the spare cells from a copy of the placed netlist
# Their outputs load nothing, as the spare check shows, so the function is the same
# without them. Left in, the spare flops would stand as registers with no partner in the
# synthesized netlist.
def remove_spares(path, prefix):
    text = Path(path).read_text()
    pattern = re.compile(r"^\s*\S+\s+\\?" + re.escape(prefix) + r"\S*\s*\(.*?\);\s*$\n?", re.M | re.S)
    text, count = pattern.subn("", text)
    Path(path).write_text(text)
    print(f"equivalence: {count} spare cells under {prefix} left out of {path}")


def common_keys(arguments):
    return [
        f"clock: {quoted(arguments.clock)}",
        "control_rule: off",
        "constants: {" + ", ".join(f"{name}: 0" for name in arguments.hold_low) + "}",
        # Inferred clock gates are proved as the enables that they stand for.
        "clock_gates: as_enables",
        f"threads: {arguments.threads}",
        f"budget_wall_s: {arguments.wall}",
    ]


def write_job(path, lines):
    Path(path).write_text("\n".join(lines) + "\n")
    print(f"equivalence: job {path}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--folder", required=True, help="working folder of the checker, a real path")
    parser.add_argument("--ungated", required=True, help="netlist of the same synthesis without clock gates")
    parser.add_argument("--synthesized", required=True)
    parser.add_argument("--placed", required=True)
    parser.add_argument("--spare-prefix", required=True)
    parser.add_argument("--stages", required=True)
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--clock", nargs="+", required=True)
    parser.add_argument("--hold-low", nargs="+", required=True)
    parser.add_argument("--threads", type=int, required=True)
    parser.add_argument("--wall", type=int, required=True)
    arguments = parser.parse_args()

    folder = Path(arguments.folder)
    inputs = folder / "inputs"
    copy_without_scan_outputs(arguments.ungated, inputs / "ungated.v")
    copy_without_scan_outputs(arguments.synthesized, inputs / "synthesized.v")
    copy_without_scan_outputs(arguments.placed, inputs / "placed.v")
    remove_spares(inputs / "placed.v", arguments.spare_prefix)

    # compare the RTL with the ungated netlist
    # The RTL reads past the end of a packed word in word_stream, which the reference
    # holds as x and the netlist as any value, so an x of the RTL may be any value here.
    # That needs free registers, hence mode replace with the inner stages of synthesis.
    # Against the gated netlist this job found no partner for any inferred gate and
    # ended without an answer, so the gates are proved in the next job instead.
    write_job(folder / "rtl_ungated.yaml", [
        "input_paths:",
        "  - ['inputs/reference.v', 'inputs/reference.v.boxes']",
        "  - ['inputs/ungated.v', 'inputs/reference.v.boxes']",
        "verilog_design1_top: 'itd'",
        "verilog_design2_top: 'itd'",
        f"liberty_files: {quoted(arguments.liberty)}",
        "mode: replace",
        "golden_x: dont_care",
        "coarse_cells: true",
        f"hints: {quoted([arguments.stages])}",
        *common_keys(arguments),
        "report_json: rtl_ungated.json",
        "log_file: rtl_ungated.log",
    ])

    # compare the ungated and gated netlists register by register
    # Both come from one script with the register names kept, so each flop pairs with its
    # namesake and every inferred gate is proved as the enable that it replaced.
    write_job(folder / "ungated_synthesized.yaml", [
        "input_paths: ['inputs/ungated.v', 'inputs/synthesized.v']",
        "verilog_design1_top: 'itd'",
        "verilog_design2_top: 'itd'",
        f"liberty_files: {quoted(arguments.liberty)}",
        "registers: paired",
        *common_keys(arguments),
        "report_json: ungated_synthesized.json",
        "log_file: ungated_synthesized.log",
    ])

    # compare the synthesized and placed netlists register by register
    # Scan replacement keeps each flop's name, so the registers pair one to one.
    write_job(folder / "synthesized_placed.yaml", [
        "input_paths: ['inputs/synthesized.v', 'inputs/placed.v']",
        "verilog_design1_top: 'itd'",
        "verilog_design2_top: 'itd'",
        f"liberty_files: {quoted(arguments.liberty)}",
        "registers: paired",
        *common_keys(arguments),
        "report_json: synthesized_placed.json",
        "log_file: synthesized_placed.log",
    ])


if __name__ == "__main__":
    main()
