#!/usr/bin/env python3
# ============================================================================
# check_handoff.py  Hand-off files, view agreement and manifest
# ============================================================================

import argparse
import hashlib
import os
import re
import statistics
import sys

SUFFIXES = [".gds", ".lef", "_ss.lib", "_tt.lib", "_ff.lib", ".v", ".spef", "_func.sdc", "_shift.sdc"]
VIEWS    = [".lef", "_ss.lib", "_tt.lib", "_ff.lib", "_func.sdc", "_shift.sdc"]

# A fast view within 90% of the slow one was written with the slow corner
# loaded, which is what sign-off rejects in its own comparison of views.
FAST_SHARE = 0.9
LISTED     = 10


class CheckError(Exception):
    pass


# ----------------------------------------------------------------------------
# Liberty reader
# ----------------------------------------------------------------------------

TOKEN = re.compile(r'\s+|/\*.*?\*/|\\\n|"[^"]*"|[{}();:,]|[^\s{}();:,"]+', re.DOTALL)


def tokens(text):
    for match in TOKEN.finditer(text):
        word = match.group()
        if word.isspace() or word.startswith("/*") or word == "\\\n":
            continue
        yield word.strip('"')


def read_groups(path):
    """Nested groups as (kind, arguments, attributes, children)."""
    with open(path) as handle:
        words = list(tokens(handle.read()))
    root = ("file", [], {}, [])
    stack = [root]
    position = 0
    while position < len(words):
        word = words[position]
        if word == "}":
            stack.pop()
            if not stack:
                raise CheckError(f"{path}: unbalanced braces")
            position += 1
            continue
        if position + 1 < len(words) and words[position + 1] == "(":
            end = words.index(")", position)
            arguments = [w for w in words[position + 2:end] if w != ","]
            if end + 1 < len(words) and words[end + 1] == "{":
                group = (word, arguments, {}, [])
                stack[-1][3].append(group)
                stack.append(group)
                position = end + 2
            else:
                stack[-1][2].setdefault(word, []).append(arguments)
                position = end + 2 if end + 1 < len(words) and words[end + 1] == ";" else end + 1
            continue
        if position + 2 < len(words) and words[position + 1] == ":":
            stack[-1][2][word] = words[position + 2]
            position += 4 if position + 3 < len(words) and words[position + 3] == ";" else 3
            continue
        raise CheckError(f"{path}: cannot read the Liberty near '{' '.join(words[position:position + 6])}'")
    if len(stack) != 1:
        raise CheckError(f"{path}: unbalanced braces")
    return root


def children(group, kind):
    return [child for child in group[3] if child[0] == kind]


def read_view(path):
    """Pins and the lightest-load clock-to-output delay of each output arc."""
    libraries = children(read_groups(path), "library")
    if len(libraries) != 1:
        raise CheckError(f"{path}: {len(libraries)} library groups")
    cells = children(libraries[0], "cell")
    if len(cells) != 1:
        raise CheckError(f"{path}: {len(cells)} cells, where a hand-off view holds one")
    cell = cells[0]
    pins = []
    for group in children(cell, "pin") + [pin for bus in children(cell, "bus") for pin in children(bus, "pin")]:
        pins.append(group)
    delays = {}
    constraints = 0
    for pin in pins:
        for timing in children(pin, "timing"):
            kind = timing[2].get("timing_type", "combinational")
            if kind.startswith(("setup", "hold")):
                constraints += 1
            if kind not in ("rising_edge", "falling_edge"):
                continue
            for table in ("cell_rise", "cell_fall"):
                found = children(timing, table)
                if not found or "values" not in found[0][2]:
                    raise CheckError(f"{path}: {pin[1][0]} has no {table} table")
                first = found[0][2]["values"][0][0].split(",")[0]
                key = f"{pin[1][0]} {timing[2].get('related_pin', '?')} {table}"
                delays[key] = float(first)
    return {"cell": cell[1][0], "pins": {pin[1][0] for pin in pins}, "delays": delays, "constraints": constraints}


def read_lef_pins(path, cell):
    pins = set()
    inside = False
    with open(path) as lef:
        for line in lef:
            words = line.split()
            if words[:2] == ["MACRO", cell]:
                inside = True
            elif inside and words[:2] == ["END", cell]:
                return pins
            elif inside and words[:1] == ["PIN"] and len(words) > 1:
                pins.add(words[1])
    raise CheckError(f"{path}: no MACRO {cell}")


# ----------------------------------------------------------------------------
# View agreement
# ----------------------------------------------------------------------------

