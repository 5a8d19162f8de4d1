#!/usr/bin/env python3
"""What sign-off's IR check wrote: the drop at each instance and the current
in each layer.

Reads NET.voltage.csv (every instance terminal) and NET.current.csv (every
segment of the grid) from the folder of sign-off's ir check and prints, for
each net: the worst drop and where it is, the drop at each instance of a
hardened block (--macro), the worst drop among the other cells, and for
each layer the number of segments, the largest segment current and, for
cut layers, the current that all of its vias carry together. With
--landings, M8 to M9 vias are split between those under the bump landings
and those under the full straps. A file that is missing, empty or holds an
unreadable line fails.

    ir_files.py build/signoff/RUN/ir --volts 0.7 [--macro u_tile] [--landings 31.735,50,7.4]
"""

import argparse
import csv
import os
import re
import sys
from collections import defaultdict


def fail(message):
    print(f"IR FILES FAIL: {message}")
    sys.exit(1)


def rows(path, columns):
    if not os.path.isfile(path) or os.path.getsize(path) == 0:
        fail(f"no file {path}")
    with open(path, newline="") as stream:
        reader = csv.reader(stream)
        header = next(reader, None)
        if header is None or len(header) != columns:
            fail(f"{path} has no header of {columns} columns")
        for number, row in enumerate(reader, start=2):
            if len(row) != columns:
                fail(f"{path} line {number} is unreadable: {row}")
            yield row


def via_layer(low, high):
    """The cut layer between two routing layers named M<n>."""
    a, b = sorted(int(name[1:]) for name in (low, high))
    return f"V{a}"


def main():
    parser = argparse.ArgumentParser(description=__doc__.split("\n")[0])
    parser.add_argument("folder", help="the ir folder of a sign-off run")
    parser.add_argument("--volts", type=float, default=0.7)
    parser.add_argument("--net", action="append", default=[])
    parser.add_argument("--macro", default="u_tile", help="instance names of hardened blocks hold this")
    parser.add_argument("--landings", help="X0,PITCH,HALF: bump columns at X0 + k PITCH um, "
                                           "landings HALF um either side")
    args = parser.parse_args()

    for net in args.net or ["VDD", "VSS"]:
        drops = []
        for instance, _, layer, x, y, volts in rows(os.path.join(args.folder, f"{net}.voltage.csv"), 6):
            try:
                value = float(volts)
                drop = (args.volts - value) if net == "VDD" else value
                drops.append((drop * 1000.0, instance.replace("\\", ""), float(x), float(y)))
            except ValueError:
                fail(f"unreadable voltage {volts} of {instance}")
        worst = max(drops, key=lambda d: d[0])
        print(f"{net}: worst drop {worst[0]:.3f} mV ({100 * worst[0] / 1000 / args.volts:.3f}%) "
              f"at {worst[1]} ({worst[2]:.3f}, {worst[3]:.3f})")
        macros = sorted((d for d in drops if args.macro in d[1]), key=lambda d: -d[0])
        others = [d for d in drops if args.macro not in d[1]]
        if macros:
            print(f"{net}: {len(macros)} {args.macro} instances, {macros[-1][0]:.3f} to {macros[0][0]:.3f} mV")
            for drop, name, x, y in macros:
                print(f"    {name:24s} ({x:8.3f}, {y:8.3f})  {drop:.3f} mV")
        if others:
            other = max(others, key=lambda d: d[0])
            print(f"{net}: other cells, worst {other[0]:.3f} mV at {other[1]} ({other[2]:.3f}, {other[3]:.3f})")

        peak = defaultdict(float)
        count = defaultdict(int)
        total = defaultdict(float)
        split = defaultdict(float)
        for row in rows(os.path.join(args.folder, f"{net}.current.csv"), 7):
            layer0, x0, y0, layer1, x1, y1, amps = row
            try:
                amps = abs(float(amps))
                x0 = float(x0)
            except ValueError:
                fail(f"unreadable segment {row}")
            layer = layer0 if layer0 == layer1 else via_layer(layer0, layer1)
            count[layer] += 1
            peak[layer] = max(peak[layer], amps)
            if layer0 != layer1:
                total[layer] += amps
                if layer == "V8" and args.landings:
                    first, pitch, half = (float(value) for value in args.landings.split(","))
                    column = round((x0 - first) / pitch)
                    under = abs(x0 - (first + column * pitch)) <= half
                    split["landings" if under else "straps"] += amps
        if not count:
            fail(f"{net}.current.csv holds no segment")
        for layer in sorted(count, key=lambda name: (name[0], int(name[1:]))):
            line = f"    {layer:4s} {count[layer]:8d} segments, largest {1000 * peak[layer]:8.3f} mA"
            if layer in total:
                line += f", all vias together {1000 * total[layer]:9.3f} mA"
            print(line)
        if split:
            print(f"    V8 under the bump landings {1000 * split['landings']:.3f} mA, "
                  f"under the full straps {1000 * split['straps']:.3f} mA")


if __name__ == "__main__":
    main()
