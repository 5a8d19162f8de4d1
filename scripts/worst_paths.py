#!/usr/bin/env python3
# ============================================================================
# worst_paths.py  The worst paths of a sign-off timing report, as a table
# ============================================================================
#
# usage: scripts/worst_paths.py REPORT [--count N] [--title TEXT]
#
# Reads one of the path reports that the sign-off command writes for a mode
# and corner (timing/MODE/CORNER/setup.rpt or hold.rpt), takes every path
# in it, and prints the N worst by slack, one endpoint each, as a
# reStructuredText table in picoseconds: start and end points, path group,
# slack, the launch and capture clock arrivals at the registers (each from
# its clock edge; none for a path under set_max_delay), the data path's
# delay from the launch point (after an input's external delay) and its
# number of cells, and the library setup or hold time. The figures serve
# the run records; the reading of what limits each path is written beside
# them.
#
# A block that has no start, end, group, type or slack, a report with no
# path, a report that mixes max and min paths, or fewer than N endpoints
# stops the script with status 2, so that a table is never printed from a
# part of a report.

import argparse
import re
import sys

ROW = re.compile(r"^\s*(?:\d+\s+)?(?:[-\d.]+\s+){0,2}([-\d.]+)\s+([-\d.]+)\s+([v^])\s+(\S+)")
CLOCK_PIN = re.compile(r"/(CLK|GCLK|CLKN)\s*\(")


def fail(text):
    print(f"worst_paths: {text}", file=sys.stderr)
    sys.exit(2)


def blocks(text):
    """Split a report into path blocks, each from Startpoint to its slack line."""
    current = None
    for line in text.splitlines():
        if line.startswith("Startpoint:"):
            if current is not None:
                fail(f"a path ends without a slack line: {current[0]}")
            current = [line]
        elif current is not None:
            current.append(line)
            if re.search(r"slack \((MET|VIOLATED)\)", line):
                yield current
                current = None
    if current is not None:
        fail(f"the report ends inside a path: {current[0]}")


def field(lines, name):
    for line in lines:
        if line.startswith(name + ":"):
            return line.split(":", 1)[1].strip()
    fail(f"a path has no '{name}' line: {lines[0]}")


def parse(lines):
    path = {
        "start": field(lines, "Startpoint").split(" (")[0],
        "end": field(lines, "Endpoint").split(" (")[0],
        "group": field(lines, "Path Group"),
        "type": field(lines, "Path Type"),
    }
    slack = re.search(r"([-\d.]+)\s+slack \((MET|VIOLATED)\)", lines[-1])
    if not slack:
        fail(f"unparsed slack line: {lines[-1]}")
    path["slack"] = float(slack.group(1))

    # The arrival section ends at 'data arrival time' and the required
    # section at 'data required time'. A clock pin's time in each section is
    # that register's clock arrival; the launch point follows it, or the
    # external delay of an input port.
    arrival, required, section = [], [], None
    for line in lines:
        if re.search(r"Delay\s+Time\s+Description", line):
            section = "arrival"
            continue
        if section == "arrival":
            if "data arrival time" in line:
                section = "required"
                continue
            arrival.append(line)
        elif section == "required":
            if "data required time" in line:
                break
            required.append(line)
    if not arrival or not required:
        fail(f"a path has no arrival or required section: {lines[0]}")

    # A register's launch is the row of its clock pin, the first row that
    # names the start point; an input's is its external delay, which counts
    # from the clock arrival of the row before it.
    launch_clock, launch_index, external = None, None, 0.0
    for index, line in enumerate(arrival):
        if "input external delay" in line:
            prev = [r for r in arrival[:index] if ROW.match(r)]
            launch_clock = float(ROW.match(prev[-1]).group(2)) if prev else 0.0
            external = float(re.findall(r"[-\d.]+", line)[0])
            launch_index = index
            break
        row = ROW.match(line)
        if row and row.group(4).startswith(path["start"] + "/"):
            launch_clock = float(row.group(2))
            launch_index = index
            break
    if launch_index is None:
        fail(f"no launch point in: {lines[0]}")
    data_rows = [r for r in arrival[launch_index + 1:] if ROW.match(r)]
    if not data_rows:
        fail(f"no data path in: {lines[0]}")
    end_time = float(ROW.match(data_rows[-1]).group(2))
    cells = sum(1 for r in data_rows if re.search(r"/\S+\s+\(\S+\)$", r.strip())) - 1

    # The capture clock is the last pin row of the required section, less
    # the time of the capturing edge.
    edge = None
    for line in required:
        found = re.search(r"([-\d.]+)\s+[-\d.]+\s+clock \S+ \((rise|fall) edge\)", line)
        if found:
            edge = float(found.group(1))
    # A path under set_max_delay or set_min_delay has no capturing edge and
    # no capture clock.
    capture_rows = [r for r in required if ROW.match(r)]
    if edge is not None and capture_rows:
        capture_clock = float(ROW.match(capture_rows[-1]).group(2)) - edge
    elif edge is None and any(re.search(r"\s(max|min)_delay$", r) for r in required):
        capture_clock = None
    else:
        fail(f"no capturing edge or clock pin in: {lines[0]}")
    library = None
    for line in required:
        found = re.search(r"([-\d.]+)\s+[-\d.]+\s+library (setup|hold) time", line)
        if found:
            library = float(found.group(1))
    path.update(launch=launch_clock, external=external, capture=capture_clock,
                data=end_time - launch_clock - external, cells=max(cells, 0), library=library)
    return path


def ps(value, signed=False):
    if value is None:
        return "none"
    text = f"{value * 1000:+.1f}" if signed else f"{value * 1000:.1f}"
    return text


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("report")
    parser.add_argument("--count", type=int, default=3)
    parser.add_argument("--title", default="")
    args = parser.parse_args()
    try:
        text = open(args.report).read()
    except OSError as error:
        fail(str(error))

    paths = [parse(block) for block in blocks(text)]
    if not paths:
        fail(f"no path in {args.report}")
    kinds = {p["type"] for p in paths}
    if len(kinds) != 1:
        fail(f"the report mixes path types: {sorted(kinds)}")

    worst, seen = [], set()
    for path in sorted(paths, key=lambda p: p["slack"]):
        if path["end"] in seen:
            continue
        seen.add(path["end"])
        worst.append(path)
        if len(worst) == args.count:
            break
    if len(worst) < args.count:
        fail(f"only {len(worst)} endpoints in {args.report}, {args.count} asked")

    header = ["Slack", "Start point", "End point", "Group", "Launch clock",
              "Input delay", "Capture clock", "Data path", "Cells", "Library"]
    rows = [[ps(p["slack"], True), p["start"], p["end"], p["group"], ps(p["launch"]), ps(p["external"]),
             ps(p["capture"]), ps(p["data"]), str(p["cells"]), ps(p["library"])] for p in worst]
    widths = [max(len(h), *(len(r[i]) for r in rows)) for i, h in enumerate(header)]
    rule = "  ".join("=" * w for w in widths)
    if args.title:
        print(args.title)
        print()
    print(rule)
    print("  ".join(h.ljust(w) for h, w in zip(header, widths)).rstrip())
    print(rule)
    for row in rows:
        print("  ".join(c.ljust(w) for c, w in zip(row, widths)).rstrip())
    print(rule)


if __name__ == "__main__":
    main()