def compare_views(slow_path, fast_path, typical_path=None, lef_path=None):
    """Problems found between the corners of one level, and the figures."""
    problems = []
    slow, fast = read_view(slow_path), read_view(fast_path)
    typical = read_view(typical_path) if typical_path else None
    views = {"slow": slow, "fast": fast} | ({"typical": typical} if typical else {})

    for name, view in views.items():
        if view["cell"] != slow["cell"]:
            problems.append(f"the {name} view models {view['cell']}, the slow one {slow['cell']}")
        if view["pins"] != slow["pins"]:
            odd = sorted(view["pins"] ^ slow["pins"])[:LISTED]
            problems.append(f"the {name} and slow views differ in pins: {' '.join(odd)}")
        if not view["delays"]:
            problems.append(f"the {name} view has no clock-to-output arc")
        if not view["constraints"]:
            problems.append(f"the {name} view has no setup or hold arc")
    if lef_path:
        lef_pins = read_lef_pins(lef_path, slow["cell"])
        if lef_pins != slow["pins"]:
            odd = sorted(lef_pins ^ slow["pins"])[:LISTED]
            problems.append(f"the LEF and the slow view differ in pins: {' '.join(odd)}")

    missing = sorted(set(slow["delays"]) ^ set(fast["delays"]))
    if missing:
        problems.append(f"{len(missing)} clock-to-output arcs are in one of the slow and fast views only: "
                        + ", ".join(missing[:LISTED]))
    common = sorted(set(slow["delays"]) & set(fast["delays"]))
    slow_like = [key for key in common if fast["delays"][key] >= FAST_SHARE * slow["delays"][key]]
    if slow_like:
        problems.append(f"{len(slow_like)} of {len(common)} clock-to-output arcs of the fast view are not under "
                        f"{FAST_SHARE:.0%} of the slow view's, as when it is written with the slow corner loaded: "
                        + ", ".join(f"{key} {fast['delays'][key]:.1f} against {slow['delays'][key]:.1f}"
                                    for key in slow_like[:LISTED]))
    if typical:
        outside = [key for key in common if key in typical["delays"]
                   and not fast["delays"][key] <= typical["delays"][key] <= slow["delays"][key]]
        if outside:
            problems.append(f"{len(outside)} clock-to-output arcs of the typical view lie outside the fast and slow ones: "
                            + ", ".join(outside[:LISTED]))

    figures = {}
    if common:
        figures = {"arcs": len(common),
                   "slow_ps": (min(slow["delays"][key] for key in common), max(slow["delays"][key] for key in common)),
                   "fast_ps": (min(fast["delays"][key] for key in common), max(fast["delays"][key] for key in common)),
                   "median_ratio": statistics.median(slow["delays"][key] / fast["delays"][key] for key in common)}
    return problems, figures


# ----------------------------------------------------------------------------
# Hand-off folder
# ----------------------------------------------------------------------------

def check_folder(folder, levels):
    problems = []
    files = []
    for level, database in levels:
        paths = {suffix: os.path.join(folder, level, level + suffix) for suffix in SUFFIXES}
        absent = [path for path in paths.values() if not os.path.isfile(path) or os.path.getsize(path) == 0]
        problems += [f"{path} is missing or empty" for path in absent]
        files += [path for path in paths.values() if path not in absent]
        if not os.path.isfile(database):
            problems.append(f"{database}, the database of {level}, is missing")
        else:
            older = [path for suffix, path in paths.items()
                     if suffix in VIEWS and path not in absent and os.path.getmtime(path) < os.path.getmtime(database)]
            problems += [f"{path} is older than {database}" for path in older]
        views = [paths[suffix] for suffix in ("_ss.lib", "_ff.lib", "_tt.lib", ".lef")]
        if any(path in absent for path in views):
            continue
        found, figures = compare_views(*views)
        problems += [f"{level}: {problem}" for problem in found]
        if figures:
            print(f"{level}: {figures['arcs']} clock-to-output arcs at the lightest load, "
                  f"SS {figures['slow_ps'][0]:.1f} to {figures['slow_ps'][1]:.1f} ps, "
                  f"FF {figures['fast_ps'][0]:.1f} to {figures['fast_ps'][1]:.1f} ps, "
                  f"median SS/FF {figures['median_ratio']:.2f}")
    return problems, files


def write_manifest(path, folder, files):
    with open(path + ".new", "w") as manifest:
        for name in files:
            digest = hashlib.sha256()
            with open(name, "rb") as handle:
                for block in iter(lambda: handle.read(1 << 20), b""):
                    digest.update(block)
            manifest.write(f"{digest.hexdigest()}  {os.path.relpath(name, folder)}\n")
    os.replace(path + ".new", path)


def main():
    parser = argparse.ArgumentParser(description="Check the hand-off views and write their manifest.")
    parser.add_argument("--folder", help="hand-off folder with one subfolder a level")
    parser.add_argument("--level", action="append", default=[], metavar="NAME=DATABASE")
    parser.add_argument("--manifest", help="sha256 list written when every check passes")
    parser.add_argument("--slow", help="slow view, to compare two views alone")
    parser.add_argument("--fast", help="fast view, to compare two views alone")
    arguments = parser.parse_args()

    try:
        if arguments.slow or arguments.fast:
            if not (arguments.slow and arguments.fast):
                raise CheckError("--slow and --fast go together")
            problems, figures = compare_views(arguments.slow, arguments.fast)
            files = []
            if figures:
                print(f"{figures['arcs']} clock-to-output arcs, median SS/FF {figures['median_ratio']:.2f}")
        else:
            if not (arguments.folder and arguments.level and arguments.manifest):
                raise CheckError("--folder, --level and --manifest are needed")
            levels = []
            for entry in arguments.level:
                if "=" not in entry:
                    raise CheckError(f"--level {entry}: expected NAME=DATABASE")
                levels.append(tuple(entry.split("=", 1)))
            problems, files = check_folder(arguments.folder, levels)
    except (CheckError, OSError, ValueError, IndexError) as error:
        print(f"HANDOFF ERROR: {error}")
        return 2

    for problem in problems:
        print(f"FAIL {problem}")
    if problems:
        print(f"HANDOFF FAIL ({len(problems)} found)")
        return 1
    if files:
        write_manifest(arguments.manifest, arguments.folder, files)
        print(f"manifest: {len(files)} files in {arguments.manifest}")
    print("HANDOFF PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
