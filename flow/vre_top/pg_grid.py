# ============================================================================
# pg_grid.py  Release 2.1: the top's grid reinforced where the stream's drop sits
# ============================================================================
# usage: openroad -python -exit flow/vre_top/pg_grid.py INPUT.odb OUTPUT.odb REPORT
#
# A metal-only change on release 2.0's routed top (block specification,
# section 12). Over the pair stream the top's worst drop was 14.2 mV (VDD)
# and 15.4 mV (VSS), 2.03% and 2.21% against the top's 1.5%. Solving it
# with one layer group ideal at a time (scripts/ir_split.py; runs/vre_top_pg.rst,
# section 3) put it in three places, each of which this stage reinforces:
#
# 1. Tile M5 straps (54% to 58%). Sign-off's IR check draws each tile's
#    current at the tile's centre line on every M5 supply strap, 1.35 um
#    from the nearest M6 strap of the tile grid. Each tile gets one M6 strap
#    of each net across it beside its centre line, with an M5 to M6 via at
#    every crossing with a tile strap of its net and an M6 to M7 via at
#    every crossing with a top M7 strap of its net. The straps go on the
#    free M6 tracks nearest the line, clear of every signal shape and via by
#    the layer's spacing, so no signal net is rerouted.
# 2. M8 (51% to 56%). M8 carries no signal and its straps are at the deck's
#    2 um maximum, so it takes more straps: the nets alternate every 3 um
#    (2 um strap, 1 um space, the deck's spacing for wide wires) in place of
#    every 5 um, 1.67 times the metal of each net.
# 3. M9 (27% to 28%). The free columns between the bump landings and the
#    full straps take more 2 um straps at the same 3 um pitch, each a pin
#    like the grid build's M9 straps, with the same stubs at the die's
#    edges. The M8 straps' stubs at the west and east edges are made again
#    for the new straps.
#
# Every via is a copy of one that the grid build placed at the same kind of
# crossing. No cell is added, removed or moved, and no signal wire changes.
# Settings: TOP_PG_SEARCH_UM (how far from a tile's centre line the M6
# straps may go), TOP_PG_M8_PITCH_UM and TOP_PG_M9_PITCH_UM.

import os
import sys

import odb

STRAP_WIDTH_UM = 0.288      # the tile grid's M6 straps (pdn.tcl)
SPACING_UM = 0.072          # M6 spacing of wires wider than 0.033 um
SEARCH_UM = float(os.environ.get("TOP_PG_SEARCH_UM", "2.0"))
M8_PITCH_UM = float(os.environ.get("TOP_PG_M8_PITCH_UM", "3.0"))
M9_PITCH_UM = float(os.environ.get("TOP_PG_M9_PITCH_UM", "3.0"))
MESH_WIDTH_UM = 2.0         # M8 and M9 straps (TOP_MESH_WIDTH)
MESH_SPACING_UM = 1.0       # M8 and M9 spacing of wires 1 um wide or wider
TILE_MASTER = "vre_tile"


def fail(message):
    sys.exit(f"pg_grid: {message}")


