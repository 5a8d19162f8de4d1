#!/usr/bin/env python3
"""Where the static drop sits: the share of the worst drop that each layer
group takes.

A diagnostic for the power grid, not a sign-off check. It reads what
sign-off's power check wrote (power/instances.tsv) and the final database,
solves each supply net once as it is and once with each layer group made
ideal (scripts/ir_split.tcl), and writes a table: the worst drop, and the
drop at that same point with each group ideal. A group's share is what it
takes off the drop there. The shares of a mesh need not add up to 100%.

    ir_split.py --odb final.odb --power instances.tsv [--config top.toml]
                [--macro-mw vre_tile=13.687] --group "M9 landings and straps=M9" --group ... --out DIR

With --config, each net is fed at the points of the configuration's
[power] sources (a 2 um square about each point, as sign-off feeds them);
without it, at the net's own pins.
"""

import argparse
import concurrent.futures
import csv
import os
import subprocess
import sys
import tomllib

HERE = os.path.dirname(os.path.abspath(__file__))
HALF_SOURCE_UM = 1.0

# The kit's resistance of each layer, in ohms a square (routing layers) and
# ohms a cut, as sign-off's IR check states them in the script that it
# writes (build/signoff/RUN/ir/NET.tcl). The flow's database holds other
# values for M8 and M9, so the solve sets these.
KIT_OHMS = [("M1", 1.268), ("V1", 17.2), ("M2", 0.832), ("V2", 17.2), ("M3", 0.654),
            ("V3", 17.2), ("M4", 0.487), ("V4", 11.8), ("M5", 0.463), ("V5", 11.8),
            ("M6", 0.38), ("V6", 8.2), ("M7", 0.401), ("V7", 8.2), ("M8", 0.401),
            ("V8", 6.3), ("M9", 0.401), ("V9", 6.3)]


def fail(message):
    print(f"ir_split.py: {message}", file=sys.stderr)
    sys.exit(1)


def read_voltages(path, net, volts):
    """Drop in mV at every instance terminal of the voltage file."""
    drops = {}
    if not os.path.isfile(path):
        fail(f"{path} was not written")
    with open(path, newline="") as stream:
        rows = csv.DictReader(stream)
        for row in rows:
            try:
                value = float(row["Voltage"])
                key = (row["Instance"], row["X location"], row["Y location"])
            except (KeyError, ValueError):
                fail(f"unreadable line in {path}: {row}")
            drop = (volts - value) if net == "VDD" else value
            drops[key] = max(drops.get(key, 0.0), drop * 1000.0)
    if not drops:
        fail(f"{path} holds no terminal")
    return drops


def solve(args, net, ideal, stem):
    out = os.path.join(args.out, f"{stem}.voltage.csv")
    log = os.path.join(args.out, f"{stem}.log")
    environment = dict(os.environ,
                       IR_ODB=args.odb, IR_NET=net, IR_VOLTS=str(args.volts),
                       IR_POWER=args.power, IR_IDEAL=" ".join(ideal),
                       IR_OHMS=" ".join(f"{layer} {ohms}" for layer, ohms in KIT_OHMS),
                       IR_MACRO=" ".join(f"{master} {mw / 1000.0}" for master, mw in args.macro),
                       IR_SOURCES=args.sources.get(net, ""), IR_OUT=out)
    with open(log, "w") as stream:
        result = subprocess.run(
            ["openroad", "-no_init", "-exit", "-threads", str(args.threads),
             os.path.join(HERE, "ir_split.tcl")],
            env=environment, stdout=stream, stderr=subprocess.STDOUT,
            timeout=3600, check=False)
    with open(log) as stream:
        text = stream.read()
    if result.returncode != 0 or "ir_split: done" not in text:
        fail(f"the solve {stem} failed, see {log}")
    return read_voltages(out, net, args.volts)


def write_sources(args):
    """One feed file a net from the configuration's [power] sources."""
    args.sources = {}
    if not args.config:
        return
    with open(args.config, "rb") as stream:
        config = tomllib.load(stream)
    sources = config.get("power", {}).get("sources", {})
    if not sources:
        fail(f"{args.config} has no [power] sources")
    for net, points in sources.items():
        path = os.path.join(args.out, f"{net}.sources")
        with open(path, "w") as stream:
            for layer, x, y in points:
                stream.write(f"{layer} {x - HALF_SOURCE_UM:.3f} {y - HALF_SOURCE_UM:.3f} "
                             f"{x + HALF_SOURCE_UM:.3f} {y + HALF_SOURCE_UM:.3f}\n")
        args.sources[net] = path


def main():
    parser = argparse.ArgumentParser(description=__doc__.split("\n")[0])
    parser.add_argument("--odb", required=True)
    parser.add_argument("--power", required=True, help="power/instances.tsv of sign-off's run")
    parser.add_argument("--config", help="configuration whose [power] sources feed the nets")
    parser.add_argument("--net", action="append", default=[], help="VDD, VSS (default both)")
    parser.add_argument("--volts", type=float, default=0.7)
    parser.add_argument("--group", action="append", default=[],
                        help="NAME=LAYER,LAYER*F: a group made ideal (or scaled by F) in one solve")
    parser.add_argument("--macro-mw", action="append", default=[],
                        help="MASTER=MW: the power of each instance of a hardened block, "
                             "as its own sign-off run gives it")
    parser.add_argument("--jobs", type=int, default=4)
    parser.add_argument("--threads", type=int, default=2)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    for path in (args.odb, args.power):
        if not os.path.isfile(path):
            fail(f"no file {path}")
    nets = args.net or ["VDD", "VSS"]
    groups = [("as built", [])]
    for text in args.group:
        name, _, layers = text.partition("=")
        if not name or not layers:
            fail(f"unreadable group {text!r}")
        groups.append((name, layers.split(",")))
    args.macro = []
    for text in args.macro_mw:
        master, _, value = text.partition("=")
        try:
            args.macro.append((master, float(value)))
        except ValueError:
            fail(f"unreadable --macro-mw {text!r}")
    os.makedirs(args.out, exist_ok=True)
    write_sources(args)

    jobs = {}
    with concurrent.futures.ThreadPoolExecutor(max_workers=args.jobs) as pool:
        for net in nets:
            for index, (name, layers) in enumerate(groups):
                stem = f"{net}_{index}"
                jobs[(net, index)] = pool.submit(solve, args, net, layers, stem)
        results = {key: job.result() for key, job in jobs.items()}

    lines = ["net\tgroup\tideal layers\tworst drop mV\tdrop at the worst point mV\tshare %"]
    for net in nets:
        base = results[(net, 0)]
        worst_key = max(base, key=base.get)
        worst = base[worst_key]
        lines.append(f"{net}\tas built\t-\t{worst:.3f}\t{worst:.3f}\t100.0"
                     f"\t(at {worst_key[0]} {worst_key[1]} {worst_key[2]})")
        for index, (name, layers) in enumerate(groups[1:], start=1):
            drops = results[(net, index)]
            if worst_key not in drops:
                fail(f"{net} {name}: the worst point {worst_key} is missing")
            at_point = drops[worst_key]
            share = 100.0 * (worst - at_point) / worst if worst > 0 else 0.0
            lines.append(f"{net}\t{name}\t{','.join(layers)}\t{max(drops.values()):.3f}"
                         f"\t{at_point:.3f}\t{share:.1f}")
    table = "\n".join(lines) + "\n"
    with open(os.path.join(args.out, "split.tsv"), "w") as stream:
        stream.write(table)
    print(table, end="")


if __name__ == "__main__":
    main()
