#!/usr/bin/env python3
# Testbench runs on the patched RTL

import argparse
import concurrent.futures
import json
import os
import re
import subprocess
import sys
import time
import tomllib

ROOT = os.path.normpath(os.path.join(os.path.dirname(os.path.abspath(__file__)), ".."))
MODELS = ["tests/models/fakeram7_2048x39.v", "tests/models/fakeram7_256x256.v",
          "tests/models/ICGx1_ASAP7_75t_R.v"]

EXPECT_SECTOR = 0x01
WINDOW = 32
LOWEST = 0b10000
RUN_SECONDS = 300


def read_words(path):
    with open(path) as handle:
        return [int(line, 16) for line in handle.read().splitlines()
                if line.strip() and not line.startswith("//")]


def lowest_beats(cases, number):
    # beats of an expected file that hold a field of 10000, count line left out
    words = read_words(os.path.join(cases, "expected", f"llr_{number}.hex"))[:-1]
    return sum(any((word >> (5 * field)) & 31 == LOWEST for field in range(8)) for word in words)


def expected_files(cases, run):
    numbers = []
    for word in read_words(os.path.join(cases, run, "expect.hex")):
        if word >> 56 == EXPECT_SECTOR:
            numbers.append((word >> 32) & 0xFF)
            if word & WINDOW:
                numbers.append((word >> 40) & 0xFF)
    return sorted(set(numbers))


def list_runs(design_file, bench, extra_config):
    with open(os.path.join(ROOT, design_file)) as handle:
        design = json.load(handle)
    with open(os.path.join(ROOT, extra_config), "rb") as handle:
        extra = tomllib.load(handle).get("extra_bench", [])
    if design["bench"]["files"] != [bench]:
        raise SystemExit(f"FAIL: {design_file} names the bench {design['bench']['files']}, not {bench}")
    plusargs = list(design["bench"]["plusargs"])
    for entry in extra:
        if entry["files"] != [bench]:
            raise SystemExit(f"FAIL: {extra_config} has an extra bench of other files than {bench}")
        plusargs.extend(entry["plusargs"])
    runs = []
    for value in plusargs:
        match = re.fullmatch(r"\+test=(\w+)", value)
        if not match:
            raise SystemExit(f"FAIL: unparsed plusargs entry '{value}'")
        runs.append(match.group(1))
    return design, runs


def build(design, rtl, bench, folder, threads):
    # take the design's files, or map its rtl/ onto the patched RTL
    files = []
    for path in design["files"]:
        if rtl is None:
            files.append(os.path.join(ROOT, path))
        elif path.startswith("rtl/"):
            files.append(os.path.join(rtl, path[len("rtl/"):]))
        else:
            raise SystemExit(f"FAIL: the design file names {path} outside rtl/")
    files += [os.path.join(ROOT, path) for path in MODELS + [bench]]
    for path in files:
        if not os.path.isfile(path):
            raise SystemExit(f"FAIL: no file {path}")
    os.makedirs(folder, exist_ok=True)
    with open(os.path.join(folder, "files.f"), "w") as handle:
        handle.write("\n".join(files) + "\n")

    print(f"building {bench} on {os.path.dirname(files[0])} in {folder}/verilator", flush=True)
    start = time.time()
    command = ["verilator", "--binary", "--timing", "-Wno-fatal", "-Wno-lint", "-Wno-style",
               "-Wno-TIMESCALEMOD", "--top-module", design["bench"]["top"],
               "--Mdir", os.path.join(folder, "verilator"), "-j", str(threads),
               "-f", os.path.join(folder, "files.f")]
    with open(os.path.join(folder, "build.log"), "w") as log:
        status = subprocess.run(command, cwd=ROOT, stdout=log, stderr=subprocess.STDOUT).returncode
    if status != 0:
        raise SystemExit(f"FAIL: build, see {folder}/build.log")
    print(f"built in {time.time() - start:.0f} s", flush=True)
    return os.path.join(folder, "verilator", "V" + design["bench"]["top"])


def run_one(binary, folder, run):
    # from the project's root, where the bench's case paths begin
    log = os.path.join(folder, "logs", f"{run}.log")
    start = time.time()
    with open(log, "w") as handle:
        try:
            status = subprocess.run([binary, f"+test={run}", "+period_ns=1"], cwd=ROOT,
                                    stdout=handle, stderr=subprocess.STDOUT,
                                    timeout=RUN_SECONDS).returncode
        except subprocess.TimeoutExpired:
            status = "time-out"
    with open(log) as handle:
        lines = handle.read().splitlines()
    return run, status, lines, time.time() - start


def passed(status, lines):
    # the bench's verdict, as the project's run script reads it
    kept = [line for line in lines if line.strip() and not line.startswith("- ")]
    return (status == 0 and bool(kept) and kept[-1] == "BENCH PASS"
            and not any(re.search(r"BENCH FAIL|%Error|Assertion failed", line) for line in lines))


