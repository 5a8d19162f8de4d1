#!/usr/bin/env python3
# ============================================================================
# flat_timing.py  Flat timing sessions and their verdicts
# ============================================================================
# usage: scripts/flat_timing.py session --mode MODE --corner CORNER [options]
#        scripts/flat_timing.py judge timing|clock REPORT...

import argparse
import os
import re
import shutil
import subprocess
import sys
import tomllib

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))

# Exit codes: 0 every verdict passed, 1 a verdict failed, 2 the run failed.
PASSED, FAILED, BROKEN = 0, 1, 2

CORNER_LISTS = {"slow": "WC_NLDM_LIB_FILES", "fast": "BC_NLDM_LIB_FILES"}
LEVEL_CONFIGS = ("flow/vre_top/config.mk", "flow/vre_tile/config.mk")
VERDICTS = {"timing": "FLAT TIMING", "clock": "CLOCK INSERTION"}

# Tool lines that stop the check even when the session goes on: an error,
# a cell linked as a black box, a crash.
FATAL_LINES = re.compile(r"^(Error|\[ERROR|Warning 198:|Segmentation|Abort)")


class CheckError(Exception):
    pass


# ----------------------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------------------

def cell_libraries(corner):
    """The corner's Liberty list as the flows read it; both levels must agree."""
    flow_home = os.environ.get("FLOW_HOME")
    if not flow_home:
        raise CheckError("FLOW_HOME is not set")
    variable = CORNER_LISTS[corner]
    lists = []
    for config in LEVEL_CONFIGS:
        try:
            result = subprocess.run(
                ["make", "--no-print-directory", "-f", os.path.join(flow_home, "Makefile"),
                 f"DESIGN_CONFIG={os.path.join(ROOT, config)}", f"print-{variable}"],
                cwd=ROOT, capture_output=True, text=True, timeout=300)
        except FileNotFoundError:
            raise CheckError("make is not on PATH")
        except subprocess.TimeoutExpired:
            raise CheckError(f"make timed out printing {variable} of {config}")
        match = re.search(rf"^{variable}: (.+)$", result.stdout, re.M)
        if result.returncode != 0 or not match:
            raise CheckError(f"no {variable} from {config}: {result.stderr.strip()[-300:]}")
        lists.append(match.group(1).split())
    if lists[0] != lists[1]:
        raise CheckError(f"{variable} differs between {LEVEL_CONFIGS[0]} and {LEVEL_CONFIGS[1]}")
    for path in lists[0]:
        if not os.path.isfile(path):
            raise CheckError(f"no Liberty file {path}")
    return lists[0]


def clock_limits(limits_path, mode):
    """Period, setup and hold uncertainty of each clock in the mode, in ps."""
    with open(limits_path, "rb") as handle:
        limits = tomllib.load(handle)
    words = []
    seen = set()
    for clock in limits.get("timing", {}).get("clock", []):
        if mode not in clock.get("modes", [mode]) or clock["name"] in seen:
            continue
        seen.add(clock["name"])
        hold, setup = clock["uncertainty_ns"]
        words += [clock["name"], f"{clock['period_ns'] * 1000:g}", f"{setup * 1000:g}", f"{hold * 1000:g}"]
    if not words:
        raise CheckError(f"{limits_path} has no clock for mode {mode}")
    return " ".join(words)


def port_electrical(config_path):
    """Driver cell and load of the sign-off configuration's port entry '*'."""
    with open(config_path, "rb") as handle:
        config = tomllib.load(handle)
    for port in config.get("timing", {}).get("port", []):
        if port.get("name") == "*" and "driver" in port and "load_ff" in port:
            return port["driver"], f"{port['load_ff']:g}"
    raise CheckError(f"{config_path} has no [[timing.port]] '*' with driver and load_ff")


def tile_count(config_path):
    with open(config_path) as handle:
        match = re.search(r"^export TILE_INSTANCES\s*=\s*(\d+)", handle.read(), re.M)
    if not match:
        raise CheckError(f"no TILE_INSTANCES in {config_path}")
    return match.group(1)


