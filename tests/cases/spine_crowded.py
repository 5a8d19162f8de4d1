# ============================================================================
# spine_crowded.py  Top database with extra buffers in the spine
# ============================================================================
# usage: openroad -python -exit tests/cases/spine_crowded.py DATABASE OUTPUT

# The 2,000 buffers add 525 um2, or 12.7 points on the spine's 4,147 um2 of
# rows. They overlap their neighbours, which the check does not look at.

import sys

import odb

BUFFERS = 2000
MASTER = "BUFx12f_ASAP7_75t_L"

source, output = sys.argv[-2:]
database = odb.dbDatabase.create()
if odb.read_db(database, source) is None:
    sys.exit(f"could not read {source}")
block = database.getChip().getBlock()
master = database.findMaster(MASTER)
region = block.findRegion("spine")
if master is None or region is None:
    sys.exit(f"{source} has no {MASTER} or no spine region")

fence = list(region.getBoundaries())[0]
x = fence.xMin()
y = fence.yMin()
for index in range(BUFFERS):
    inst = odb.dbInst.create(block, master, f"crowding_buffer_{index}")
    inst.setLocation(x, y)
    inst.setPlacementStatus("PLACED")
    x += master.getWidth()
    if x + master.getWidth() > fence.xMax():
        x = fence.xMin()
        y += master.getHeight()

odb.write_db(database, output)
print(f"{BUFFERS} {MASTER} cells added to the spine of {output}")
