#!/usr/bin/env python3
# Command parser mutants

import argparse
import concurrent.futures
import os
import pathlib
import re
import shutil
import subprocess
import sys
import time

ROOT = pathlib.Path(__file__).resolve().parents[3]
PARSER = "rtl/command_parser.sv"

# Each mutant is one change to the parser: a list of (old, new) text
# pairs, each of which must occur exactly once. A mutant with a reason is
# argued to be equivalent and is expected to survive.
MUTANTS = [
    ("ready_copy_inverted", [("det_ready <= !det_rst_sync;", "det_ready <= det_rst_sync;")], None),
    ("ready_without_fab_reset", [("assign cmd_ready = det_ready && !rst;", "assign cmd_ready = det_ready;")], None),
    ("ready_from_det_rst", [("assign cmd_ready = det_ready && !rst;", "assign cmd_ready = !det_rst && !rst;")],
     "det_ready and det_rst both register det_rst_sync at every fab_clk edge, so det_ready equals !det_rst "
     "from the first edge on (assertion a_ready_copy checks this). The copy exists for timing only."),
    ("accept_without_ready", [("port_accept <= cmd_valid && cmd_ready;", "port_accept <= cmd_valid;")], None),
    ("accept_without_valid", [("port_accept <= cmd_valid && cmd_ready;", "port_accept <= cmd_ready;")], None),
    ("accept_stuck_0", [("port_accept <= cmd_valid && cmd_ready;", "port_accept <= 1'b0;")], None),
    ("opcode_bit0_stuck_0", [("port_opcode <= cmd_data[31:28];", "port_opcode <= {cmd_data[31:29], 1'b0};")], None),
    ("opcode_bit2_inverted", [("port_opcode <= cmd_data[31:28];",
                               "port_opcode <= {cmd_data[31], !cmd_data[30], cmd_data[29:28]};")], None),
    ("opcode_bit3_stuck_0", [("port_opcode <= cmd_data[31:28];", "port_opcode <= {1'b0, cmd_data[30:28]};")], None),
    ("opcode_bit3_from_bit27", [("port_opcode <= cmd_data[31:28];",
                                 "port_opcode <= {cmd_data[27], cmd_data[30:28]};")], None),
    ("field_bit0_stuck_0", [("port_field <= cmd_data[19:0];", "port_field <= {cmd_data[19:1], 1'b0};")], None),
    ("field_bit19_stuck_1", [("port_field <= cmd_data[19:0];", "port_field <= {1'b1, cmd_data[18:0]};")], None),
    ("field_bit10_inverted", [("port_field <= cmd_data[19:0];",
                               "port_field <= {cmd_data[19:11], !cmd_data[10], cmd_data[9:0]};")], None),
    ("field_bit19_from_bit20", [("port_field <= cmd_data[19:0];",
                                 "port_field <= {cmd_data[20], cmd_data[18:0]};")], None),
    ("field_bit2_stuck_0", [("port_field <= cmd_data[19:0];",
                             "port_field <= {cmd_data[19:3], 1'b0, cmd_data[1:0]};")], None),
    ("opcode_taps_bit3", [("OP_TAPS = 4'd1;", "OP_TAPS = 4'd9;")], None),
    ("opcode_resync_bit0", [("OP_RESYNC = 4'd4;", "OP_RESYNC = 4'd5;")], None),
    ("reset_taps_bit0", [("{5'd2, 5'd8, 5'd12, 5'd4}", "{5'd2, 5'd8, 5'd12, 5'd5}")], None),
    ("reset_spacing_bit0", [("DEFAULT_SPACING = 3'd2;", "DEFAULT_SPACING = 3'd3;")], None),
    ("reset_iterations", [("      cfg_two_iter <= 1'b1;\n    end else if (accept) begin",
                           "      cfg_two_iter <= 1'b0;\n    end else if (accept) begin")], None),
    ("configuration_without_accept", [("end else if (accept) begin", "end else begin")], None),
    ("configuration_lost_reset", [("if (rst) begin\n      cfg_taps", "if (1'b0) begin\n      cfg_taps")], None),
    ("taps_compare_inverted", [("if (opcode == OP_TAPS) begin", "if (opcode != OP_TAPS) begin")], None),
    ("spacing_field_shifted", [("cfg_spacing <= port_field[2:0];", "cfg_spacing <= port_field[3:1];")], None),
    ("iterations_one_constant", [("port_field[1:0] == 2'd1", "port_field[1:0] == 2'd3")], None),
    ("iterations_two_constant", [("port_field[1:0] == 2'd2", "port_field[1:0] == 2'd0")], None),
    ("onset_without_det_rst", [("assign det_onset = det_rst_sync && !det_rst;",
                                "assign det_onset = det_rst_sync;")], None),
    ("onset_without_sync", [("assign det_onset = det_rst_sync && !det_rst;", "assign det_onset = !det_rst;")],
     "Outside det reset the onset then rewrites resync_kept at every edge, but resync_kept is read only at "
     "the release, and the last write before it is still the one at the true onset and the edge after it."),
    ("release_without_sync", [("assign det_release = det_rst && !det_rst_sync;",
                               "assign det_release = det_rst;")], None),
    ("release_without_det_rst", [("assign det_release = det_rst && !det_rst_sync;",
                                  "assign det_release = !det_rst_sync;")],
     "det_release is read only under if (det_rst), where the dropped term is 1."),
    ("onset_late_stuck_0", [("det_onset_late <= det_onset;", "det_onset_late <= 1'b0;")], None),
    ("onset_late_from_sync", [("det_onset_late <= det_onset;", "det_onset_late <= det_rst_sync;")],
     "The register then stays 1 up to the release edge, but the port takes nothing from the edge after the "
     "onset on, so the registered resync that it adds at those edges is always 0."),
    ("onset_late_from_release", [("det_onset_late <= det_onset;", "det_onset_late <= det_release;")], None),
    ("kept_lost_reset", [("if (rst) begin\n      resync_kept", "if (1'b0) begin\n      resync_kept")], None),
    ("kept_onset_holds_old", [("resync_kept <= resync_accept;\n", "resync_kept <= resync_kept || resync_accept;\n")],
     None),
    ("kept_late_overwrites", [("resync_kept <= resync_kept || resync_accept;", "resync_kept <= resync_accept;")],
     None),
    ("resync_without_accept", [("assign resync_accept = accept && opcode == OP_RESYNC;",
                                "assign resync_accept = opcode == OP_RESYNC;")], None),
    ("resync_on_any_command", [("assign resync_accept = accept && opcode == OP_RESYNC;",
                                "assign resync_accept = accept;")], None),
    ("toggle_without_release", [("resync_toggle <= det_release && (resync_kept || (det_onset_late && resync_accept));",
                                 "resync_toggle <= (resync_kept || (det_onset_late && resync_accept));")], None),
    ("toggle_without_late_resync", [("(resync_kept || (det_onset_late && resync_accept))", "(resync_kept)")], None),
    ("toggle_late_resync_any_edge", [("(det_onset_late && resync_accept)", "(resync_accept)")],
     "At a release the port register holds a taken command only if the edge before was the onset, since "
     "cmd_ready is 0 at every later edge in det reset, and det_onset_late is then 1."),
    ("toggle_late_resync_inverted", [("(det_onset_late && resync_accept)", "(!det_onset_late && resync_accept)")],
     None),
    ("toggle_stuck_set", [("resync_toggle <= !resync_toggle;", "resync_toggle <= 1'b1;")], None),
    ("toggle_on_fab_reset", [("if (det_rst) begin\n      resync_toggle", "if (rst) begin\n      resync_toggle")],
     None),
]