# ----------------------------------------------------------------------------
# Verdicts
# ----------------------------------------------------------------------------

def verdict(report, kind):
    """PASS or FAIL from a complete report, with its FAIL lines."""
    if not os.path.isfile(report):
        raise CheckError(f"no report {report}")
    with open(report) as handle:
        lines = handle.read().splitlines()
    if not lines or not re.fullmatch(rf"{VERDICTS[kind]} (PASS|FAIL)", lines[-1]):
        raise CheckError(f"{report} does not end in a {VERDICTS[kind]} verdict")
    reasons = [line for line in lines if line.startswith("FAIL ")]
    return lines[-1].split()[-1], reasons


def summary(report):
    with open(report) as handle:
        for line in handle:
            if re.match(r"(setup|hold)_(wns|tns)_ps|unconstrained|unclocked|gates_held_open"
                        r"|  (top|tile|all) flops|  mean, top flops|clk_\w+, driver|  (insertion|skew),", line):
                print("  " + line.rstrip())


def mean_arrival(report):
    """Corner and clk_core's mean arrival at the top's flops in a clock report."""
    with open(report) as handle:
        text = handle.read()
    corner = re.search(r"^Clock insertion over .*, (\w+) corner$", text, re.M)
    section = re.search(r"^clk_core, driver delay.*?(?=^clk_\w+, driver delay|\Z)", text, re.M | re.S)
    mean = section and re.search(r"^  mean, top flops\s+(-?\d+\.\d+)$", section.group(0), re.M)
    if not corner or not mean:
        raise CheckError(f"{report} gives no corner or no clk_core mean at the top's flops")
    return corner.group(1), float(mean.group(1))


def judge(kind, reports, references=None, window=None):
    status = PASSED
    for report in reports:
        result, reasons = verdict(report, kind)
        if references:
            corner, mean = mean_arrival(report)
            if corner not in references:
                raise CheckError(f"no reference mean arrival for the {corner} corner")
            offset = mean - references[corner]
            line = (f"mean arrival at the top's flops {mean:.1f} ps, release 1.x {references[corner]:.1f} ps, "
                    f"{offset:+.1f} ps (window {window:g} ps)")
            if abs(offset) > window:
                reasons.append("FAIL " + line)
                result = "FAIL"
            else:
                reasons.append("pass " + line)
        print(f"{VERDICTS[kind]} {result}  {report}")
        summary(report)
        for reason in reasons:
            print("  " + reason)
        if result != "PASS":
            status = FAILED
    return status


def references_of(text):
    """CORNER=PS,... as a dictionary."""
    found = {}
    for item in text.split(","):
        corner, _, value = item.partition("=")
        if corner not in CORNER_LISTS or not value:
            raise CheckError(f"unread reference '{item}'")
        found[corner] = float(value)
    return found


# ----------------------------------------------------------------------------
# Session
# ----------------------------------------------------------------------------

