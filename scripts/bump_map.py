import argparse
import csv
import sys
from pathlib import Path

import klayout.db as kdb
from openroad import Design, Tech

from picture import HOLLOW, Picture

# usage: openroad -python scripts/bump_map.py --db DATABASE.odb --map bumps.csv --run RUN --out PICTURE.png
parser = argparse.ArgumentParser()
parser.add_argument("--db", default="build/quad/6_final.odb")
parser.add_argument("--map", default="flow/quad/bumps.csv")
parser.add_argument("--run", required=True, help="name of the run that built the database")
parser.add_argument("--out", default="doc/images/telemetry_quad_bumps.png")
parser.add_argument("--width", type=int, default=1800, help="picture width in pixels")
arguments = parser.parse_args()

for path in (arguments.db, arguments.map):
    if not Path(path).is_file():
        sys.exit(f"FAIL bump map: {path} is missing")

tech = Tech()
design = Design(tech)
design.readDb(arguments.db)
block = design.getBlock()
if block is None:
    sys.exit(f"FAIL bump map: {arguments.db} holds no design")
dbu = block.getDbUnitsPerMicron()


def microns(box):
    return box.xMin() / dbu, box.yMin() / dbu, box.xMax() / dbu, box.yMax() / dbu


die = microns(block.getDieArea())
die_width, die_height = die[2] - die[0], die[3] - die[1]

# styles, from the top of the picture down
picture = Picture()
# labels take the global text colour, and each label layer's frame colour hides its anchor
labels = picture.layer(0xffffff)
bump_labels = {"VDD": picture.layer(0xe05050), "VSS": picture.layer(0x6080e0)}
partition_edge = picture.layer(0xffffff, frame=0x306020, dither=HOLLOW, line_width=2)
landing = {"VDD": picture.layer(0xe05050), "VSS": picture.layer(0x6080e0)}
m9 = {"VDD": picture.layer(0xe88080, dither=5), "VSS": picture.layer(0x8098e0, dither=5)}
m8 = {"VDD": picture.layer(0xf0c0c0, dither=2), "VSS": picture.layer(0xc0ccf0, dither=2)}
outline = picture.layer(0xffffff, frame=0x000000, dither=HOLLOW, line_width=2)
partition = picture.layer(0xd8ead0)
rows = picture.layer(0xe4e4e4)

# floorplan
with open(arguments.map) as stream:
    bumps = list(csv.DictReader(line for line in stream if not line.startswith("#")))
bump_rows = sorted({float(bump["y"]) for bump in bumps})
picture.box(outline, *die)
row_area = kdb.Region()
for row in block.getRows():
    row_area.insert(kdb.Box(*[round(value * 1000) for value in microns(row.getBBox())]))
picture.region(rows, row_area.merged())
partitions = 0
for inst in block.getInsts():
    if not inst.getMaster().isBlock() or inst.getMaster().getName().startswith("fake"):
        continue
    x0, y0, x1, y1 = microns(inst.getBBox())
    picture.box(partition, x0, y0, x1, y1)
    picture.box(partition_edge, x0, y0, x1, y1)
    label_y = max((y0 + 5 + step for step in range(int(y1 - y0 - 10))),
                  key=lambda y: min(abs(y - row) for row in bump_rows))
    picture.text(labels, inst.getName(), (x0 + x1) / 2, label_y, align="centre")
    partitions += 1

# M8 and M9 straps, and the landings, which are the supply pins
landings = {}
for supply in ("VDD", "VSS"):
    net = block.findNet(supply)
    if net is None:
        sys.exit(f"FAIL bump map: no net {supply} in {arguments.db}")
    for wire in net.getSWires():
        for box in wire.getWires():
            if box.isVia():
                continue
            layer = box.getTechLayer().getName()
            if layer == "M8":
                picture.box(m8[supply], *microns(box))
            elif layer == "M9" and box.getDX() < 1.7 * dbu:
                picture.box(m9[supply], *microns(box))
    term = block.findBTerm(supply)
    for pin in term.getBPins() if term else []:
        shape = kdb.Region()
        for box in pin.getBoxes():
            if box.getTechLayer().getName() == "M9":
                shape.insert(kdb.Box(box.xMin(), box.yMin(), box.xMax(), box.yMax()))
        if not shape.is_empty():
            bounds = shape.bbox()
            landings[(supply, bounds.center().x / dbu, bounds.center().y / dbu)] = bounds
            picture.box(landing[supply], *[value / dbu for value in (bounds.left, bounds.bottom, bounds.right, bounds.top)])

# every bump of the map must be a landing of its own net in the database
unmatched = []
for bump in bumps:
    x, y = float(bump["x"]), float(bump["y"])
    match = [key for key in landings if key[0] == bump["net"] and abs(key[1] - x) < 0.5 and abs(key[2] - y) < 0.5]
    if not match:
        unmatched.append(bump["name"])
        continue
    picture.text(bump_labels[bump["net"]], bump["name"], x, y, align="centre")
if unmatched or len(bumps) != len(landings):
    sys.exit(f"FAIL bump map: {len(bumps)} bumps in {arguments.map} and {len(landings)} landings in {arguments.db}, "
             f"unmatched {', '.join(unmatched[:5]) or 'none'}")

# title and legend
pitch_x = sorted({round(float(bump["x"]), 3) for bump in bumps})
pitch_y = sorted({round(float(bump["y"]), 3) for bump in bumps})
count = {supply: sum(1 for key in landings if key[0] == supply) for supply in ("VDD", "VSS")}
picture.text(labels, f"telemetry_quad, run {arguments.run}: die {die_width:.3f} x {die_height:.3f} um, "
             f"{len(pitch_x)} x {len(pitch_y)} bumps ({count['VDD']} VDD, {count['VSS']} VSS), "
             f"landings 20 um on M9", die[0], die[3] + 7)
legend = [(landing["VDD"], "VDD bump"), (landing["VSS"], "VSS bump"), (m9["VDD"], "M9 VDD"), (m9["VSS"], "M9 VSS"),
          (m8["VDD"], "M8 VDD"), (m8["VSS"], "M8 VSS"), (partition, "partition"), (rows, "standard-cell rows")]
for position, (layer, name) in enumerate(legend):
    x = die[0] + position * die_width / len(legend)
    picture.box(layer, x, die[1] - 13, x + 8, die[1] - 5)
    picture.text(labels, name, x + 11, die[1] - 9)

margin = 6
window = kdb.DBox(die[0] - margin, die[1] - 16, die[2] + margin, die[3] + 13)
width_px, height_px = picture.save(arguments.out, window, arguments.width)
print(f"bump map: {len(bumps)} bumps on {partitions} partitions, die {die_width:.3f} x {die_height:.3f} um, "
      f"{arguments.out} ({width_px} x {height_px} px)")
