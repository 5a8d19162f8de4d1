#!/usr/bin/env python3
# ============================================================================
# tile_budgets.py  Tile port budgets set against flat timing
# ============================================================================
# usage: scripts/tile_budgets.py --tile PORTS --flat PORTS --budget GROUP=PS...

import argparse
import fnmatch
import re
import sys

# Exit codes: 0 read, 2 an input is missing, cut, unread or incomplete.
READ, BROKEN = 0, 2

# The tile SDC's port groups, in its order
GROUPS = (
    ("lanes", ("lane_*",)),
    ("broadcast", ("bcast_*", "stall")),
    ("controls", ("group_en*", "rst_core")),
    ("spine_outputs", ("drain_*", "drop_pulse")),
    ("scan_inputs", ("scan_in*",)),
    ("scan_outputs", ("scan_out*",)),
)

# The clock and the test controls, which the modes hold constant, have no budget.
UNBUDGETED = ("clk_core", "scan_en", "test_mode")

LINE = re.compile(r"^(\S+)\s+(input|output)\s+(-?\d+(?:\.\d+)?)(?:\s+(\S+))?$")


class ReadError(Exception):
    pass


def read(path):
    try:
        with open(path) as handle:
            lines = handle.read().splitlines()
    except OSError as problem:
        raise ReadError(f"{path}: {problem.strerror}")
    if not lines or lines[0] != "port slack, setup":
        raise ReadError(f"{path}: no 'port slack, setup' heading")
    if lines[-1] != "end of port slack":
        raise ReadError(f"{path}: cut before 'end of port slack'")
    ports = {}
    for number, line in enumerate(lines[1:-1], 2):
        match = LINE.match(line.strip())
        if not match:
            raise ReadError(f"{path}:{number}: unread line: {line[:100]}")
        port, direction, slack, where = match.groups()
        ports[port] = (direction, float(slack), where or "")
    return ports


def group_of(port):
    for name, patterns in GROUPS:
        if any(fnmatch.fnmatchcase(port, pattern) for pattern in patterns):
            return name
    return None


def main():
    parser = argparse.ArgumentParser(description="Tile port budgets against flat timing")
    parser.add_argument("--tile", required=True, help="port slack of the tile alone")
    parser.add_argument("--flat", required=True, help="port slack of the tiles in flat timing")
    parser.add_argument("--budget", action="append", default=[], required=True,
                        help="GROUP=PS, the delay that the tile run used")
    args = parser.parse_args()
    try:
        budgets = {}
        for item in args.budget:
            name, _, value = item.partition("=")
            if name not in dict(GROUPS) or not value:
                raise ReadError(f"unknown budget '{item}'")
            budgets[name] = float(value)
        missing = [name for name, _ in GROUPS if name not in budgets]
        if missing:
            raise ReadError(f"no budget for {', '.join(missing)}")
        tile = read(args.tile)
        flat = read(args.flat)
        worst = {}
        for port, (direction, flat_slack, where) in flat.items():
            if port in UNBUDGETED:
                continue
            group = group_of(port)
            if group is None:
                raise ReadError(f"port {port} is in no group")
            if port not in tile:
                raise ReadError(f"port {port} has flat slack but no slack in {args.tile}")
            needed = budgets[group] + tile[port][1] - flat_slack
            if group not in worst or needed > worst[group][0]:
                worst[group] = (needed, port, tile[port][1], flat_slack, where)
    except ReadError as problem:
        print(f"FAIL {problem}")
        return BROKEN

    print("The delay that each group needs so that the tile's own slack equals the flat")
    print("slack at its worst port: the budget used, plus the tile's slack there, less")
    print("the flat slack.")
    print()
    print(f"  {'Group':<14} {'Used':>6} {'Port':<16} {'Tile':>7} {'Flat':>7} {'Needed':>7}  Worst tile")
    for name, _ in GROUPS:
        if name not in worst:
            print(f"  {name:<14} {budgets[name]:>6.0f} {'none timed':<16}")
            continue
        needed, port, tile_slack, flat_slack, where = worst[name]
        print(f"  {name:<14} {budgets[name]:>6.0f} {port:<16} {tile_slack:>7.1f} {flat_slack:>7.1f} "
              f"{needed:>7.1f}  {where}")
    return READ


if __name__ == "__main__":
    sys.exit(main())
