#!/usr/bin/env python3
# ============================================================================
# endpoint_classes.py  Failing endpoints sorted by path class
# ============================================================================
# usage: scripts/endpoint_classes.py [--check setup|hold] ENDPOINTS...

import argparse
import re
import sys

# Exit codes: 0 read, 2 the input is missing, cut or has an unread line.
READ, BROKEN = 0, 2

SECTIONS = ("failing endpoints, setup", "failing endpoints, hold")
END_LINE = "end of failing endpoints"

PATH_LINE = re.compile(r"^(\S+) \(([^)]*)\)\s+(\S+) \(([^)]*)\)\s+(-?\d+(?:\.\d+)?)$")
SKIPPED = re.compile(r"^(\[WARNING |Warning \d+: |Startpoint\s+Endpoint\s+Slack$|-+$|No paths found\.$)")

# Bits, lanes and leaf numbers fold into one class, and the cell suffix
# that synthesis gives a register is dropped.
REGISTER_SUFFIX = re.compile(r"\$_\w+?_(?=/|$)")
INDEX = re.compile(r"\[\d+\]")
LEAF_NUMBER = re.compile(r"(?<=[a-z_])\d+(?=[/.\[]|$)")


class ReadError(Exception):
    pass


def path_class(name):
    name = REGISTER_SUFFIX.sub("", name)
    name = INDEX.sub("[*]", name)
    return LEAF_NUMBER.sub("*", name)


def read(path):
    """Failing paths of each section as (start, end, slack) lists."""
    try:
        with open(path) as handle:
            lines = handle.read().splitlines()
    except OSError as problem:
        raise ReadError(f"{path}: {problem.strerror}")
    paths = {}
    section = None
    ended = False
    for number, line in enumerate(lines, 1):
        line = line.rstrip()
        if ended:
            if line:
                raise ReadError(f"{path}:{number}: text after the end line")
            continue
        if line in SECTIONS:
            if line in paths:
                raise ReadError(f"{path}:{number}: section '{line}' twice")
            section = line
            paths[section] = []
            continue
        if line == END_LINE:
            ended = True
            continue
        if not line or SKIPPED.match(line):
            continue
        match = PATH_LINE.match(line)
        if not match or section is None:
            raise ReadError(f"{path}:{number}: unread line: {line[:120]}")
        start, _, end, _, slack = match.groups()
        paths[section].append((start, end, float(slack)))
    missing = [name for name in SECTIONS if name not in paths]
    if missing:
        raise ReadError(f"{path}: no section '{missing[0]}'")
    if not ended:
        raise ReadError(f"{path}: cut before '{END_LINE}'")
    return paths


def classes(paths):
    found = {}
    for start, end, slack in paths:
        key = (path_class(start), path_class(end))
        count, worst = found.get(key, (0, slack))
        found[key] = (count + 1, min(worst, slack))
    return sorted(found.items(), key=lambda item: item[1][1])


def table(title, rows):
    print(title)
    print()
    if not rows:
        print("  no failing endpoint")
        print()
        return
    starts = max(len(start) for (start, _), _ in rows)
    ends = max(len(end) for (_, end), _ in rows)
    print(f"  {'Startpoint class':<{starts}}  {'Endpoint class':<{ends}}  {'Count':>6}  {'Worst ps':>8}")
    for (start, end), (count, worst) in rows:
        print(f"  {start:<{starts}}  {end:<{ends}}  {count:>6}  {worst:>8.1f}")
    total = sum(count for _, (count, _) in rows)
    print(f"  {'total':<{starts}}  {'':<{ends}}  {total:>6}")
    print()


def main():
    parser = argparse.ArgumentParser(description="Failing endpoints sorted by path class")
    parser.add_argument("--check", choices=("setup", "hold"), action="append")
    parser.add_argument("files", nargs="+")
    args = parser.parse_args()
    checks = args.check or ["setup", "hold"]
    try:
        for path in args.files:
            paths = read(path)
            for check in checks:
                table(f"{path}, {check}", classes(paths[f"failing endpoints, {check}"]))
    except ReadError as problem:
        print(f"FAIL {problem}")
        return BROKEN
    return READ


if __name__ == "__main__":
    sys.exit(main())
