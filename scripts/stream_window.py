#!/usr/bin/env python3
"""The pair stream's window as the testbench's monitor prints it.

Reads the log of a workload run, takes the last FIGURE stream_from_ns and
stream_to_ns (the values that sign-off's power window keeps), and checks
that they bound one step's stream: the last step's first pair edge before
its last, 255 clock periods apart, so that 256 edges take pairs. It prints
every step's window, the last one's length in ns and in edges, and fails on
a log without both figures, an unreadable value, a window that ends before
it starts, or a length other than --edges at --period-ns.

    stream_window.py RUN.log --period-ns 0.833 [--edges 256]
"""

import argparse
import re
import sys

FIGURE = re.compile(r"^FIGURE (stream_from_ns|stream_to_ns) (\S+)\s*$")


def fail(message):
    print(f"STREAM WINDOW FAIL: {message}")
    sys.exit(1)


def main():
    parser = argparse.ArgumentParser(description=__doc__.split("\n")[0])
    parser.add_argument("log")
    parser.add_argument("--period-ns", type=float, required=True)
    parser.add_argument("--edges", type=int, default=256, help="pair edges in one step's stream")
    args = parser.parse_args()

    try:
        with open(args.log) as stream:
            lines = stream.read().splitlines()
    except OSError as error:
        fail(f"cannot read {args.log}: {error}")

    values = {"stream_from_ns": [], "stream_to_ns": []}
    for line in lines:
        match = FIGURE.match(line.strip())
        if not match:
            if "stream_from_ns" in line or "stream_to_ns" in line:
                fail(f"unparsed line: {line.strip()}")
            continue
        try:
            values[match.group(1)].append(float(match.group(2)))
        except ValueError:
            fail(f"unreadable value: {line.strip()}")

    for name, found in values.items():
        if not found:
            fail(f"no FIGURE {name} in {args.log}")
    if len(values["stream_from_ns"]) != len(values["stream_to_ns"]):
        fail(f"{len(values['stream_from_ns'])} window starts against {len(values['stream_to_ns'])} ends")

    for step, (start, end) in enumerate(zip(values["stream_from_ns"], values["stream_to_ns"]), start=1):
        edges = round((end - start) / args.period_ns) + 1
        print(f"step {step}: {start:.3f} to {end:.3f} ns, {edges} pair edges")

    start = values["stream_from_ns"][-1]
    end = values["stream_to_ns"][-1]
    if end <= start:
        fail(f"the window ends at {end} ns, before its start at {start} ns")
    periods = (end - start) / args.period_ns
    edges = round(periods) + 1
    if abs(periods - round(periods)) > 0.01:
        fail(f"the window of {end - start:.3f} ns is not a whole number of {args.period_ns} ns periods")
    print(f"window: {start:.3f} to {end:.3f} ns, {end - start:.3f} ns, {round(periods)} periods, "
          f"{edges} edges taking pairs")
    if edges != args.edges:
        fail(f"{edges} pair edges in the window, expected {args.edges}")
    print("STREAM WINDOW PASS")


if __name__ == "__main__":
    main()
