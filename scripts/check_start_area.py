#!/usr/bin/env python3
# ============================================================================
# check_start_area.py  Grade's starting utilization against release 1.x
# ============================================================================
# usage: scripts/check_start_area.py tile --stat STAT --lef LEF --outline MK --settings MK
#        scripts/check_start_area.py top --synth-outline MK --outline MK --settings MK

import argparse
import os
import re
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "flow", "common"))
from outline import read_lef, read_settings, read_stat  # noqa: E402

# Exit codes: 0 within the window, 1 outside it, 2 an input is missing or unread.
PASSED, FAILED, BROKEN = 0, 1, 2


class CheckError(Exception):
    pass


def setting(settings, name, path):
    if name not in settings:
        raise CheckError(f"{path} does not set {name}")
    try:
        return float(settings[name].split()[0]) if " " not in settings[name] else \
            [float(value) for value in settings[name].split()]
    except ValueError:
        raise CheckError(f"{path}: {name} is not a number: {settings[name]}")


def settings_of(path):
    if not os.path.isfile(path):
        raise CheckError(f"no file {path}")
    return read_settings(path)


def tile_area(args):
    """Synthesized cell area with the scan flops that replace the plain ones."""
    for path in (args.stat, args.lef):
        if not os.path.isfile(path):
            raise CheckError(f"no file {path}")
    (_, row_height), sizes = read_lef(args.lef)
    area, cells = read_stat(args.stat)
    growth = 0.0
    for name, count in cells.items():
        match = re.match(r"DFFHQNx(\d)_ASAP7_75t_(\w+)$", name)
        if not match:
            continue
        plain = sizes.get(f"DFFHQNx{match.group(1)}_ASAP7_75t_L")
        scan = sizes.get(f"SDFHx{match.group(1)}_ASAP7_75t_L")
        if not plain or not scan:
            raise CheckError(f"no LEF size for {name} or its scan twin")
        growth += count * (scan[0] - plain[0]) * row_height
    outline = settings_of(args.outline)
    x0, y0, x1, y1 = setting(outline, "CORE_AREA", args.outline)
    return area + growth, (x1 - x0) * (y1 - y0), "tile core"


def top_area(args):
    """Top cell area as floorplan.py read it, over the spine's cell rows."""
    synth = settings_of(args.synth_outline)
    area = setting(synth, "TOP_CELL_AREA", args.synth_outline)
    outline = settings_of(args.outline)
    _, _, die_x1, _ = setting(outline, "DIE_AREA", args.outline)
    cells_y0, cells_y1 = setting(outline, "TOP_SPINE_CELLS", args.outline)
    return area, die_x1 * (cells_y1 - cells_y0), "spine cell rows"


def main():
    parser = argparse.ArgumentParser(description="Starting utilization of the grade against release 1.x")
    parser.add_argument("level", choices=("tile", "top"))
    parser.add_argument("--stat", help="tile: the synthesis statistics")
    parser.add_argument("--lef", help="tile: the cell LEF")
    parser.add_argument("--synth-outline", help="top: outline.mk written from the grade's synthesis")
    parser.add_argument("--outline", required=True, help="the start's outline settings")
    parser.add_argument("--settings", required=True, help="the grade's flow settings")
    args = parser.parse_args()
    try:
        if args.level == "tile" and not (args.stat and args.lef):
            raise CheckError("tile needs --stat and --lef")
        if args.level == "top" and not args.synth_outline:
            raise CheckError("top needs --synth-outline")
        settings = settings_of(args.settings)
        prefix = args.level.upper()
        reference = setting(settings, f"{prefix}_START_CELL_AREA", args.settings)
        allowed = setting(settings, f"{prefix}_START_GROWTH_PCT", args.settings)
        area, core, where = tile_area(args) if args.level == "tile" else top_area(args)
    except (CheckError, OSError, SystemExit) as problem:
        print(f"FAIL {problem}")
        return BROKEN

    # ABC maps the top for delay at the period, and at 833 ps it gave 2.8%
    # less area than release 1.x's at 889 ps for the same function, so the
    # window's floor lies as far below release 1.x's as its ceiling above.
    start = 100.0 * reference / core
    low = start * (1 - allowed / 100.0)
    high = start * (1 + allowed / 100.0)
    utilization = 100.0 * area / core
    print(f"cell area {area:.1f} um2, release 1.x {reference:.1f} um2, {where} {core:.1f} um2")
    line = (f"starting utilization {utilization:.2f}%, window {low:.2f} to {high:.2f}% "
            f"(release 1.x's {start:.2f}%, at most {allowed:g}% of cell area added or removed)")
    if low <= utilization <= high:
        print(f"pass {line}")
        return PASSED
    print(f"FAIL {line}")
    return FAILED


if __name__ == "__main__":
    sys.exit(main())
