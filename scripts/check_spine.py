# ============================================================================
# check_spine.py  Utilization of the top's spine fence
# ============================================================================

# The check needs OpenROAD's Python for odb, so it runs from the project root
# as openroad -python -exit scripts/check_spine.py.

import argparse
import os
import sys

import odb

REGION = "spine"

failures = []


def fail(message):
    failures.append(message)
    print(f"FAIL {message}")


def passed(message):
    print(f"pass {message}")


def overlap(box, fence):
    width = min(box.xMax(), fence.xMax()) - max(box.xMin(), fence.xMin())
    height = min(box.yMax(), fence.yMax()) - max(box.yMin(), fence.yMin())
    return max(width, 0) * max(height, 0)


def inside(box, fences):
    return any(box.xMin() >= fence.xMin() and box.xMax() <= fence.xMax()
               and box.yMin() >= fence.yMin() and box.yMax() <= fence.yMax()
               for fence in fences)


# ----------------------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------------------

def open_database(path):
    if not os.path.isfile(path):
        sys.exit(f"FAIL no database {path}")
    database = odb.dbDatabase.create()
    if odb.read_db(database, path) is None:
        sys.exit(f"FAIL could not read {path}")
    block = database.getChip().getBlock()
    if block is None:
        sys.exit(f"FAIL {path} holds no block")
    return block


# ----------------------------------------------------------------------------
# Utilization
# ----------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--odb", required=True)
    parser.add_argument("--minimum", type=float, required=True, help="lowest utilization, %%")
    parser.add_argument("--maximum", type=float, required=True, help="highest utilization, %%")
    args = parser.parse_args()

    block = open_database(args.odb)
    dbu = block.getDbUnitsPerMicron()
    region = block.findRegion(REGION)
    if region is None:
        sys.exit(f"FAIL {args.odb} has no {REGION} region")
    fences = list(region.getBoundaries())
    if not fences:
        sys.exit(f"FAIL the {REGION} region of {args.odb} has no box")
    groups = [group for group in region.getGroups() if group.getName() == REGION]
    members = {inst.getId() for group in groups for inst in group.getInsts()}
    if not members:
        sys.exit(f"FAIL no cells are fenced to the {REGION} region")

    row_area = sum(overlap(row.getBBox(), fence) for row in block.getRows() for fence in fences)
    if row_area == 0:
        sys.exit(f"FAIL no rows inside the {REGION} region")

    # Filler and decap cells (CORE SPACER) fill the rows after routing and
    # count as free area, as in the tile's check. Taps take row area and count.
    cell_area = 0
    cells_inside = 0
    outside = {"logic": 0, "taps": 0}
    strays = []
    for inst in block.getInsts():
        master = inst.getMaster()
        if master.isBlock() or master.getType() == "CORE_SPACER":
            continue
        box = inst.getBBox()
        if inside(box, fences):
            cell_area += master.getWidth() * master.getHeight()
            cells_inside += 1
        else:
            outside["taps" if master.getType() == "CORE_WELLTAP" else "logic"] += 1
            if inst.getId() in members:
                strays.append(inst.getName())

    utilization = 100.0 * cell_area / row_area
    print(f"spine rows      {row_area / dbu**2:.1f} um2")
    print(f"spine cells     {cells_inside}, {cell_area / dbu**2:.1f} um2")
    print(f"outside spine   {outside['logic']} logic cells and {outside['taps']} taps")
    if args.minimum <= utilization <= args.maximum:
        passed(f"spine utilization {utilization:.1f}% within {args.minimum:g} to {args.maximum:g}%")
    else:
        fail(f"spine utilization {utilization:.1f}% outside {args.minimum:g} to {args.maximum:g}%")
    if strays:
        fail(f"{len(strays)} fenced cells outside the {REGION} region, such as {strays[0]}")
    else:
        passed(f"all {len(members)} fenced cells inside the {REGION} region")

    unplaced = [inst.getName() for inst in block.getInsts() if not inst.isPlaced()]
    if unplaced:
        fail(f"{len(unplaced)} instances unplaced, such as {unplaced[0]}")

    if failures:
        print(f"SPINE CHECK FAILED: {len(failures)} faults in {args.odb}")
        sys.exit(1)
    print(f"SPINE CHECK PASSED: {args.odb}")


if __name__ == "__main__":
    main()