def session(args):
    if shutil.which("sta") is None:
        raise CheckError("sta is not on PATH")
    inputs = {"FLAT_TOP_NETLIST": args.top_netlist, "FLAT_TOP_SPEF": args.top_spef,
              "FLAT_TILE_NETLIST": args.tile_netlist, "FLAT_TILE_SPEF": args.tile_spef,
              "FLAT_SDC": args.sdc or f"constraints/vre_top_{args.mode}.sdc"}
    for name, path in inputs.items():
        if not os.path.isfile(os.path.join(ROOT, path)):
            raise CheckError(f"no file {path}")

    os.makedirs(args.out, exist_ok=True)
    stem = os.path.join(os.path.abspath(args.out), f"{args.mode}_{args.corner}")
    report = stem + ".rpt"
    clock_report = os.path.join(os.path.abspath(args.out), f"clock_{args.corner}.rpt")
    for stale in (report, stem + ".end", stem + ".budgets", clock_report if args.mode == "func" else None):
        if stale and os.path.exists(stale):
            os.remove(stale)

    driver, load = port_electrical(os.path.join(ROOT, args.config))
    environment = dict(os.environ, TMPDIR="/tmp", FLAT_MODE=args.mode, FLAT_CORNER=args.corner,
                       FLAT_LIBERTY=" ".join(cell_libraries(args.corner)),
                       FLAT_TILES=tile_count(os.path.join(ROOT, LEVEL_CONFIGS[0])),
                       FLAT_CLOCKS=clock_limits(os.path.join(ROOT, args.limits), args.mode),
                       FLAT_PORT_DRIVER=driver, FLAT_PORT_LOAD=load,
                       FLAT_REPORT=report, FLAT_SDC_OUT=stem + ".sdc", FLAT_ENDPOINTS=stem + ".end",
                       FLAT_BUDGET_REPORT=stem + ".budgets" if args.mode == "func" else "",
                       FLAT_CLOCK_REPORT=clock_report if args.mode == "func" else "",
                       **{name: os.path.abspath(os.path.join(ROOT, path)) for name, path in inputs.items()})

    command = ["sta", "-no_init", "-no_splash", "-threads", str(args.threads), "-exit",
               os.path.join(ROOT, "scripts/flat_timing.tcl")]
    with open(stem + ".log", "w") as log:
        try:
            result = subprocess.run(command, cwd=ROOT, env=environment, stdout=log,
                                    stderr=subprocess.STDOUT, timeout=args.timeout)
        except subprocess.TimeoutExpired:
            raise CheckError(f"sta timed out after {args.timeout} s, see {stem}.log")
    with open(stem + ".log") as log:
        fatal = [line.rstrip() for line in log if FATAL_LINES.match(line)]
    if result.returncode != 0:
        raise CheckError(f"sta ended with status {result.returncode}: "
                         f"{fatal[-1] if fatal else 'see ' + stem + '.log'}")
    if fatal:
        raise CheckError(f"{len(fatal)} tool errors in {stem}.log, first: {fatal[0]}")

    status = judge("timing", [report])
    if args.mode == "func":
        status = max(status, judge("clock", [clock_report]))
    return status


def main():
    parser = argparse.ArgumentParser(description="Flat timing of vre_top with its tiles")
    commands = parser.add_subparsers(dest="command", required=True)

    run = commands.add_parser("session", help="one mode at one corner in its own sta session")
    run.add_argument("--mode", choices=("func", "shift"), required=True)
    run.add_argument("--corner", choices=tuple(CORNER_LISTS), required=True)
    run.add_argument("--top-netlist", required=True)
    run.add_argument("--top-spef", required=True)
    run.add_argument("--tile-netlist", required=True)
    run.add_argument("--tile-spef", required=True)
    run.add_argument("--sdc", help="default constraints/vre_top_MODE.sdc")
    run.add_argument("--limits", default="signoff/vre_top.limits.toml")
    run.add_argument("--config", default="signoff/vre_top.toml")
    run.add_argument("--out", default="build/flat")
    run.add_argument("--threads", type=int, default=3)
    run.add_argument("--timeout", type=int, default=3600)

    check = commands.add_parser("judge", help="verdicts of finished reports")
    check.add_argument("kind", choices=tuple(VERDICTS))
    check.add_argument("reports", nargs="+")
    check.add_argument("--mean-reference", help="clock only: slow=PS,fast=PS, release 1.x's mean arrival")
    check.add_argument("--mean-window", type=float, default=10.0)

    args = parser.parse_args()
    try:
        if args.command == "session":
            return session(args)
        references = references_of(args.mean_reference) if args.mean_reference else None
        if references and args.kind != "clock":
            raise CheckError("a mean reference is judged on clock reports only")
        return judge(args.kind, args.reports, references, args.mean_window)
    except (CheckError, OSError, tomllib.TOMLDecodeError, KeyError, ValueError) as problem:
        print(f"FAIL {problem}")
        return BROKEN


if __name__ == "__main__":
    sys.exit(main())