def judge_failure(run, lines, wrong):
    # the run must fail on the beats that hold -16 in its data, and on nothing else
    problems = []
    for number, count in wrong.items():
        if count and not any(line.endswith(f"llr_{number}.hex has {count} wrong beats") for line in lines):
            problems.append(f"no line 'llr_{number}.hex has {count} wrong beats'")
        if not count and not any(f"llr_{number}.hex matched" in line for line in lines):
            problems.append(f"llr_{number}.hex not matched")
    total = sum(wrong.values())
    if not any(line == f"BENCH FAIL ({total} errors)" for line in lines):
        problems.append(f"no line 'BENCH FAIL ({total} errors)'")
    pattern = re.compile(r"LLRs((?: -?\d+){8}), got drop (\d) last (\d) LLRs((?: -?\d+){8})$")
    errors = [line for line in lines if " ERROR " in line]
    for line in errors:
        match = pattern.search(line)
        if not match or "expected drop 0" not in line:
            problems.append(f"an error other than a beat's LLRs: {line.strip()}")
            continue
        expected = [int(value) for value in match.group(1).split()]
        got = [int(value) for value in match.group(4).split()]
        if got != [-15 if value == -16 else value for value in expected]:
            problems.append(f"a beat other than -16 sent as -15: {line.strip()}")
    return problems, errors


def main():
    parser = argparse.ArgumentParser(
        description="Run a testbench of the itd top on the patched RTL, every run of a design file "
                    "and the extra bench runs of a sign-off configuration, from the project's root.")
    parser.add_argument("--bench", default="tests/tb/itd_tb.sv")
    parser.add_argument("--design", default="design.json", help="design file whose runs are taken")
    parser.add_argument("--extra", default="signoff/itd_e4.toml",
                        help="sign-off configuration whose extra bench runs are added")
    parser.add_argument("--rtl", help="folder of the patched RTL, in place of the design file's rtl/")
    parser.add_argument("--cases", default="tests/cases", help="the cases that the bench reads")
    parser.add_argument("--must-fail", nargs="*", default=[],
                        help="runs that must fail on the beats of their data that hold -16, and on nothing else")
    parser.add_argument("--build", required=True, help="build folder")
    parser.add_argument("--jobs", type=int, default=4, help="runs side by side, and build threads")
    arguments = parser.parse_args()
    rtl = os.path.abspath(arguments.rtl) if arguments.rtl else None
    cases = os.path.join(ROOT, arguments.cases)
    folder = os.path.abspath(arguments.build)
    must_fail = sorted(arguments.must_fail)

    # list the runs and what their data predicts for each
    design, runs = list_runs(arguments.design, arguments.bench, arguments.extra)
    wrong = {}
    for run in runs:
        wrong[run] = {number: lowest_beats(cases, number) for number in expected_files(cases, run)}
    predicted = [run for run in runs if sum(wrong[run].values())]
    print(f"{len(runs)} runs: {', '.join(runs)}", flush=True)
    print(f"runs whose expected beats in {arguments.cases} hold -16: {', '.join(predicted) or 'none'}",
          flush=True)
    if sorted(predicted) != must_fail:
        print(f"FAIL: the data predicts failing runs {predicted}, not {must_fail}")
        return 1

    binary = build(design, rtl, arguments.bench, folder, arguments.jobs)
    os.makedirs(os.path.join(folder, "logs"), exist_ok=True)

    # run them side by side, at most one thread each
    start = time.time()
    results = {}
    with concurrent.futures.ThreadPoolExecutor(max_workers=arguments.jobs) as pool:
        futures = [pool.submit(run_one, binary, folder, run) for run in runs]
        for future in concurrent.futures.as_completed(futures):
            run, status, lines, seconds = future.result()
            results[run] = (status, lines)
            verdict = "pass" if passed(status, lines) else "FAIL"
            print(f"{run:20s} {verdict}  {seconds:6.1f} s", flush=True)

    # judge every run
    misses = 0
    for run in runs:
        status, lines = results[run]
        if run not in must_fail:
            if not passed(status, lines):
                misses += 1
                print(f"MISS: {run} fails, see {folder}/logs/{run}.log")
                for line in [line for line in lines if " ERROR " in line][:3]:
                    print(f"    {line.strip()}")
            continue
        if passed(status, lines):
            misses += 1
            print(f"MISS: {run} passes, but its data holds -16 at the port")
            continue
        problems, errors = judge_failure(run, lines, wrong[run])
        print(f"{run} fails as it must; the bench's lines:")
        for line in errors + [line for line in lines if "wrong beats" in line or line.startswith("BENCH")]:
            print(f"    {line.strip()}")
        for problem in problems:
            misses += 1
            print(f"MISS: {run}: {problem}")
    print(f"all runs took {time.time() - start:.1f} s")
    failed = [run for run in runs if not passed(*results[run])]
    print(f"{len(runs) - len(failed)} passed, {len(failed)} failed ({', '.join(failed) or 'none'}), "
          f"{misses} misses")
    if misses:
        print(f"FAIL: {arguments.bench} on {arguments.rtl or arguments.design}")
        return 1
    if must_fail:
        print(f"PASS: {arguments.bench} fails {', '.join(must_fail)} alone, on its -16 beats")
    else:
        print(f"PASS: {arguments.bench} passes all {len(runs)} runs")
    return 0


if __name__ == "__main__":
    sys.exit(main())
