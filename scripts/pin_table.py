# ============================================================================
# pin_table.py  Pin table of a final database for the integration notes
# ============================================================================

# It needs OpenROAD's Python for odb, so it runs from the project root as
# openroad -python -exit scripts/pin_table.py --odb ODB --out FILE.

import argparse
import hashlib
import os
import re
import sys
from collections import defaultdict

import odb

# Bits of each lane field of the top (interface specification, section 1).
LANE_FIELDS = {"lane_pos": 72, "lane_force": 48, "lane_group": 2, "lane_valid": 1}

# Port groups of each level in table order, first match wins.
GROUPS = {
    "vre_top": [
        ("Lanes",               r"lane_(valid|pos|force|group)"),
        ("Broadcast",           r"bcast_(valid|eos|pos)"),
        ("Stall",               r"stall"),
        ("Busy",                r"busy"),
        ("Result link",         r"res_(valid|data|tag|ready)"),
        ("APB",                 r"apb_p(sel|enable|write|addr|wdata|rdata|ready|slverr)"),
        ("Clocks and resets",   r"clk_core|clk_apb|rst_core_n|rst_apb_n"),
        ("Test",                r"scan_en|test_mode|scan_in|scan_out"),
    ],
    "vre_tile": [
        ("Lane record",         r"lane_(valid|pos|force|group)"),
        ("Broadcast",           r"bcast_(valid|eos|pos)"),
        ("Stall",               r"stall"),
        ("Group enables",       r"group_en"),
        ("Drain",               r"drain_(valid|data|ovf)|drop_pulse"),
        ("Clock and reset",     r"clk_core|rst_core"),
        ("Test",                r"scan_en|test_mode|scan_in|scan_out"),
    ],
}

SUPPLY = ("POWER", "GROUND")
LISTED = 10
BIT    = re.compile(r"^(\w+?)(?:\[(\d+)\])?$")

# Along a north or south edge positions run east from the west edge, along
# a west or east edge north from the south edge.
DIRECTION = {"north": "eastward", "south": "eastward", "west": "northward", "east": "northward"}

HEADINGS = ["Group", "Port", "Bits", "Side", "Layer", "From (um)", "To (um)", "Order along the edge"]


class TableError(Exception):
    pass


# ----------------------------------------------------------------------------
# Database
# ----------------------------------------------------------------------------

def open_block(path):
    if not os.path.isfile(path):
        raise TableError(f"no database {path}")
    database = odb.dbDatabase.create()
    if odb.read_db(database, path) is None:
        raise TableError(f"could not read {path}")
    chip = database.getChip()
    block = chip.getBlock() if chip else None
    if block is None:
        raise TableError(f"{path} holds no top block")
    return block


def pin_side(name, box, die):
    touches = [side for side, hit in (("west", box.xMin() == die.xMin()), ("east", box.xMax() == die.xMax()),
                                      ("south", box.yMin() == die.yMin()), ("north", box.yMax() == die.yMax()))
               if hit]
    if len(touches) != 1:
        where = " and ".join(touches) if touches else "no"
        raise TableError(f"port {name} touches {where} edge of the die")
    return touches[0]


def read_pins(block):
    """Every signal bit as (name, index, layer, side, low, high) in um along its edge."""
    die = block.getDieArea()
    units = block.getDbUnitsPerMicron()
    pins = []
    for terminal in block.getBTerms():
        if terminal.getSigType() in SUPPLY:
            continue
        name = terminal.getName()
        boxes = [box for pin in terminal.getBPins() for box in pin.getBoxes()]
        if not boxes:
            raise TableError(f"port {name} has no pin shape")
        match = BIT.match(name)
        if not match:
            raise TableError(f"port {name} is neither a scalar nor a bus bit")
        base, index = match.group(1), None if match.group(2) is None else int(match.group(2))
        for box in boxes:
            side = pin_side(name, box, die)
            if side in ("north", "south"):
                low, high = box.xMin(), box.xMax()
            else:
                low, high = box.yMin(), box.yMax()
            pins.append((base, index, box.getTechLayer().getName(), side, low / units, high / units))
    if not pins:
        raise TableError("the block has no signal ports")
    return pins


