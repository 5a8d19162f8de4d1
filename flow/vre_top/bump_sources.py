# ============================================================================
# bump_sources.py  Micro-bump feed points on the M9 landings for sign-off
# ============================================================================
import argparse
import os
import sys

import odb

LAYER = "M9"
NETS = ("VDD", "VSS")


def m9_shapes(block):
    shapes = {name: [] for name in NETS}
    for name in NETS:
        net = block.findNet(name)
        if net is None:
            sys.exit(f"bump_sources.py: no net {name}")
        for wire in net.getSWires():
            for box in wire.getWires():
                layer = box.getTechLayer()
                if box.isVia() or layer is None or layer.getName() != LAYER:
                    continue
                shapes[name].append((box.xMin(), box.yMin(), box.xMax(), box.yMax()))
    return shapes


def overlaps(shape, west, south, east, north):
    return shape[0] < east and shape[2] > west and shape[1] < north and shape[3] > south


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--odb", required=True)
    parser.add_argument("--config", required=True)
    parser.add_argument("--points", type=int, default=5, help="feed points under each pad")
    parser.add_argument("--command", required=True, help="the command that runs this script")
    args = parser.parse_args()

    db = odb.dbDatabase.create()
    odb.read_db(db, args.odb)
    block = db.getChip().getBlock()
    dbu = block.getDbUnitsPerMicron()

    # ------------------------------------------------------------------------
    # Bump array as the power grid recorded it
    # ------------------------------------------------------------------------

    prop = odb.dbStringProperty.find(block, "bump_array")
    if prop is None:
        sys.exit("bump_sources.py: the database holds no bump_array property")
    fields = prop.getValue().split()
    if len(fields) != 6:
        sys.exit(f"bump_sources.py: unreadable bump_array '{prop.getValue()}'")
    pitch, pad = float(fields[0]), float(fields[1])
    columns, rows = int(fields[2]), int(fields[3])
    first_x, first_y = float(fields[4]), float(fields[5])

    # ------------------------------------------------------------------------
    # Feed points: a row of points on the landing under each pad
    # ------------------------------------------------------------------------

    # A site must lie on an M9 shape of its own net, and no shape of the other
    # net may reach under its pad.
    shapes = m9_shapes(block)
    half_pad = pad / 2.0
    offsets = [half_pad * (2.0 * index / (args.points - 1) - 1.0) for index in range(args.points)]
    points = {name: [] for name in NETS}
    for column in range(columns):
        for row in range(rows):
            x = first_x + column * pitch
            y = first_y + row * pitch
            name = NETS[(column + row) % 2]
            other = NETS[1 - (column + row) % 2]
            x_dbu, y_dbu = round(x * dbu), round(y * dbu)
            landing = [s for s in shapes[name]
                       if s[0] <= x_dbu <= s[2] and s[1] <= y_dbu - half_pad * dbu and s[3] >= y_dbu + half_pad * dbu]
            if not landing:
                sys.exit(f"bump_sources.py: the {name} bump at ({x:.3f}, {y:.3f}) has no {LAYER} landing of {name}")
            pad_box = (x_dbu - half_pad * dbu, y_dbu - half_pad * dbu, x_dbu + half_pad * dbu, y_dbu + half_pad * dbu)
            if any(overlaps(s, *pad_box) for s in shapes[other]):
                sys.exit(f"bump_sources.py: {other} {LAYER} lies under the {name} pad at ({x:.3f}, {y:.3f})")
            points[name].extend(f'["{LAYER}", {x:.3f}, {y + offset:.3f}]' for offset in offsets)

    lines = [
        "[power]",
        f"# Written by '{args.command}' from {os.path.basename(args.odb)}:",
        f"# {columns} x {rows} micro-bumps at {pitch:g} um, VDD and VSS alternating, the first",
        f"# VDD bump at ({first_x:.3f}, {first_y:.3f}), each fed at {args.points} points under its {pad:g} um pad.",
    ]
    counts = []
    for name in NETS:
        lines.append(f"sources.{name} = [")
        lines.extend(f"  {point}," for point in points[name])
        lines.append("]")
        counts.append(f"{name} {len(points[name]) // args.points} bumps")

    # ------------------------------------------------------------------------
    # The [power] table of the configuration, replaced or appended
    # ------------------------------------------------------------------------

    with open(args.config) as handle:
        text = handle.read().splitlines()
    start = next((index for index, line in enumerate(text) if line.strip() == "[power]"), None)
    if start is None:
        text += [""] + lines
    else:
        end = start + 1
        while end < len(text) and not text[end].startswith("[") and not text[end].startswith("# ===="):
            end += 1
        while end > start + 1 and not text[end - 1].strip():
            end -= 1
        text[start:end] = lines
    with open(args.config, "w") as handle:
        handle.write("\n".join(text) + "\n")
    print(f"bump_sources.py: {', '.join(counts)} written to {args.config}")


if __name__ == "__main__":
    main()
