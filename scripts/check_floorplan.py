import re
import sys
from pathlib import Path

import odb

# The tolerance covers the repair buffers of global placement and the
# rounding of the outline to whole rows and sites.
UTILIZATION = 48.0
UTILIZATION_TOLERANCE = 2.0
SLVT_LIMIT = 28.0
CHAINS = 4
BAND_PERIOD = 12.0
BAND_HEIGHT = 4.0
SPINE_HEIGHT = 16.0
HALO = 1.08
LAYERS = ("M2", "M6")

failures = []


def check(condition, message):
    if not condition:
        failures.append(message)


def overlaps(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


def box_um(box, micron):
    return (box.xMin() / micron, box.yMin() / micron, box.xMax() / micron, box.yMax() / micron)


if len(sys.argv) != 2 or not Path(sys.argv[1]).is_file():
    sys.exit("usage: openroad -python scripts/check_floorplan.py PLACED.odb")
db = odb.dbDatabase.create()
odb.read_db(db, sys.argv[1])
block = db.getChip().getBlock()
micron = block.getDbUnitsPerMicron()
die = box_um(block.getDieArea(), micron)
core = box_um(block.getCoreArea(), micron)
width, height = die[2], die[3]
insts = block.getInsts()
macros = [inst for inst in insts if inst.getMaster().isBlock()]
cells = [inst for inst in insts if not inst.getMaster().isBlock() and inst.getMaster().getType() != "CORE_WELLTAP"]

# outline and utilization
check(abs((height + SPINE_HEIGHT) / BAND_PERIOD - round((height + SPINE_HEIGHT) / BAND_PERIOD)) < 1e-6,
      f"height {height} um plus the spine is not a multiple of {BAND_PERIOD} um")
check(1.2 <= width / height <= 1.8, f"outline {width} x {height} um is far from 3:2")
area = sum(inst.getMaster().getWidth() * inst.getMaster().getHeight() for inst in cells + macros) / micron**2
core_area = (core[2] - core[0]) * (core[3] - core[1])
utilization = 100.0 * area / core_area
check(abs(utilization - UTILIZATION) <= UTILIZATION_TOLERANCE,
      f"utilization {utilization:.1f}% is not within {UTILIZATION_TOLERANCE} points of {UTILIZATION}%")
print(f"outline {width:.3f} x {height:.3f} um, utilization {utilization:.1f}%")

# macros: unrotated, at the outer edge, west of centre, pins facing in pairs
check(len(macros) == 4, f"expected 4 macros, found {len(macros)}")
macros.sort(key=lambda inst: inst.getBBox().xMin())
sides = []
for inst in macros:
    orient = inst.getOrient()
    check(orient in ("R0", "MY"), f"{inst.getName()} is placed {orient}, not R0 or MY")
    sides.append("west" if orient == "R0" else "east")
    bbox = box_um(inst.getBBox(), micron)
    check(core[3] - bbox[3] < 0.1, f"{inst.getName()} is not at the outer edge")
check(sides == ["east", "west", "east", "west"], f"macro pin sides west to east are {sides}")
if macros:
    left = min(inst.getBBox().xMin() for inst in macros) / micron
    right = max(inst.getBBox().xMax() for inst in macros) / micron
    check((left + right) / 2 < width / 2, "the macro cluster is not west of centre")

# keep-outs: no row within the halo of a macro, and once the cells are
# legalized (every cell on a row), no cell either
row_heights = {row.getOrigin()[1] for row in block.getRows()}
legalized = all(cell.getLocation()[1] in row_heights for cell in cells)
print("keep-outs checked on rows and cells" if legalized else "keep-outs checked on rows, cells not legalized yet")
for inst in macros:
    bbox = box_um(inst.getBBox(), micron)
    keep_out = (bbox[0] - HALO + 0.01, bbox[1] - HALO + 0.01, bbox[2] + HALO - 0.01, bbox[3] + HALO - 0.01)
    for row in block.getRows():
        check(not overlaps(box_um(row.getBBox(), micron), keep_out), f"row {row.getName()} enters the keep-out of {inst.getName()}")
    for cell in cells:
        if legalized and overlaps(box_um(cell.getBBox(), micron), keep_out):
            failures.append(f"{cell.getName()} lies in the keep-out of {inst.getName()}")

# pins by edge, bus bits in order
edges = {}
for bterm in block.getBTerms():
    if bterm.getSigType() in ("POWER", "GROUND"):
        continue
    pins = bterm.getBPins()
    if not pins:
        failures.append(f"port {bterm.getName()} has no pin")
        continue
    box = pins[0].getBoxes()[0]
    x0, y0, x1, y1 = box_um(box, micron)
    layer = box.getTechLayer().getName()
    if x0 <= 0.0:
        edges[bterm.getName()] = ("west", layer, (y0 + y1) / 2, x1 - x0)
    elif x1 >= width:
        edges[bterm.getName()] = ("east", layer, (y0 + y1) / 2, x1 - x0)
    elif y0 <= 0.0:
        edges[bterm.getName()] = ("south", layer, (x0 + x1) / 2, y1 - y0)
    else:
        edges[bterm.getName()] = ("none", layer, 0.0, 0.0)
groups = {
    "west": r"in_",
    "east": r"out_",
    "south": r"(rpt|cfg|time|clk|rst_n|pipe_id|scan|test_mode)",
}
for name, (edge, layer, position, length) in edges.items():
    expected = next((side for side, pattern in groups.items() if re.match(pattern, name)), None)
    check(edge == expected, f"{name} is on the {edge} edge, not the {expected}")
    if edge in ("west", "east"):
        check(layer == "M6", f"{name} is not an M6 stub")
# stub lengths against the top's landings: the northmost stub of a bus takes
# the free M7 track nearest its edge, and each stub must reach past its
# landing by the via's enclosure and end within a micron of it
columns = sorted({float(x) for x in re.findall(r'\["M6", ([0-9.]+), [0-9.]+\]', Path("flow/pipe/landings.toml").read_text())})
check(len(columns) > 1, "no M7 strap columns in flow/pipe/landings.toml")
tracks = [0.016 + 0.064 * k for k in range(int(width / 0.064) + 1)]
tracks = [x for x in tracks if x < width and all(abs(x - c) >= 0.272 + 0.1 + 0.016 for c in columns)]
for edge, reach in (("west", lambda x: x), ("east", lambda x: width - x)):
    landings = sorted(reach(x) for x in tracks if 0.2 <= reach(x))
    stubs = sorted(((position, length, name) for name, (side, _, position, length) in edges.items() if side == edge),
                   reverse=True)
    check(len(stubs) <= len(landings), f"{len(stubs)} stubs on the {edge} edge but {len(landings)} M7 landings")
    for (position, length, name), landing in zip(stubs, landings):
        check(landing + 0.027 <= length <= landing + 1.0,
              f"{name} is {length:.3f} um long for its landing at {landing:.3f} um from the {edge} edge")
    if stubs:
        print(f"{edge} stubs {min(s[1] for s in stubs):.3f} to {max(s[1] for s in stubs):.3f} um")

buses = {}
for name, (edge, layer, position, length) in edges.items():
    match = re.match(r"(.+)\[(\d+)\]$", name)
    if match:
        buses.setdefault(match.group(1), []).append((int(match.group(2)), position, edge))
for bus, bits in buses.items():
    bits.sort()
    positions = [position for _, position, _ in bits]
    if bits[0][2] == "south":
        ordered = positions == sorted(positions)
    else:
        ordered = positions == sorted(positions, reverse=True)
    check(ordered, f"the bits of {bus} are out of order along the edge")
if "clk" in edges:
    check(abs(edges["clk"][2] - width / 2) < 1.0, "clk is not at the centre of the south edge")

# M6 bands: blocked, and no partition metal in them
centres = [height / 2 + BAND_PERIOD * k for k in range(-20, 21)]
bands = [(0.0, max(0.0, c - BAND_HEIGHT / 2), width, min(height, c + BAND_HEIGHT / 2))
         for c in centres if c + BAND_HEIGHT / 2 > 0 and c - BAND_HEIGHT / 2 < height]
blocked = [box_um(obstruction.getBBox(), micron) for obstruction in block.getObstructions()
           if obstruction.getBBox().getTechLayer().getName() == "M6"]
for band in bands:
    check(any(b[1] <= band[1] + 1e-3 and b[3] >= band[3] - 1e-3 and b[0] <= 0 and b[2] >= width for b in blocked),
          f"the M6 band at {band[1]:.2f} um has no routing blockage")
shapes = []
for net in block.getNets():
    for swire in net.getSWires():
        for box in swire.getWires():
            if box.getTechLayer() and box.getTechLayer().getName() == "M6" and not box.isVia():
                shapes.append((net.getName(), box_um(box, micron)))
for bterm in block.getBTerms():
    for pin in bterm.getBPins():
        for box in pin.getBoxes():
            if box.getTechLayer().getName() == "M6":
                shapes.append((bterm.getName(), box_um(box, micron)))
for name, shape in shapes:
    for band in bands:
        check(not overlaps(shape, band), f"{name} has M6 metal in the band at {band[1]:.2f} um")

# routing layers
top_layers = []
for path in sorted(Path("flow/pipe").glob("*.tcl")):
    top_layers += re.findall(r"set_routing_layers\s+-signal\s+(\S+)", path.read_text())
check(top_layers and all(layers == "-".join(LAYERS) for layers in top_layers),
      f"signal routing layers in the flow are {top_layers}, not {'-'.join(LAYERS)}")
allowed = {f"M{n}" for n in range(1, 7)}
for net in block.getNets():
    for swire in net.getSWires():
        for box in swire.getWires():
            layer = box.getTechLayer()
            if layer is not None and layer.getType() == "ROUTING" and layer.getName() not in allowed:
                failures.append(f"{net.getName()} has metal on {layer.getName()}")
for bterm in block.getBTerms():
    for pin in bterm.getBPins():
        for box in pin.getBoxes():
            check(box.getTechLayer().getName() in allowed, f"{bterm.getName()} has a pin on {box.getTechLayer().getName()}")

# slvt share
slvt = sum(1 for inst in cells if inst.getMaster().getName().endswith("_ASAP7_75t_SL"))
share = 100.0 * slvt / max(len(cells), 1)
check(share <= SLVT_LIMIT, f"slvt share {share:.1f}% is over {SLVT_LIMIT}%")
print(f"slvt {slvt} of {len(cells)} cells ({share:.1f}%)")

# scan chains, traced from scan_in to scan_out through SI and QN
flops = {inst.getName() for inst in cells if inst.getMaster().getName().startswith(("DFF", "SDF"))}
plain = [name for name in flops if not block.findInst(name).getMaster().getName().startswith("SDFH")]
check(not plain, f"{len(plain)} flops have no scan twin, for example {sorted(plain)[:3]}")
on_chain = set()
lengths = []
for chain in range(CHAINS):
    port = block.findBTerm(f"scan_in[{chain}]")
    if port is None or port.getNet() is None:
        failures.append(f"scan_in[{chain}] is missing or unconnected")
        continue
    net = port.getNet()
    length = 0
    last = None
    while True:
        loads = [iterm for iterm in net.getITerms() if iterm.getMTerm().getName() == "SI"]
        if len(loads) != 1:
            break
        flop = loads[0].getInst()
        if flop.getName() in on_chain:
            failures.append(f"chain {chain} loops at {flop.getName()}")
            break
        on_chain.add(flop.getName())
        length += 1
        last = flop
        net = flop.findITerm("QN").getNet()
    ends = any(bterm.getName() == f"scan_out[{chain}]" for bterm in net.getBTerms()) or any(
        any(b.getName() == f"scan_out[{chain}]" for b in iterm.getInst().findITerm("Y").getNet().getBTerms())
        for iterm in net.getITerms() if iterm.getInst().getMaster().getName().startswith("BUF") and iterm.getIoType() == "INPUT")
    check(ends, f"chain {chain} does not reach scan_out[{chain}]")
    if last is not None:
        check(not re.search(r"(^|\.)stage1\$", last.getName()), f"chain {chain} ends on synchronizer stage {last.getName()}")
    lengths.append(length)
check(len(lengths) == CHAINS and max(lengths) - min(lengths) <= 1, f"chain lengths {lengths} are not balanced")
check(on_chain == flops, f"{len(flops - on_chain)} flops are on no chain")
print(f"scan chains {lengths}")

for failure in failures[:50]:
    print(f"FAIL {failure}")
if failures:
    sys.exit(f"{len(failures)} floorplan and scan checks failed")
print("floorplan and scan checks: pass")