# ----------------------------------------------------------------------------
# Rows
# ----------------------------------------------------------------------------

def bit_range(indices):
    if indices == [None]:
        return ""
    return f"[{max(indices)}:{min(indices)}]" if len(indices) > 1 else f"[{indices[0]}]"


def sequence(pins):
    return [pin[1] for pin in sorted(pins, key=lambda pin: pin[4])]


def monotonic(indices):
    return indices in (sorted(indices), sorted(indices, reverse=True))


def bit_order(pins, side):
    """Bits in edge order, or in order on each layer, as the pin placer alternates layers."""
    indices = sequence(pins)
    if len(indices) < 2 or None in indices:
        return ""
    if monotonic(indices):
        return f"{indices[0]} to {indices[-1]} {DIRECTION[side]}"
    layers = defaultdict(list)
    for pin in pins:
        layers[pin[2]].append(pin)
    runs = [sequence(layer) for layer in layers.values()]
    senses = {run[0] < run[-1] for run in runs if len(run) > 1}
    if all(monotonic(run) for run in runs) and len(senses) == 1:
        rising = senses.pop()
        low, high = min(indices), max(indices)
        first, last = (low, high) if rising else (high, low)
        return f"{first} to {last} {DIRECTION[side]} on each layer"
    return "not in bit order"


def field_order(fields, side):
    """Fields named in edge order, or 'fields mixed' when they interleave."""
    spans = sorted((min(pin[4] for pin in pins), max(pin[5] for pin in pins), name)
                   for name, pins in fields.items())
    for (_, high, _), (low, _, _) in zip(spans, spans[1:]):
        if low < high:
            return "fields mixed"
    names = ", ".join(name.split("_", 1)[1] for _, _, name in spans)
    runs = [sequence(pins) for pins in fields.values()]
    if all(run == sorted(run) for run in runs):
        return f"{names} {DIRECTION[side]}, each from bit 0"
    if all(monotonic(run) for run in runs):
        return f"{names} {DIRECTION[side]}, each in bit order"
    return f"{names} {DIRECTION[side]}, bits mixed"


def row(group, port, pins, order):
    sides = sorted({pin[3] for pin in pins})
    if len(sides) != 1:
        raise TableError(f"{port} lies on the {' and '.join(sides)} edges")
    return [group, port, str(len(pins)), sides[0], ", ".join(sorted({pin[2] for pin in pins})),
            f"{min(pin[4] for pin in pins):.3f}", f"{max(pin[5] for pin in pins):.3f}", order(sides[0])]