def overlaps(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


def main():
    source, output, report = sys.argv[-3:]
    database = odb.dbDatabase.create()
    if odb.read_db(database, source) is None:
        fail(f"could not read {source}")
    block = database.getChip().getBlock()
    tech = database.getTech()
    dbu = block.getDbUnitsPerMicron()
    m5, m6, m7 = (tech.findLayer(name) for name in ("M5", "M6", "M7"))
    width = round(STRAP_WIDTH_UM * dbu)
    spacing = round(SPACING_UM * dbu)
    pair = width + spacing           # centre to centre of the VDD and VSS straps
    search = round(SEARCH_UM * dbu)

    tiles = sorted((inst for inst in block.getInsts() if inst.getMaster().getName() == TILE_MASTER),
                   key=lambda inst: inst.getName())
    if not tiles:
        fail(f"no instance of {TILE_MASTER}")

    # ------------------------------------------------------------------------
    # The supply nets' shapes and the vias that the grid build placed
    # ------------------------------------------------------------------------

    nets = {name: block.findNet(name) for name in ("VDD", "VSS")}
    straps = {name: {"M6": [], "M7": []} for name in nets}
    templates = {}
    special_m6 = []
    for name, net in nets.items():
        if net is None:
            fail(f"no net {name}")
        for swire in net.getSWires():
            for box in swire.getWires():
                rect = (box.xMin(), box.yMin(), box.xMax(), box.yMax())
                if box.isVia():
                    via = box.getBlockVia()
                    if via is None:
                        continue
                    layers = (via.getBottomLayer().getName(), via.getTopLayer().getName())
                    size = (rect[2] - rect[0], rect[3] - rect[1])
                    origin = box.getViaXY()
                    centre = ((rect[0] + rect[2]) // 2, (rect[1] + rect[3]) // 2)
                    key = (layers, size)
                    if key not in templates:
                        templates[key] = (via, origin[0] - centre[0], origin[1] - centre[1])
                    if "M6" in layers:
                        special_m6.append(rect)
                    continue
                layer = box.getTechLayer().getName()
                if layer in ("M6", "M7"):
                    straps[name][layer].append(rect)
                if layer == "M6":
                    special_m6.append(rect)
    supply_wire = {}
    for name, net in nets.items():
        swires = list(net.getSWires())
        if not swires:
            fail(f"{name} has no special wire")
        supply_wire[name] = swires[0]

    # ------------------------------------------------------------------------
    # Signal shapes on M6, and every via of a signal net
    # ------------------------------------------------------------------------

    centres = sorted({(inst.getBBox().yMin() + inst.getBBox().yMax()) // 2 for inst in tiles})
    reach = search + pair + width + spacing
    signal_shapes = []
    for net in block.getNets():
        if net.getSigType() in ("POWER", "GROUND"):
            continue
        wire = net.getWire()
        if wire is None:
            continue
        paths = odb.dbWirePathItr()
        paths.begin(wire)
        path = odb.dbWirePath()
        while paths.getNextPath(path):
            shape = odb.dbWirePathShape()
            while paths.getNextShape(shape):
                item = shape.shape
                if not item.isVia() and item.getTechLayer().getName() != "M6":
                    continue
                rect = (item.xMin(), item.yMin(), item.xMax(), item.yMax())
                if any(rect[1] < centre + reach and rect[3] > centre - reach for centre in centres):
                    signal_shapes.append((rect, net.getName()))

    # ------------------------------------------------------------------------
    # Straps, one pair a tile
    # ------------------------------------------------------------------------

    tracks = block.findTrackGrid(m6)
    if tracks is None:
        fail("no M6 track grid")
    track_ys = tracks.getGridY()

    lines = []
    added = {"straps": 0, "V5": 0, "V6": 0}
    for inst in tiles:
        box = inst.getBBox()
        centre = (box.yMin() + box.yMax()) // 2
        # The strap spans the tile as the grid build's M6 straps over it do.
        over = [rect for rect in straps["VDD"]["M6"] + straps["VSS"]["M6"]
                if rect[1] >= box.yMin() and rect[3] <= box.yMax()
                and rect[0] < box.xMax() and rect[2] > box.xMin()]
        if not over:
            fail(f"{inst.getName()}: no M6 strap of the grid build over the tile")
        x0 = min(rect[0] for rect in over)
        x1 = max(rect[2] for rect in over)

        best = None
        for track in track_ys:
            if abs(track - centre) > search:
                continue
            for lower, upper in (("VDD", "VSS"), ("VSS", "VDD")):
                ys = {lower: track, upper: track + pair}
                band = (x0 - spacing, track - width // 2 - spacing,
                        x1 + spacing, track + pair + width // 2 + spacing)
                if any(overlaps(rect, band) for rect, _ in signal_shapes):
                    continue
                if any(overlaps(rect, band) for rect in special_m6):
                    continue
                cost = max(abs(ys["VDD"] - centre), abs(ys["VSS"] - centre))
                if best is None or cost < best[0]:
                    best = (cost, ys)
        if best is None:
            fail(f"{inst.getName()}: no free M6 tracks within {SEARCH_UM} um of the centre line")
        cost, ys = best

        tile_straps = tile_supply_straps(inst, m5)
        for name in ("VDD", "VSS"):
            y = ys[name]
            rect = (x0, y - width // 2, x1, y + width // 2)
            odb.dbSBox_create(supply_wire[name], m6, *rect, "STRIPE")
            added["straps"] += 1
            vias5 = 0
            for strap in tile_straps[name]:
                if strap[0] >= x0 and strap[2] <= x1 and strap[1] <= rect[1] and strap[3] >= rect[3]:
                    place_via(templates, supply_wire[name], ("M5", "M6"),
                              (strap[2] - strap[0], width), ((strap[0] + strap[2]) // 2, y))
                    vias5 += 1
            vias6 = 0
            for strap in straps[name]["M7"]:
                if strap[0] >= x0 and strap[2] <= x1 and strap[1] <= rect[1] and strap[3] >= rect[3]:
                    place_via(templates, supply_wire[name], ("M6", "M7"),
                              (strap[2] - strap[0], width), ((strap[0] + strap[2]) // 2, y))
                    vias6 += 1
            if vias5 != len(tile_straps[name]) or vias6 == 0:
                fail(f"{inst.getName()} {name}: {vias5} of {len(tile_straps[name])} tile straps "
                     f"and {vias6} M7 straps reached")
            added["V5"] += vias5
            added["V6"] += vias6
            lines.append(f"{inst.getName()} {name} M6 strap at y {y / dbu:.3f} um "
                         f"({(y - centre) / dbu:+.3f} from the centre line), x {x0 / dbu:.3f} to "
                         f"{x1 / dbu:.3f} um, {vias5} M5 to M6 vias, {vias6} M6 to M7 vias")

    summary = [f"M6: {added['straps']} straps over the tiles, {added['V5']} M5 to M6 vias, "
               f"{added['V6']} M6 to M7 vias"]
    m8_straps = rebuild_m8(block, tech, nets, supply_wire, templates, straps, summary)
    add_m9(block, tech, nets, supply_wire, templates, m8_straps, summary)

    odb.write_db(database, output)
    with open(report, "w") as stream:
        stream.write("# pg_grid.py: the top's grid reinforced for the pair stream\n")
        stream.write("\n".join(lines) + "\n")
        stream.write("\n".join(summary) + "\n")
        stream.write("no cell and no signal wire changed\n")
    print("pg_grid: " + "; ".join(summary))


# The grid build's straps that reach the die's edge are pins there too,
# with a stub 40 dbu deep at each end.
EDGE_STUB = 40


def supply_pins(nets):
    pins = {}
    for name, net in nets.items():
        terms = list(net.getBTerms())
        if len(terms) != 1 or not list(terms[0].getBPins()):
            fail(f"{name} has no single pin for its straps")
        pins[name] = list(terms[0].getBPins())[0]
    return pins


def via_layer_pair(box):
    via = box.getBlockVia()
    if via is None:
        return None
    return (via.getBottomLayer().getName(), via.getTopLayer().getName())


def rebuild_m8(block, tech, nets, supply_wire, templates, straps, summary):
    """M8 straps of both nets every M8_PITCH_UM, alternating, with their vias."""
    m8 = tech.findLayer("M8")
    dbu = block.getDbUnitsPerMicron()
    die = block.getDieArea()
    width = round(MESH_WIDTH_UM * dbu)
    pitch = round(M8_PITCH_UM * dbu)
    if pitch - width < round(MESH_SPACING_UM * dbu):
        fail(f"an M8 pitch of {M8_PITCH_UM} um leaves less than {MESH_SPACING_UM} um between straps")

    removed = {"M8": 0, "V7": 0, "V8": 0}
    lowest = None
    for name, net in nets.items():
        for swire in net.getSWires():
            for box in list(swire.getWires()):
                if box.isVia():
                    layers = via_layer_pair(box)
                    if layers == ("M7", "M8"):
                        removed["V7"] += 1
                    elif layers == ("M8", "M9"):
                        removed["V8"] += 1
                    else:
                        continue
                    odb.dbSBox_destroy(box)
                elif box.getTechLayer().getName() == "M8":
                    centre = (box.yMin() + box.yMax()) // 2
                    if lowest is None or centre < lowest[0]:
                        lowest = (centre, name)
                    removed["M8"] += 1
                    odb.dbSBox_destroy(box)
    if lowest is None:
        fail("the grid build left no M8 strap")

    # The old straps' pin stubs at the west and east edges go with them.
    pins = supply_pins(nets)
    stubs = 0
    for name, net in nets.items():
        for term in net.getBTerms():
            for bpin in term.getBPins():
                for box in list(bpin.getBoxes()):
                    if box.getTechLayer().getName() == "M8":
                        odb.dbBox_destroy(box)
                        stubs += 1

    # The lowest strap keeps its place and net; the nets alternate above it.
    other = {"VDD": "VSS", "VSS": "VDD"}
    new = {"VDD": [], "VSS": []}
    centre, name = lowest
    while centre + width // 2 <= die.yMax():
        rect = (die.xMin(), centre - width // 2, die.xMax(), centre + width // 2)
        odb.dbSBox_create(supply_wire[name], m8, *rect, "STRIPE")
        odb.dbBox_create(pins[name], m8, die.xMin(), rect[1], die.xMin() + EDGE_STUB, rect[3])
        odb.dbBox_create(pins[name], m8, die.xMax() - EDGE_STUB, rect[1], die.xMax(), rect[3])
        new[name].append(rect)
        centre += pitch
        name = other[name]

    vias = 0
    for name, rects in new.items():
        for rect in rects:
            y = (rect[1] + rect[3]) // 2
            for strap in straps[name]["M7"]:
                if strap[1] <= rect[1] and strap[3] >= rect[3]:
                    place_via(templates, supply_wire[name], ("M7", "M8"),
                              (strap[2] - strap[0], width), ((strap[0] + strap[2]) // 2, y))
                    vias += 1
    summary.append(f"M8: {removed['M8']} straps with {stubs} pin stubs, {removed['V7']} M7 to M8 and "
                   f"{removed['V8']} M8 to M9 vias removed; {len(new['VDD'])} VDD and {len(new['VSS'])} VSS "
                   f"straps every {M8_PITCH_UM} um placed, each with its pin stubs at both edges, and "
                   f"{vias} M7 to M8 vias")
    return new


def add_m9(block, tech, nets, supply_wire, templates, m8_straps, summary):
    """More full-height M9 straps in the free columns, and the M8 to M9 vias."""
    m9 = tech.findLayer("M9")
    dbu = block.getDbUnitsPerMicron()
    die = block.getDieArea()
    width = round(MESH_WIDTH_UM * dbu)
    spacing = round(MESH_SPACING_UM * dbu)
    pitch = round(M9_PITCH_UM * dbu)

    shapes = {"VDD": [], "VSS": []}
    for name, net in nets.items():
        for swire in net.getSWires():
            for box in swire.getWires():
                if not box.isVia() and box.getTechLayer().getName() == "M9":
                    shapes[name].append((box.xMin(), box.yMin(), box.xMax(), box.yMax()))
    blocked = sorted((rect[0] - spacing, rect[2] + spacing) for rects in shapes.values() for rect in rects)
    free = []
    reach = die.xMin()
    for low, high in blocked:
        if low > reach:
            free.append((reach, low))
        reach = max(reach, high)
    if reach < die.xMax():
        free.append((reach, die.xMax()))

    pins = supply_pins(nets)

    added = {"VDD": 0, "VSS": 0}
    name = "VDD"
    for low, high in free:
        x = low
        while x + width <= high:
            rect = (x, die.yMin(), x + width, die.yMax())
            odb.dbSBox_create(supply_wire[name], m9, *rect, "STRIPE")
            odb.dbBox_create(pins[name], m9, *rect)
            odb.dbBox_create(pins[name], m9, rect[0], die.yMin(), rect[2], die.yMin() + EDGE_STUB)
            odb.dbBox_create(pins[name], m9, rect[0], die.yMax() - EDGE_STUB, rect[2], die.yMax())
            shapes[name].append(rect)
            added[name] += 1
            name = "VSS" if name == "VDD" else "VDD"
            x += pitch

    vias = 0
    for name, rects in m8_straps.items():
        for strap in rects:
            y = (strap[1] + strap[3]) // 2
            for shape in shapes[name]:
                if shape[1] <= strap[1] and shape[3] >= strap[3]:
                    place_via(templates, supply_wire[name], ("M8", "M9"),
                              (shape[2] - shape[0], strap[3] - strap[1]), ((shape[0] + shape[2]) // 2, y))
                    vias += 1
    summary.append(f"M9: {added['VDD']} VDD and {added['VSS']} VSS straps added in "
                   f"{len(free)} free columns, every {M9_PITCH_UM} um; {vias} M8 to M9 vias on "
                   f"the straps and landings of both nets")


# Orientation then offset, as odb places a master's shapes.
ORIENTATIONS = {
    "R0": lambda x, y: (x, y), "R90": lambda x, y: (-y, x),
    "R180": lambda x, y: (-x, -y), "R270": lambda x, y: (y, -x),
    "MY": lambda x, y: (-x, y), "MX": lambda x, y: (x, -y),
    "MXR90": lambda x, y: (y, x), "MYR90": lambda x, y: (-y, -x),
}


def tile_supply_straps(inst, layer):
    """The tile's M5 supply straps in the top's coordinates, a list a net."""
    turn = ORIENTATIONS[inst.getOrient()]
    origin_x, origin_y = inst.getOrigin()
    result = {}
    for mterm in inst.getMaster().getMTerms():
        if mterm.getSigType() not in ("POWER", "GROUND"):
            continue
        rects = []
        for mpin in mterm.getMPins():
            for box in mpin.getGeometry():
                if box.getTechLayer() is None or box.getTechLayer() != layer:
                    continue
                corners = [turn(box.xMin(), box.yMin()), turn(box.xMax(), box.yMax())]
                xs = [x + origin_x for x, _ in corners]
                ys = [y + origin_y for _, y in corners]
                rects.append((min(xs), min(ys), max(xs), max(ys)))
        # Only the full-height shapes are straps; the pin stubs at the edges
        # lie on them.
        tallest = max(rect[3] - rect[1] for rect in rects)
        result[mterm.getName()] = sorted(rect for rect in rects if rect[3] - rect[1] == tallest)
    return result


def place_via(templates, swire, layers, size, centre):
    key = (layers, size)
    if key not in templates:
        fail(f"no via of the grid build from {layers[0]} to {layers[1]} for a crossing of "
             f"{size[0]} by {size[1]} dbu")
    via, dx, dy = templates[key]
    odb.dbSBox_create(swire, via, centre[0] + dx, centre[1] + dy, "STRIPE")


main()
