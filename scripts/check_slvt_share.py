#!/usr/bin/env python3
# ============================================================================
# check_slvt_share.py  Share of SLVT cells in a netlist or database
# ============================================================================

import argparse
import os
import subprocess
import sys
import tempfile
from collections import Counter

from check_gated_share import CheckError, platform_lef_directory, read_lef, read_netlists

# The requirements allow SLVT on at most 35% of cells.
SLVT_LIMIT  = 0.35
SLVT_SUFFIX = "_SL"

# Cells with no logic function are left out by their LEF class: fill and
# decap (CORE SPACER), taps (CORE WELLTAP), end caps, antenna diodes and
# covers. Tie cells are counted.
PHYSICAL_CLASSES = ("CORE_SPACER", "CORE_WELLTAP", "CORE_ANTENNACELL", "ENDCAP", "COVER")
COUNTING_RULE = ["every standard cell counts, tie cells included",
                 "fill, decap, taps, end caps, antenna cells and covers are left out by LEF class"]

DATABASE_DUMP = """
read_db {path}
set block [ord::get_db_block]
puts "DESIGN [$block getName]"
foreach inst [$block getInsts] {{
  set master [$inst getMaster]
  puts "CELL [$master getName] [$master getType]"
}}
"""


def is_physical(cell_class):
    return cell_class.startswith(PHYSICAL_CLASSES)


# ----------------------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------------------

def read_database(path):
    """Design name and a count of (master, class) from an OpenROAD database."""
    if not os.path.isfile(path):
        raise CheckError(f"no database {path}")
    with tempfile.NamedTemporaryFile("w", suffix=".tcl", delete=False) as script:
        script.write(DATABASE_DUMP.format(path=os.path.abspath(path)))
    try:
        result = subprocess.run(["openroad", "-no_init", "-no_splash", "-exit", script.name],
                                capture_output=True, text=True, timeout=600)
    except FileNotFoundError:
        raise CheckError("openroad is not on PATH")
    except subprocess.TimeoutExpired:
        raise CheckError(f"openroad timed out reading {path}")
    finally:
        os.unlink(script.name)
    if result.returncode != 0:
        messages = (result.stderr + result.stdout).strip().splitlines()
        raise CheckError(f"openroad could not read {path}: {' '.join(messages[-2:])[-300:]}")

    design = None
    masters = Counter()
    for line in result.stdout.splitlines():
        words = line.split()
        if words[:1] == ["DESIGN"] and len(words) == 2:
            design = words[1]
        elif words[:1] == ["CELL"] and len(words) == 3:
            masters[(words[1], words[2])] += 1
    if design is None:
        raise CheckError(f"openroad printed no design for {path}")
    return design, masters


def netlist_masters(modules, top, cells):
    """A flat count of (master, class) through the netlist's modules.

    A master that is neither a module nor a cell is taken as a hard block,
    which must then be given as a design of its own.
    """
    masters = Counter()

    def walk(name, multiplier):
        for master, _, _ in modules[name].instances:
            if master in modules:
                walk(master, multiplier)
            elif master in cells:
                masters[(master, cells[master]["class"])] += multiplier
            else:
                masters[(master, "BLOCK")] += multiplier

    walk(top, 1)
    return masters


def expand_blocks(masters, designs):
    """Replace hard blocks by the cells of their own design, once per instance."""
    flat = Counter()
    for (master, cell_class), count in masters.items():
        if cell_class.startswith("BLOCK"):
            if master not in designs:
                raise CheckError(f"{count} instances of block {master}; give its netlist or "
                                 "database too")
            for key, inner in expand_blocks(designs[master], designs).items():
                flat[key] += inner * count
        else:
            flat[(master, cell_class)] += count
    return flat


# ----------------------------------------------------------------------------
# Count
# ----------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description="Share of SLVT cells.")
    parser.add_argument("designs", nargs="+",
                        help="netlist (.v) or database (.odb) of the level, then those of its "
                             "hard blocks")
    parser.add_argument("--own", action="store_true",
                        help="count only the first level's own cells and leave its hard "
                             "blocks out")
    parser.add_argument("--lef", help="LEF directory (default: the ASAP7 platform)")
    arguments = parser.parse_args()
    if arguments.own and len(arguments.designs) > 1:
        parser.error("--own takes the netlist or database of one level")

    try:
        cells = read_lef(arguments.lef or platform_lef_directory())
        designs = {}
        top = None
        for path in arguments.designs:
            if path.endswith(".odb"):
                name, masters = read_database(path)
            else:
                modules, name = read_netlists([path])
                masters = netlist_masters(modules, name, cells)
            designs[name] = masters
            top = top or name
        masters = designs[top] if arguments.own else expand_blocks(designs[top], designs)
    except (CheckError, OSError, ValueError) as error:
        print(f"FAIL {error}")
        return 1

    counted = Counter()
    left_out = Counter()
    blocks = Counter()
    for (master, cell_class), count in masters.items():
        if cell_class.startswith("BLOCK"):
            blocks[master] += count
        elif is_physical(cell_class):
            left_out[cell_class] += count
        elif master.endswith(SLVT_SUFFIX):
            counted["slvt"] += count
        elif master.endswith("_L"):
            counted["lvt"] += count
        elif master.endswith("_R"):
            counted["rvt"] += count
        else:
            counted["other"] += count

    total = sum(counted.values())
    print(f"design          {top}")
    print(f"counted         {'own cells only' if arguments.own else 'own cells and those of every block copy'}")
    for path in arguments.designs:
        print(f"  read          {path}")
    if not arguments.own:
        for (master, cell_class), count in sorted(designs[top].items()):
            if cell_class.startswith("BLOCK"):
                print(f"  copies of     {master}: {count}")
    print(f"rule            {COUNTING_RULE[0]}")
    print(f"                {COUNTING_RULE[1]}")
    print(f"SLVT cells      {counted['slvt']}")
    print(f"LVT cells       {counted['lvt']}")
    print(f"RVT cells       {counted['rvt']}")
    print(f"other cells     {counted['other']}")
    print(f"standard cells  {total}")
    for cell_class, count in sorted(left_out.items()):
        print(f"  left out {cell_class:<16} {count}")
    for master, count in sorted(blocks.items()):
        print(f"  left out block {master:<10} {count}")
    if total == 0:
        print("FAIL no standard cells to count")
        return 1

    share = counted["slvt"] / total
    print(f"SLVT share      {100 * share:.2f}% (limit {100 * SLVT_LIMIT:.0f}%)")
    if share > SLVT_LIMIT:
        print("FAIL SLVT share over limit")
        return 1
    print("PASS SLVT share")
    return 0


if __name__ == "__main__":
    sys.exit(main())
