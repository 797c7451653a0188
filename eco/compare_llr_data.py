#!/usr/bin/env python3
# Port LLR data against the base's

import argparse
import os
import re
import sys

LOWEST = 0b10000
SENT = 0b10001
FIELDS = 8
FIELD_BITS = 5
WORD_DIGITS = 10
LLR_FILE = re.compile(r"expected/llr_\d+\.hex$")
INDEX_FILE = "expected/index.txt"
SHOWN = 8


class Findings:
    def __init__(self):
        self.changed = 0
        self.left = 0
        self.problems = []

    def problem(self, text):
        self.problems.append(text)
        if len(self.problems) <= SHOWN:
            print(f"  DIFFERENCE {text}", flush=True)


def file_order(name):
    return [int(part) if part.isdigit() else part for part in re.split(r"(\d+)", name)]


def list_files(root):
    found = set()
    for folder, folders, files in os.walk(root):
        folders[:] = [name for name in folders if name != "__pycache__"]
        for name in files:
            found.add(os.path.relpath(os.path.join(folder, name), root).replace(os.sep, "/"))
    return found


def plural(count, noun):
    return f"{count} {noun}" + ("" if count == 1 else "s")


def fields(word):
    return [(word >> (FIELD_BITS * index)) & ((1 << FIELD_BITS) - 1) for index in range(FIELDS)]


def read_llr_file(path, name, findings):
    # split into comment lines, data words and the count line
    with open(path) as handle:
        lines = handle.read().splitlines()
    comments = [(number, line) for number, line in enumerate(lines) if line.startswith("//")]
    values = [(number, line) for number, line in enumerate(lines) if not line.startswith("//")]
    if not values:
        findings.problem(f"{name}: no data lines")
        return None
    for number, line in values:
        if len(line) != WORD_DIGITS or not re.fullmatch(r"[0-9a-f]+", line):
            findings.problem(f"{name} line {number + 1}: unparsed line '{line}'")
            return None
    words = [int(line, 16) for _, line in values[:-1]]
    count_line = values[-1][1]
    if int(count_line, 16) != len(words):
        findings.problem(f"{name}: count line {count_line} against {len(words)} data lines")
    return comments, words, count_line, [number for number, _ in values]


def compare_llr_file(name, base_path, copy_path, findings):
    base = read_llr_file(base_path, "base " + name, findings)
    copy = read_llr_file(copy_path, "copy " + name, findings)
    if base is None or copy is None:
        return
    base_comments, base_words, base_count, base_numbers = base
    copy_comments, copy_words, copy_count, copy_numbers = copy

    # compare comment lines, line numbers and the count line as they stand
    if base_comments != copy_comments or base_numbers != copy_numbers:
        findings.problem(f"{name}: comment lines or line layout changed")
    if base_count != copy_count:
        findings.problem(f"{name}: count line changed from {base_count} to {copy_count}")
    if len(base_words) != len(copy_words):
        findings.problem(f"{name}: {len(base_words)} data lines in the base, {len(copy_words)} in the copy")
        return

    # compare every field of every data word
    changed = 0
    left = 0
    for index, (base_word, copy_word) in enumerate(zip(base_words, copy_words)):
        for field, (was, now) in enumerate(zip(fields(base_word), fields(copy_word))):
            if was == LOWEST and now == SENT:
                changed += 1
            elif was != now:
                findings.problem(f"{name} beat {index} field {field}: {was:05b} became {now:05b}")
            elif now == LOWEST:
                left += 1
    if left:
        findings.problem(f"{name}: {plural(left, 'field')} of 10000 left unchanged")
    findings.changed += changed
    findings.left += left
    print(f"  {name}: {len(base_words)} data words, count line {base_count} "
          f"{'kept' if base_count == copy_count else 'CHANGED'}, {changed} fields 10000 to 10001",
          flush=True)


def check_new_llr_file(name, path, findings):
    result = read_llr_file(path, "copy " + name, findings)
    if result is None:
        return
    _, words, count_line, _ = result
    lowest = sum(field == LOWEST for word in words for field in fields(word))
    sent = sum(field == SENT for word in words for field in fields(word))
    if lowest:
        findings.problem(f"{name}: {plural(lowest, 'field')} of 10000 in a file new in the copy")
    findings.left += lowest
    print(f"  {name} (new): {len(words)} data words, count line {count_line}, "
          f"{sent} fields of 10001, {lowest} of 10000", flush=True)


