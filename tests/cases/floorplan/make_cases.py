import argparse
from pathlib import Path

import odb

parser = argparse.ArgumentParser()
parser.add_argument("--placed", required=True)
parser.add_argument("--out", required=True)
arguments = parser.parse_args()
out = Path(arguments.out)
out.mkdir(parents=True, exist_ok=True)


# one packet stub cut to a new length, its other edges kept
def restub(name, port, change):
    db = odb.dbDatabase.create()
    odb.read_db(db, arguments.placed)
    block = db.getChip().getBlock()
    micron = block.getDbUnitsPerMicron()
    bterm = block.findBTerm(port)
    pin = bterm.getBPins()[0]
    box = pin.getBoxes()[0]
    layer = box.getTechLayer()
    edges = [box.xMin(), box.yMin(), box.xMax(), box.yMax()]
    if edges[0] == 0:
        edges[2] += round(change * micron)
    else:
        edges[0] -= round(change * micron)
    odb.dbBPin.destroy(pin)
    pin = odb.dbBPin.create(bterm)
    odb.dbBox.create(pin, layer, *edges)
    pin.setPlacementStatus("FIRM")
    odb.write_db(db, str(out / f"{name}.odb"))
    print(f"{name}: {port} from {(box.xMax() - box.xMin()) / micron:.3f} to {(edges[2] - edges[0]) / micron:.3f} um")


restub("short", "in_data[300]", -0.5)
restub("long", "out_data[100]", 1.5)