def lane_rows(group, pins):
    lanes = defaultdict(lambda: defaultdict(list))
    for pin in pins:
        base, index = pin[0], pin[1]
        if index is None:
            raise TableError(f"{base} is a scalar, where the top has a bit a lane")
        lanes[index // LANE_FIELDS[base]][base].append(pin)
    rows = []
    for lane in sorted(lanes):
        fields = lanes[lane]
        missing = sorted(set(LANE_FIELDS) - set(fields))
        if missing:
            raise TableError(f"lane {lane} has no {', '.join(missing)}")
        short = [f"{name} has {len(fields[name])}" for name in LANE_FIELDS if len(fields[name]) != LANE_FIELDS[name]]
        if short:
            raise TableError(f"lane {lane}: {', '.join(short)} bits")
        every = [pin for name in LANE_FIELDS for pin in fields[name]]
        rows.append(row(group, f"lane {lane}", every, lambda side: field_order(fields, side)))
    return rows


def build_rows(block):
    name = block.getName()
    if name not in GROUPS:
        raise TableError(f"block {name} has no port groups here (only {', '.join(GROUPS)})")
    rules = [(group, re.compile(f"^({pattern})$")) for group, pattern in GROUPS[name]]

    grouped = defaultdict(lambda: defaultdict(list))
    unassigned = set()
    for pin in read_pins(block):
        group = next((group for group, pattern in rules if pattern.match(pin[0])), None)
        if group is None:
            unassigned.add(pin[0] if pin[1] is None else f"{pin[0]}[{pin[1]}]")
            continue
        grouped[group][pin[0]].append(pin)
    if unassigned:
        listed = sorted(unassigned)
        more = f" and {len(listed) - LISTED} more" if len(listed) > LISTED else ""
        raise TableError(f"no port group for these ports of {name}: {', '.join(listed[:LISTED])}{more}")

    rows = []
    for group, _ in rules:
        ports = grouped.get(group)
        if not ports:
            raise TableError(f"{name} has no port of the group '{group}'")
        if name == "vre_top" and group == "Lanes":
            rows += lane_rows(group, [pin for pins in ports.values() for pin in pins])
            continue
        for base, pins in sorted(ports.items(), key=lambda item: min(pin[4] for pin in item[1])):
            indices = sorted({pin[1] for pin in pins}, key=lambda index: -1 if index is None else index)
            rows.append(row(group, base + bit_range(indices), pins, lambda side, pins=pins: bit_order(pins, side)))
    return name, rows


# ----------------------------------------------------------------------------
# Table
# ----------------------------------------------------------------------------

def source_name(path):
    """The database as a checkout names it, from its build folder on."""
    absolute = os.path.abspath(path)
    marker = os.sep + "build" + os.sep
    return absolute[absolute.rindex(marker) + 1:] if marker in absolute else path


def digest(path):
    hashed = hashlib.sha256()
    with open(path, "rb") as handle:
        for chunk in iter(lambda: handle.read(1 << 20), b""):
            hashed.update(chunk)
    return hashed.hexdigest()[:16]


def table_lines(rows):
    widths = [max(len(line[column]) for line in rows + [HEADINGS]) for column in range(len(HEADINGS))]
    rule = "  ".join("=" * width for width in widths)

    def line(cells):
        return "  ".join(cell.ljust(width) for cell, width in zip(cells, widths)).rstrip()

    # The group is repeated on every row, because a blank first cell makes a
    # continuation line of a simple table.
    return [rule, line(HEADINGS), rule] + [line(cells) for cells in rows] + [rule]


# Each table sits between two comment lines, so that a document can include
# one level's table with :start-after: and :end-before:.
def write_tables(path, tables):
    sources = [source_name(database) for database, _, _ in tables]
    command = " ".join(f"--odb {source}" for source in sources)
    named = ", ".join(f"{source} (sha256 {digest(database)})" for source, (database, _, _) in zip(sources, tables))
    text = [f".. Generated by openroad -python -exit scripts/pin_table.py {command} --out {path}",
            f".. from {named}. Write it again rather than edit it."]
    for _, name, rows in tables:
        text += ["", f".. pins of {name}", ""] + table_lines(rows) + ["", f".. end of {name}"]
    with open(path + ".new", "w") as handle:
        handle.write("\n".join(text) + "\n")
    os.replace(path + ".new", path)


def main():
    parser = argparse.ArgumentParser(description="Write the pin tables of final databases as rst.")
    parser.add_argument("--odb", required=True, action="append", help="final database, once for each level")
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    try:
        tables = []
        for database in arguments.odb:
            name, rows = build_rows(open_block(database))
            if name in [table[1] for table in tables]:
                raise TableError(f"{name} is given twice")
            tables.append((database, name, rows))
        write_tables(arguments.out, tables)
    except (TableError, OSError) as error:
        print(f"pin_table: {error}", file=sys.stderr)
        sys.exit(1)
    for _, name, rows in tables:
        print(f"pin_table: {len(rows)} rows of {name} in {arguments.out}")


if __name__ == "__main__":
    main()