def compare_index(base_path, copy_path, new_files, findings):
    with open(base_path) as handle:
        base_lines = handle.read().splitlines()
    with open(copy_path) as handle:
        copy_lines = handle.read().splitlines()
    if copy_lines[:len(base_lines)] != base_lines:
        findings.problem(f"{INDEX_FILE}: the base's lines are changed in the copy")
        return
    added = copy_lines[len(base_lines):]
    for line in added:
        listed = "expected/" + line.split(",", 1)[0]
        if listed not in new_files:
            findings.problem(f"{INDEX_FILE}: added line '{line}' names no file new in the copy")
    print(f"  {INDEX_FILE}: the base's {len(base_lines)} lines kept, {len(added)} added", flush=True)


def main():
    parser = argparse.ArgumentParser(
        description="Compare regenerated case data with the base's: only fields of 10000 in "
                    "the expected LLR words may change, each to 10001.")
    parser.add_argument("--base", required=True, help="the base's case folder")
    parser.add_argument("--copy", required=True, help="the regenerated case folder")
    parser.add_argument("--changes", type=int, default=1385,
                        help="fields of 10000 that must change (default 1385)")
    arguments = parser.parse_args()
    for folder in (arguments.base, arguments.copy):
        if not os.path.isdir(folder):
            print(f"FAIL: no folder {folder}")
            return 2

    base_files = list_files(arguments.base)
    copy_files = list_files(arguments.copy)
    missing = sorted(base_files - copy_files, key=file_order)
    new_files = copy_files - base_files
    common = sorted(base_files & copy_files, key=file_order)
    print(f"comparing {arguments.copy} with {arguments.base}: {len(base_files)} files in the base, "
          f"{len(copy_files)} in the copy", flush=True)
    findings = Findings()
    for name in missing:
        findings.problem(f"{name}: missing in the copy")

    # expected LLR words field by field
    llr_names = [name for name in common if LLR_FILE.fullmatch(name)]
    print(f"expected LLR files in both: {len(llr_names)}", flush=True)
    for name in llr_names:
        compare_llr_file(name, os.path.join(arguments.base, name),
                         os.path.join(arguments.copy, name), findings)

    # files new in the copy
    print(f"files new in the copy: {len(new_files)}", flush=True)
    for name in sorted(new_files, key=file_order):
        if LLR_FILE.fullmatch(name):
            check_new_llr_file(name, os.path.join(arguments.copy, name), findings)
        else:
            print(f"  {name} (new)", flush=True)
    if INDEX_FILE in common:
        compare_index(os.path.join(arguments.base, INDEX_FILE),
                      os.path.join(arguments.copy, INDEX_FILE), new_files, findings)

    # every other file byte for byte
    others = [name for name in common if not LLR_FILE.fullmatch(name) and name != INDEX_FILE]
    equal = 0
    for name in others:
        with open(os.path.join(arguments.base, name), "rb") as base, \
                open(os.path.join(arguments.copy, name), "rb") as copy:
            if base.read() == copy.read():
                equal += 1
            else:
                findings.problem(f"{name}: differs")
    print(f"other files in both: {equal} of {len(others)} equal byte for byte", flush=True)

    # verdict
    if findings.changed != arguments.changes:
        findings.problem(f"{findings.changed} fields changed from 10000 to 10001, "
                         f"{arguments.changes} expected")
    if len(findings.problems) > SHOWN:
        print(f"  ... and {len(findings.problems) - SHOWN} more differences")
    print(f"found: {plural(findings.changed, 'field')} 10000 to 10001 (expected {arguments.changes}), "
          f"{plural(findings.left, 'field')} of 10000 left, {plural(len(findings.problems), 'difference')}")
    if findings.problems:
        print("FAIL: the regenerated data differs from the base beyond the port's rule")
        return 1
    print("PASS: the regenerated data differs from the base by the port's rule alone")
    return 0


if __name__ == "__main__":
    sys.exit(main())
