# ============================================================================
# floorplan.py  Top outline, tile origins and spine from synthesis
# ============================================================================
import math
import os
import re
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "common"))
from outline import read_stat  # noqa: E402

COLUMNS = 4
TILE_ROWS = 4


def environment(name):
    if not os.environ.get(name):
        sys.exit(f"floorplan.py: {name} is not set")
    return os.environ[name]


def read_sizes(lef):
    site = None
    sizes = {}
    name = None
    with open(lef) as handle:
        for line in handle:
            words = line.split()
            if len(words) == 2 and words[0] in ("SITE", "MACRO"):
                name = words[1] if words[0] == "MACRO" else "SITE"
            elif len(words) >= 4 and words[0] == "SIZE" and name:
                size = (float(words[1]), float(words[3]))
                if name == "SITE":
                    site = site or size
                else:
                    sizes[name] = size
                name = None
    return site, sizes


def layer_pitch(tech_lef, layer):
    with open(tech_lef) as handle:
        text = handle.read()
    match = re.search(rf"^LAYER {layer}\s*$(.*?)^END {layer}", text, re.MULTILINE | re.DOTALL)
    pitch = match and re.search(r"^\s*PITCH\s+([\d.]+)", match.group(1), re.MULTILINE)
    if not pitch:
        sys.exit(f"floorplan.py: no PITCH for {layer} in {tech_lef}")
    return float(pitch.group(1))


def round_up(value, step):
    return math.ceil(value / step - 1e-9) * step


def main():
    dbu = 1000
    utilization = float(environment("TOP_UTILIZATION")) / 100.0
    channel = round(float(environment("TOP_CHANNEL")) * dbu)
    edge_strip = round(float(environment("TOP_EDGE_STRIP")) * dbu)
    output = environment("FLOORPLAN_OUTPUT")

    # ------------------------------------------------------------------------
    # Library sizes
    # ------------------------------------------------------------------------

    sizes = {}
    site = None
    for lef in [environment("SC_LEF")] + environment("ADDITIONAL_LEFS").split():
        lef_site, lef_sizes = read_sizes(lef)
        site = site or lef_site
        sizes.update(lef_sizes)
    if "vre_tile" not in sizes:
        sys.exit("floorplan.py: no vre_tile macro in ADDITIONAL_LEFS")
    site_width, row_height = (round(value * dbu) for value in site)
    tile_width, tile_height = (round(value * dbu) for value in sizes["vre_tile"])

    # The tile's pins sit on its own M5 tracks, so every tile origin is a
    # multiple of both the site width and the M5 pitch.
    m5_pitch = round(layer_pitch(environment("TECH_LEF"), "M5") * dbu)
    grid_x = math.lcm(site_width, m5_pitch)

    # ------------------------------------------------------------------------
    # Top cell area, with the scan flops that replace the plain ones
    # ------------------------------------------------------------------------

    _, cells = read_stat(os.path.join(environment("REPORTS_DIR"), "synth_stat.txt"))
    area = 0.0
    growth = 0.0
    flops = 0
    for name, count in cells.items():
        if name not in sizes:
            sys.exit(f"floorplan.py: no LEF size for {name}")
        width, height = sizes[name]
        area += count * width * height
        match = re.match(r"DFFHQNx(\d)_ASAP7_75t_(\w+)$", name)
        if match:
            scan = sizes.get(f"SDFHx{match.group(1)}_ASAP7_75t_{match.group(2)}")
            if not scan:
                sys.exit(f"floorplan.py: no scan twin for {name}")
            growth += count * (scan[0] - width) * height
            flops += count
    cell_area = area + growth

    # ------------------------------------------------------------------------
    # Columns, west to east
    # ------------------------------------------------------------------------

    left = round_up(edge_strip, grid_x)
    column_pitch = round_up(tile_width + channel, grid_x)
    columns = [left + column * column_pitch for column in range(COLUMNS)]
    die_width = round_up(columns[-1] + tile_width + edge_strip, site_width)

    # ------------------------------------------------------------------------
    # Rows, south to north: row 4, row 3, spine, row 2, row 1
    # ------------------------------------------------------------------------

    # The spine holds all of the top's own cells at the planned utilization,
    # in the rows that remain once the row halo along each tile edge is cut.
    # Routing rows along both edges hold no cells. They give the tile pins
    # and the wires along the spine the tracks that cell pins take up
    # elsewhere, and leave the utilization of the cell rows as planned.
    halo_rows = math.ceil(round(float(environment("MACRO_ROWS_HALO_Y")) * dbu) / row_height)
    routing_rows = int(environment("TOP_SPINE_ROUTING_ROWS"))
    cell_rows = math.ceil(cell_area * dbu * dbu / (utilization * die_width * row_height))
    spine_rows = cell_rows + 2 * (halo_rows + routing_rows)
    spine_height = spine_rows * row_height

    tile_pitch_y = round_up(tile_height + channel, row_height)
    tile_span_y = round_up(tile_height, row_height)
    row4 = round_up(edge_strip, row_height)
    row3 = row4 + tile_pitch_y
    spine_bottom = row3 + tile_span_y
    spine_top = spine_bottom + spine_height
    cells_bottom = spine_bottom + (halo_rows + routing_rows) * row_height
    cells_top = spine_top - (halo_rows + routing_rows) * row_height
    row2 = spine_top
    row1 = row2 + tile_pitch_y
    die_height = row1 + tile_span_y + round_up(edge_strip, row_height)

    # The core stops one row short of the north and south edges, because a
    # rail on the die edge gets no vias.
    core = (0, row_height, die_width, die_height - row_height)

    def um(value):
        return f"{value / dbu:.3f}"

    with open(output, "w") as handle:
        handle.write(f"# top cells {area:.1f} um2, {flops} flops, scan growth {growth:.1f} um2\n")
        handle.write(f"# spine {spine_rows} rows ({um(spine_height)} um), {cell_rows} of them for cells, at "
                     f"{100.0 * cell_area * dbu * dbu / (die_width * cell_rows * row_height):.1f}%\n")
        handle.write(f"# channels {um(column_pitch - tile_width)} um between columns, "
                     f"{um(tile_pitch_y - tile_height)} um between rows\n")
        handle.write(f"export DIE_AREA         = 0 0 {um(die_width)} {um(die_height)}\n")
        handle.write(f"export CORE_AREA        = {' '.join(um(value) for value in core)}\n")
        handle.write(f"export TOP_TILE_SIZE    = {um(tile_width)} {um(tile_height)}\n")
        handle.write(f"export TOP_TILE_COLUMNS = {' '.join(um(x) for x in columns)}\n")
        handle.write(f"export TOP_TILE_ROWS    = {' '.join(um(y) for y in (row1, row2, row3, row4))}\n")
        handle.write(f"export TOP_SPINE        = 0 {um(spine_bottom)} {um(die_width)} {um(spine_top)}\n")
        handle.write(f"export TOP_SPINE_CELLS  = {um(cells_bottom)} {um(cells_top)}\n")
        handle.write(f"export TOP_CELL_AREA    = {cell_area:.1f}\n")
    print(f"floorplan.py: die {um(die_width)} x {um(die_height)} um, spine {spine_rows} rows, "
          f"top cells {cell_area:.1f} um2 with {flops} scan flops")


if __name__ == "__main__":
    main()