# Two naive port registers without the registered onset must fail the bench:
# the keep logic of release 2.0 on the registered decode, and a kept resync
# taken from the port register at the onset alone.
NAIVE = [
    ("naive_with_resync_before",
     [("det_onset_late <= det_onset;", "det_onset_late <= resync_accept;"),
      ("      resync_kept <= resync_accept;\n    end else if (det_onset_late) begin\n"
       "      resync_kept <= resync_kept || resync_accept;\n",
       "      resync_kept <= resync_accept || det_onset_late;\n")]),
    ("naive_onset_only",
     [("      resync_kept <= resync_accept;\n    end else if (det_onset_late) begin\n"
       "      resync_kept <= resync_kept || resync_accept;\n",
       "      resync_kept <= resync_accept;\n")]),
]


def make_base(work):
    base = work / "base"
    if base.exists():
        shutil.rmtree(base)
    base.mkdir(parents=True)
    for name in ["rtl", "tests", "model"]:
        shutil.copytree(ROOT / name, base / name)
    shutil.copy(ROOT / "design.json", base / "design.json")
    return base


def mutate(text, changes, name):
    for old, new in changes:
        count = text.count(old)
        if count != 1:
            sys.exit(f"parser_mutants: {name}: text to change found {count} times: {old!r}")
        text = text.replace(old, new)
    return text


