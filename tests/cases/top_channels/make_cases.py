import argparse
from pathlib import Path

import odb

LIMIT = 12.0

parser = argparse.ArgumentParser()
parser.add_argument("--floorplan", required=True)
parser.add_argument("--out", required=True)
arguments = parser.parse_args()
out = Path(arguments.out)
out.mkdir(parents=True, exist_ok=True)


def open_floorplan():
    db = odb.dbDatabase.create()
    odb.read_db(db, arguments.floorplan)
    return db, db.getChip().getBlock()


# odb refuses to move or turn a FIRM instance, so the partition is released
# for the change and fixed again
def change(inst, location=None, orient=None):
    inst.setPlacementStatus("PLACED")
    if location is not None:
        inst.setLocation(*location)
    if orient is not None:
        inst.setOrient(orient)
    inst.setPlacementStatus("FIRM")


# u_pipe2 moved east to leave the channel from u_pipe1 at a given width
def widen(name, width):
    db, block = open_floorplan()
    micron = block.getDbUnitsPerMicron()
    west = block.findInst("u_pipe1")
    east = block.findInst("u_pipe2")
    shift = round(width * micron) - (east.getBBox().xMin() - west.getBBox().xMax())
    x, y = east.getLocation()
    change(east, location=(x + shift, y))
    odb.write_db(db, str(out / f"{name}.odb"))
    print(f"{name}: u_pipe2 moved {shift / micron:.3f} um east")


widen("edge", LIMIT)
widen("wide", LIMIT + 0.048)

# south row partition with its spine side outward
db, block = open_floorplan()
change(block.findInst("u_pipe5"), orient="R0")
odb.write_db(db, str(out / "flipped.odb"))
print("flipped: u_pipe5 in R0")

# no partition left to measure
db, block = open_floorplan()
for n in range(8):
    odb.dbInst.destroy(block.findInst(f"u_pipe{n}"))
odb.write_db(db, str(out / "bare.odb"))
print("bare: every partition removed")

# the first 64 kB of the floorplan
data = Path(arguments.floorplan).read_bytes()
(out / "truncated.odb").write_bytes(data[:65536])
print(f"truncated: 65536 of {len(data)} bytes")
