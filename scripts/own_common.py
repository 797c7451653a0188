"""Shared parts of the own checks"""

import os
import sys


class CheckError(Exception):
    """An input that is missing, broken or not understood."""


def result(name, figure, limit, passed):
    """Print the one-line result of a check and return whether it passed."""
    text = "none" if figure is None else ("%.1f" % figure if isinstance(figure, float) else str(figure))
    print("OWN %s %s %s %s" % (name, text, limit, "PASS" if passed else "FAIL"))
    return passed


def run(check, names):
    """Run a check, turning any fault of its inputs into failed results."""
    try:
        passed = check()
    except (CheckError, OSError, ValueError, KeyError) as error:
        print("own: cannot finish: %s" % error)
        for name, limit in names:
            result(name, None, limit, False)
        return 2
    return 0 if passed else 1


def read_table(path, header_keys, row_kinds):
    """Read a table of the measuring scripts: comments, key-value lines and rows.

    Returns the header as a dict and the rows as lists, and refuses any line that is
    neither.
    """
    if not os.path.isfile(path):
        raise CheckError("no file %s" % path)
    header = {}
    rows = []
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            line = line.rstrip("\n")
            if not line or line.startswith("#"):
                continue
            fields = line.split("\t")
            if fields[0] in header_keys and len(fields) == 2:
                header[fields[0]] = fields[1]
            elif fields[0] in row_kinds and len(fields) == row_kinds[fields[0]]:
                rows.append(fields)
            else:
                raise CheckError("%s:%d: line not understood: %s" % (path, number, line[:80]))
    missing = [key for key in header_keys if key not in header]
    if missing:
        raise CheckError("%s lacks %s" % (path, ", ".join(missing)))
    return header, rows


def progress(name, text):
    print("%s: %s" % (name, text))
    sys.stdout.flush()
