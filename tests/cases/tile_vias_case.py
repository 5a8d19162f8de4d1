# ============================================================================
# tile_vias_case.py  A small top for scripts/check_tile_vias.py
# ============================================================================
# usage: openroad -python -exit tests/cases/tile_vias_case.py TECH_LEF OUTPUT.odb [missing]

# Two instances of a 10 um block, one of them mirrored, each with two VDD
# and two VSS straps on M5, under M6 straps of the top with an M5 to M6 via
# at every crossing of a strap of the same net. With "missing", the vias on
# the mirrored block's second VSS strap are left out, which the check must
# report.

import os
import sys
import tempfile

import odb

BLOCK_LEF = """VERSION 5.8 ;
MACRO vre_tile_case
  CLASS BLOCK ;
  ORIGIN 0 0 ;
  SIZE 10 BY 10 ;
  PIN VDD
    DIRECTION INOUT ;
    USE POWER ;
    PORT
      LAYER M5 ;
        RECT 1.0 0 1.12 10 ;
        RECT 1.0 0 1.12 0.024 ;
        RECT 6.0 0 6.12 10 ;
    END
  END VDD
  PIN VSS
    DIRECTION INOUT ;
    USE GROUND ;
    PORT
      LAYER M5 ;
        RECT 3.0 0 3.12 10 ;
        RECT 8.0 0 8.12 10 ;
    END
  END VSS
END vre_tile_case
END LIBRARY
"""

DBU = 1000


def um(value):
    return int(round(value * DBU))


def main():
    tech_lef, output = sys.argv[1:3]
    missing = len(sys.argv) > 3 and sys.argv[3] == "missing"

    database = odb.dbDatabase.create()
    odb.read_lef(database, tech_lef)
    with tempfile.NamedTemporaryFile("w", suffix=".lef", delete=False) as stream:
        stream.write(BLOCK_LEF)
    odb.read_lef(database, stream.name)
    os.unlink(stream.name)

    tech = database.getTech()
    master = database.findMaster("vre_tile_case")
    chip = odb.dbChip_create(database, tech)
    block = odb.dbBlock_create(chip, "tile_vias_case")
    block.setDieArea(odb.Rect(0, 0, um(30), um(20)))

    nets = {}
    for name, kind in (("VDD", "POWER"), ("VSS", "GROUND")):
        net = odb.dbNet_create(block, name)
        net.setSigType(kind)
        net.setSpecial()
        nets[name] = (net, odb.dbSWire_create(net, "ROUTED"))

    # Two blocks side by side; the second is mirrored about its x axis.
    placements = [("u_tile_a", 2.0, 5.0, "R0"), ("u_tile_b", 16.0, 15.0, "MX")]
    for name, x, y, orient in placements:
        inst = odb.dbInst_create(block, master, name)
        inst.setOrient(orient)
        inst.setOrigin(um(x), um(y))
        inst.setPlacementStatus("FIRM")
        for iterm in inst.getITerms():
            iterm.connect(nets[iterm.getMTerm().getName()][0])

    # M6 straps across both blocks, VDD at y 7 and VSS at y 8.
    m6 = tech.findLayer("M6")
    via = tech.findVia("VIA56")
    rows = {"VDD": 7.0, "VSS": 8.0}
    for name, y in rows.items():
        odb.dbSBox_create(nets[name][1], m6, um(0), um(y - 0.144), um(30), um(y + 0.144), "STRIPE")

    # One via at each crossing of a block strap with the M6 strap of its net.
    straps = {"u_tile_a": {"VDD": [1.06, 6.06], "VSS": [3.06, 8.06]},
              "u_tile_b": {"VDD": [1.06, 6.06], "VSS": [3.06, 8.06]}}
    offsets = {"u_tile_a": 2.0, "u_tile_b": 16.0}
    for inst_name, by_net in straps.items():
        for name, centres in by_net.items():
            for index, centre in enumerate(centres):
                if missing and inst_name == "u_tile_b" and name == "VSS" and index == 1:
                    continue
                odb.dbSBox_create(nets[name][1], via, um(offsets[inst_name] + centre), um(rows[name]), "STRIPE")

    odb.write_db(database, output)


main()
