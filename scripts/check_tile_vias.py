# ============================================================================
# check_tile_vias.py  The top's M5 to M6 vias on every tile supply strap
# ============================================================================

# The top reaches a tile's supply only through the M5 to M6 vias that its
# own grid build placed on the tile's M5 straps (block specification,
# section 12). Sign-off's macros and IR checks pass even where a tile strap
# has none, because the tile's own rails join its straps. This check reads
# the top's final database, takes each supply pin shape of each tile
# instance on M5, joins the shapes that touch into straps, and counts the
# vias of the top's grid on the same net that land on each strap. A strap
# with none fails.
#
# It needs OpenROAD's Python for odb, so it runs from the project root as
#   openroad -python -exit scripts/check_tile_vias.py --odb TOP.odb

import argparse
import os
import sys

import odb

failures = []


def fail(message):
    failures.append(message)
    print(f"FAIL {message}")


def passed(message):
    print(f"pass {message}")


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


def touches(a, b):
    return a[0] <= b[2] and b[0] <= a[2] and a[1] <= b[3] and b[1] <= a[3]


def join(rects):
    """Rectangles that touch, joined into straps (their bounding boxes)."""
    straps = []
    for rect in rects:
        rect = list(rect)
        merged = True
        while merged:
            merged = False
            for strap in straps:
                if touches(rect, strap):
                    straps.remove(strap)
                    rect = [min(rect[0], strap[0]), min(rect[1], strap[1]),
                            max(rect[2], strap[2]), max(rect[3], strap[3])]
                    merged = True
                    break
        straps.append(rect)
    return sorted(straps)


def via_layers(box):
    """Bottom and top routing layer names of a via of a special wire."""
    via = box.getBlockVia()
    if via is None:
        via = box.getTechVia()
    if via is None:
        return None, None
    return via.getBottomLayer().getName(), via.getTopLayer().getName()


def grid_vias(net, bottom, top):
    """Bounding boxes of the net's special vias from layer bottom to top."""
    boxes = []
    for wire in net.getSWires():
        for box in wire.getWires():
            if not box.isVia():
                continue
            if via_layers(box) == (bottom, top):
                boxes.append((box.xMin(), box.yMin(), box.xMax(), box.yMax()))
    return boxes


# Orientation then offset, as odb places a master's shapes.
ORIENTATIONS = {
    "R0": lambda x, y: (x, y), "R90": lambda x, y: (-y, x),
    "R180": lambda x, y: (-x, -y), "R270": lambda x, y: (y, -x),
    "MY": lambda x, y: (-x, y), "MX": lambda x, y: (x, -y),
    "MXR90": lambda x, y: (y, x), "MYR90": lambda x, y: (-y, -x),
}


def place(inst, box):
    """A master's box in the block's coordinates."""
    orient = inst.getOrient()
    if orient not in ORIENTATIONS:
        sys.exit(f"FAIL {inst.getName()}: unknown orientation {orient}")
    turn = ORIENTATIONS[orient]
    origin_x, origin_y = inst.getOrigin()
    corners = [turn(box.xMin(), box.yMin()), turn(box.xMax(), box.yMax())]
    xs = [x + origin_x for x, _ in corners]
    ys = [y + origin_y for _, y in corners]
    return (min(xs), min(ys), max(xs), max(ys))


def tile_straps(inst, layer):
    """Each supply net of the instance with its pin shapes on the layer."""
    straps = {}
    for iterm in inst.getITerms():
        mterm = iterm.getMTerm()
        if mterm.getSigType() not in ("POWER", "GROUND"):
            continue
        net = iterm.getNet()
        name = mterm.getName()
        if net is None:
            fail(f"{inst.getName()} {name}: the supply pin is on no net")
            continue
        rects = []
        for mpin in mterm.getMPins():
            for box in mpin.getGeometry():
                if box.getTechLayer() is None or box.getTechLayer().getName() != layer:
                    continue
                rects.append(place(inst, box))
        if not rects:
            fail(f"{inst.getName()} {name}: no pin shape on {layer}")
            continue
        straps[name] = (net, join(rects))
    return straps


def main():
    parser = argparse.ArgumentParser(description="M5 to M6 vias on every tile supply strap")
    parser.add_argument("--odb", required=True, help="the top's final database")
    parser.add_argument("--master", default="vre_tile", help="the hardened tile's master")
    parser.add_argument("--layer", default="M5", help="the tile's supply pin layer")
    parser.add_argument("--above", default="M6", help="the top's layer above it")
    parser.add_argument("--tiles", type=int, default=16, help="tile instances expected")
    args = parser.parse_args()

    block = open_database(args.odb)
    dbu = block.getDbUnitsPerMicron()
    tiles = sorted((inst for inst in block.getInsts()
                    if inst.getMaster().getName() == args.master),
                   key=lambda inst: inst.getName())
    if len(tiles) != args.tiles:
        fail(f"{len(tiles)} instances of {args.master}, expected {args.tiles}")

    vias_of = {}
    totals = {"straps": 0, "vias": 0}
    for inst in tiles:
        for name, (net, straps) in sorted(tile_straps(inst, args.layer).items()):
            if net.getName() not in vias_of:
                vias_of[net.getName()] = grid_vias(net, args.layer, args.above)
            vias = vias_of[net.getName()]
            counts = []
            for strap in straps:
                count = sum(1 for via in vias if touches(via, strap))
                counts.append(count)
                if count == 0:
                    fail(f"{inst.getName()} {name}: strap at x {strap[0] / dbu:.3f} to "
                         f"{strap[2] / dbu:.3f} um, y {strap[1] / dbu:.3f} to {strap[3] / dbu:.3f} um "
                         f"has no {args.layer} to {args.above} via of {net.getName()}")
            totals["straps"] += len(straps)
            totals["vias"] += sum(counts)
            if counts and min(counts) > 0:
                passed(f"{inst.getName()} {name}: {len(straps)} straps, {min(counts)} to "
                       f"{max(counts)} vias a strap, {sum(counts)} in all")

    print(f"{len(tiles)} tiles, {totals['straps']} supply straps, {totals['vias']} "
          f"{args.layer} to {args.above} vias on them")
    if failures:
        print(f"TILE VIAS FAIL: {len(failures)} failures")
        sys.exit(1)
    if totals["straps"] == 0:
        print("TILE VIAS FAIL: no tile supply strap was found")
        sys.exit(1)
    print("TILE VIAS PASS")


main()
