#!/usr/bin/env python3
"""Nets whose routes differ between a start layout and a final one.

Reads the NETS and SPECIALNETS sections of two DEF files and compares each
net's routing statements. Signal nets are listed by name, with the clock
nets (those that DEF marks USE CLOCK or that reach a clock pin: CLK of a
cell, a clock gate, a tile's clk_core) apart. It fails when a signal net's routes differ and
--signal-nets allows none (the default), when a clock net's routes
differ, when a net is in one file and not the other, or when a file has no
NETS section.

    check_rerouted.py START.def FINAL.def [--allow-signal]
"""

import argparse
import re
import sys

NET = re.compile(r"^\s*-\s+(\S+)")
PIN = re.compile(r"\(\s*(\S+)\s+(\S+)\s*\)")
CLOCK_PINS = {"CLK", "clk_core", "clk_apb", "GCLK"}


def fail(message):
    print(f"REROUTED FAIL: {message}")
    sys.exit(1)


def read_nets(path):
    """{(section, net): (pins, routes, clock)} of a DEF file."""
    try:
        stream = open(path)
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    nets = {}
    section = None
    name = None
    pins = []
    routes = []
    clock = [False]

    def close():
        if name is not None:
            is_clock = clock[0] or any(pin in CLOCK_PINS for _, pin in pins)
            nets[(section, name)] = (pins, "".join(routes), is_clock)

    with stream:
        for line in stream:
            if section is None:
                if line.startswith("SPECIALNETS "):
                    section = "special"
                elif line.startswith("NETS "):
                    section = "signal"
                continue
            if line.startswith("END SPECIALNETS") or line.startswith("END NETS"):
                close()
                section = None
                name = None
                continue
            match = NET.match(line)
            if match:
                close()
                name = match.group(1)
                pins = []
                routes = []
                clock[0] = False
            if name is None:
                continue
            if "+ USE CLOCK" in line:
                clock[0] = True
            if "ROUTED" in line or "NEW " in line or routes:
                routes.append(line.strip() + "\n")
            else:
                pins.extend(PIN.findall(line))
    if not any(key[0] == "signal" for key in nets):
        fail(f"{path} has no NETS section")
    return nets


def main():
    parser = argparse.ArgumentParser(description=__doc__.split("\n")[0])
    parser.add_argument("start")
    parser.add_argument("final")
    parser.add_argument("--allow-signal", action="store_true",
                        help="list signal nets with new routes without failing (clock nets still fail)")
    args = parser.parse_args()

    start = read_nets(args.start)
    final = read_nets(args.final)
    missing = sorted(set(start) ^ set(final))
    if missing:
        fail(f"{len(missing)} nets in one file only, such as {missing[0][1]}")

    changed = sorted(key for key in start if start[key][1] != final[key][1])
    special = [name for section, name in changed if section == "special"]
    signal = [name for section, name in changed if section == "signal"]
    clock = [name for name in signal if start[("signal", name)][2]]
    clocks = sum(1 for key, value in start.items() if key[0] == "signal" and value[2])
    print(f"{len(start)} nets compared ({clocks} clock nets): {len(special)} supply nets and "
          f"{len(signal)} signal nets with new routes, {len(clock)} of them clock nets")
    if special:
        print("supply nets with new routes: " + " ".join(special))
    for name in signal[:20]:
        print(f"signal net with new routes: {name}{' (clock)' if name in clock else ''}")
    if clock:
        fail(f"{len(clock)} clock nets have new routes, such as {clock[0]}")
    if signal and not args.allow_signal:
        fail(f"{len(signal)} signal nets have new routes, such as {signal[0]}")
    print("REROUTED PASS")


if __name__ == "__main__":
    main()