def run_benches(base, work, name, source, benches):
    folder = work / name
    if folder.exists():
        shutil.rmtree(folder)
    folder.mkdir(parents=True)
    for part in ["rtl", "tests"]:
        shutil.copytree(base / part, folder / part)
    (folder / PARSER).write_text(source)
    start = time.monotonic()
    failed_in = []
    for bench in benches:
        log = folder / f"{bench}.log"
        with open(log, "w") as stream:
            result = subprocess.run(["bash", f"tests/unit/{bench}/run.sh"], cwd=folder, stdout=stream,
                                    stderr=subprocess.STDOUT,
                                    env=dict(os.environ, BUILD_DIR=str(folder / f"build_{bench}")))
        if result.returncode != 0:
            # A bench that does not build or does not run to its end is no catch.
            text = log.read_text()
            if "FAIL: build" in text or not re.search(r"^(pass|FAIL): ", text, re.M):
                sys.exit(f"parser_mutants: {name}: {bench} did not build or run, see {log}")
            failed_in.append(bench)
            break
    return failed_in, time.monotonic() - start


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--work", default=str(ROOT / "build" / "parser_mutants"))
    parser.add_argument("--benches", default="command_parser",
                        help="comma-separated unit benches, run in this order")
    parser.add_argument("--jobs", type=int, default=4)
    parser.add_argument("--only", default="", help="comma-separated mutant names")
    args = parser.parse_args()
    work = pathlib.Path(args.work).resolve()
    benches = args.benches.split(",")

    # patch a copy of the sources
    print(f"parser_mutants: patching a copy of the sources in {work}", flush=True)
    base = make_base(work)
    original = (base / PARSER).read_text()
    mutants = [entry for entry in MUTANTS if not args.only or entry[0] in args.only.split(",")]
    sources = {name: mutate(original, changes, name) for name, changes, _ in mutants}
    naive = {name: mutate(original, changes, name) for name, changes in NAIVE}

    # the parser must pass first
    print(f"parser_mutants: running {', '.join(benches)} on the parser", flush=True)
    failed_in, seconds = run_benches(base, work, "original", original, benches)
    if failed_in:
        print(f"parser_mutants: FAIL: the parser fails {failed_in[0]}, see {work / 'original'}")
        return 1
    print(f"parser_mutants: patched parser passes ({seconds:.1f} s)", flush=True)

    # run every mutant and both naive patches
    print(f"parser_mutants: running {len(mutants)} mutants and {len(naive)} naive patches, "
          f"{args.jobs} at a time", flush=True)
    reasons = {name: reason for name, _, reason in mutants}
    results = {}
    jobs = list(sources.items()) + list(naive.items())
    with concurrent.futures.ThreadPoolExecutor(max_workers=args.jobs) as pool:
        futures = {pool.submit(run_benches, base, work, name, source, benches): name for name, source in jobs}
        for future in concurrent.futures.as_completed(futures):
            name = futures[future]
            failed_in, seconds = future.result()
            results[name] = (failed_in, seconds)
            outcome = f"caught by {failed_in[0]}" if failed_in else "survived"
            print(f"  {name}: {outcome} ({seconds:.1f} s)", flush=True)

    # print the table in the listed order
    problems = 0
    counts = {"caught": 0, "survived": 0, "equivalent": 0}
    print()
    print(f"{'number':<7} {'mutant':<30} {'result':<34} {'seconds':>7}")
    for number, (name, _, reason) in enumerate(mutants, start=1):
        failed_in, seconds = results[name]
        if failed_in and reason:
            result = f"caught by {failed_in[0]}, listed equivalent"
            problems += 1
            counts["caught"] += 1
        elif failed_in:
            result = f"caught by {failed_in[0]}"
            counts["caught"] += 1
        elif reason:
            result = "equivalent, survived"
            counts["equivalent"] += 1
        else:
            result = "SURVIVED"
            problems += 1
            counts["survived"] += 1
        print(f"{number:<7} {name:<30} {result:<34} {seconds:7.1f}")
    for name, _ in NAIVE:
        failed_in, seconds = results[name]
        result = f"fails {failed_in[0]}" if failed_in else "PASSES"
        if not failed_in:
            problems += 1
        print(f"{'naive':<7} {name:<30} {result:<34} {seconds:7.1f}")
    print()
    for name, _, reason in mutants:
        if reason:
            print(f"equivalent {name}: {reason}")
    print()
    print(f"parser_mutants: {counts['caught']} caught, {counts['survived']} survived, "
          f"{counts['equivalent']} equivalent of {len(mutants)}; "
          f"naive patches failing the bench: {sum(1 for name, _ in NAIVE if results[name][0])} of {len(NAIVE)}")
    if problems:
        print(f"parser_mutants: FAIL: {problems} results not as listed")
        return 1
    print("parser_mutants: pass")
    return 0


if __name__ == "__main__":
    sys.exit(main())
