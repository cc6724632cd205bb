import argparse
import re
import sys
from pathlib import Path

import odb

UTILIZATION = 48.0
UTILIZATION_TOLERANCE = 1.0
CHANNEL_LIMIT = 12.0
BAND_PERIOD = 12.0
BAND_HEIGHT = 4.0
SLVT_LIMIT = 28.0
PARTITIONS = 8
PIPE_LAYERS = ("M2", "M6")
QUAD_LAYERS = ("M2", "M7")
POWER_ONLY = {"M8", "M9", "V7", "V8"}
SUPPLY = ("POWER", "GROUND")
NOT_LOGIC = ("CORE_WELLTAP", "CORE_SPACER", "ENDCAP", "ENDCAP_PRE", "ENDCAP_POST")
FLAVOUR = re.compile(r"_ASAP7_75t_(R|L|SL)$")

failures = 0


def report(passed, name, text):
    global failures
    if not passed:
        failures += 1
    print(f"{'pass' if passed else 'FAIL'} {name}: {text}")


def load(path):
    if not Path(path).is_file():
        report(False, "database", f"{path} is missing")
        return None
    db = odb.dbDatabase.create()
    odb.read_db(db, str(path))
    if db.getChip() is None or db.getChip().getBlock() is None:
        report(False, "database", f"{path} holds no block")
        return None
    return db.getChip().getBlock()


def coordinates(shape):
    return (shape.xMin(), shape.yMin(), shape.xMax(), shape.yMax())


def layer_index(name):
    match = re.fullmatch(r"[MV](\d+)", name)
    return int(match.group(1)) if match else None


def via_boxes(via, x, y):
    for box in via.getBoxes():
        yield box.getTechLayer().getName(), (box.xMin() + x, box.yMin() + y, box.xMax() + x, box.yMax() + y)


# every wire, via and pin shape as (net, supply, kind, layer, box), each via
# split into its metal and cut boxes, so that a via's landing counts as metal
# of its layer
def shapes(block):
    for net in block.getNets():
        supply = net.getSigType() in SUPPLY
        wire = net.getWire()
        if wire is not None:
            paths = odb.dbWirePathItr()
            paths.begin(wire)
            path = odb.dbWirePath()
            while paths.getNextPath(path):
                item = odb.dbWirePathShape()
                while paths.getNextShape(item):
                    shape = item.shape
                    if shape.isVia():
                        via = shape.getTechVia() or shape.getVia()
                        if via is None:
                            yield net.getName(), supply, "via", None, None
                            continue
                        x, y = shape.getViaXY()
                        for layer, box in via_boxes(via, x, y):
                            yield net.getName(), supply, "via", layer, box
                    else:
                        layer = shape.getTechLayer()
                        yield net.getName(), supply, "wire", layer and layer.getName(), coordinates(shape)
        for swire in net.getSWires():
            for box in swire.getWires():
                if box.isVia():
                    via = box.getTechVia() or box.getBlockVia()
                    if via is None:
                        yield net.getName(), supply, "via", None, None
                        continue
                    x, y = box.getViaXY()
                    for layer, part in via_boxes(via, x, y):
                        yield net.getName(), supply, "via", layer, part
                else:
                    layer = box.getTechLayer()
                    yield net.getName(), supply, "wire", layer and layer.getName(), coordinates(box)
    for bterm in block.getBTerms():
        supply = bterm.getSigType() in SUPPLY
        for pin in bterm.getBPins():
            for box in pin.getBoxes():
                layer = box.getTechLayer()
                yield bterm.getName(), supply, "pin", layer and layer.getName(), coordinates(box)


def bands(centre, die, micron):
    low_edge, high_edge = die.yMin() / micron, die.yMax() / micron
    first = centre - BAND_PERIOD * ((centre - low_edge) // BAND_PERIOD + 1)
    found = []
    y = first
    while y - BAND_HEIGHT / 2 < high_edge:
        if y + BAND_HEIGHT / 2 > low_edge:
            found.append((round((y - BAND_HEIGHT / 2) * micron), round((y + BAND_HEIGHT / 2) * micron)))
        y += BAND_PERIOD
    return found


# one pass for the band, layer and power-only checks
def survey(block, band_list, forbidden):
    found = {"unparsed": [], "in_band": [], "power_only": [], "signal_layers": {}, "signal_shapes": 0}
    for net, supply, kind, layer, box in shapes(block):
        if layer is None or box is None:
            found["unparsed"].append(f"{kind} of {net}")
            continue
        if layer == "M6" and any(box[1] < high and low < box[3] for low, high in band_list):
            found["in_band"].append(f"{kind} of {net} at y {box[1] / block.getDbUnitsPerMicron():.3f} um")
        if supply:
            continue
        if layer in forbidden:
            found["power_only"].append(f"{kind} of {net} on {layer}")
        if layer_index(layer) is None:
            found["unparsed"].append(f"{kind} of {net} on {layer}")
            continue
        if layer.startswith("V"):
            continue
        if kind != "pin":
            found["signal_shapes"] += 1
        # vias into the cells' M1 pins are the only signal metal below M2
        if kind == "via" and layer == "M1":
            continue
        found["signal_layers"].setdefault(layer, []).append(net)
    return found


def some(items, count=3):
    return ", ".join(items[:count]) + (f" and {len(items) - count} more" if len(items) > count else "")


def check_layers(level, found, lowest, highest):
    if found["unparsed"]:
        report(False, f"{level} shapes", f"{len(found['unparsed'])} shapes have no layer or via, for example {some(found['unparsed'])}")
    if found["signal_shapes"] == 0:
        report(False, f"{level} routing layers", "no signal wire, so the database is not routed")
        return
    allowed = {f"M{n}" for n in range(layer_index(lowest), layer_index(highest) + 1)}
    used = sorted(found["signal_layers"], key=layer_index)
    outside = [layer for layer in used if layer not in allowed]
    text = f"signal metal on {', '.join(used)}, allowed {lowest} to {highest}"
    if outside:
        nets = [net for layer in outside for net in found["signal_layers"][layer]]
        text += f"; outside: {some(sorted(set(nets)))}"
    report(not outside, f"{level} routing layers", text)


def slvt_share(level, block):
    cells = 0
    slvt = 0
    unknown = []
    for inst in block.getInsts():
        master = inst.getMaster()
        if master.isBlock() or master.getType() in NOT_LOGIC or master.getName().startswith("FILLER"):
            continue
        match = FLAVOUR.search(master.getName())
        if match is None:
            unknown.append(master.getName())
            continue
        cells += 1
        slvt += match.group(1) == "SL"
    if unknown:
        report(False, f"{level} slvt", f"{len(unknown)} cells of no known flavour, for example {some(sorted(set(unknown)))}")
    if cells == 0:
        report(False, f"{level} slvt", "no standard cells")
        return 0, 0
    share = 100.0 * slvt / cells
    report(share <= SLVT_LIMIT, f"{level} slvt", f"{slvt} of {cells} cells, {share:.1f}% (at most {SLVT_LIMIT}%)")
    return slvt, cells


def check_channels(block):
    micron = block.getDbUnitsPerMicron()
    die = block.getDieArea()
    partitions = [inst for inst in block.getInsts() if inst.getMaster().isBlock() and inst.getMaster().getName() == "telemetry_pipe"]
    report(len(partitions) == PARTITIONS, "quad partitions", f"{len(partitions)} instances of telemetry_pipe")

    # channels between neighbours in each row
    middle = (die.yMin() + die.yMax()) / 2
    rows = {"north": [], "south": []}
    for inst in partitions:
        box = inst.getBBox()
        rows["north" if box.yMin() > middle else "south"].append(inst)
    widest = 0.0
    problems = []
    for row, members in rows.items():
        members.sort(key=lambda inst: inst.getBBox().xMin())
        orient = "R0" if row == "north" else "MX"
        problems += [f"{inst.getName()} is {inst.getOrient()} in the {row} row" for inst in members if inst.getOrient() != orient]
        for west, east in zip(members, members[1:]):
            gap = (east.getBBox().xMin() - west.getBBox().xMax()) / micron
            widest = max(widest, gap)
            print(f"     channel {west.getName()} to {east.getName()}: {gap:.3f} um")
            if gap > CHANNEL_LIMIT or gap < 0:
                problems.append(f"{west.getName()} to {east.getName()} is {gap:.3f} um")
    if len(rows["north"]) != PARTITIONS // 2 or len(rows["south"]) != PARTITIONS // 2:
        problems.append(f"rows of {len(rows['north'])} and {len(rows['south'])}")
    report(not problems and partitions != [], "quad channels",
           f"widest {widest:.3f} um (at most {CHANNEL_LIMIT} um), spine side of every partition inward" +
           (f"; {some(problems)}" if problems else ""))
    return partitions


def finish():
    if failures:
        sys.exit(f"{failures} target checks failed")
    print("target checks: pass")
    sys.exit(0)


parser = argparse.ArgumentParser()
parser.add_argument("--pipe-floorplan", default="build/pipe/2_floorplan.odb")
parser.add_argument("--pipe", default="build/pipe/6_final.odb")
parser.add_argument("--quad", default="build/quad/6_final.odb")
parser.add_argument("--channels", metavar="TOP_ODB", help="check only the channels of this top database")
arguments = parser.parse_args()

if arguments.channels:
    top = load(arguments.channels)
    if top is not None:
        check_channels(top)
    finish()

# starting utilization
floorplan = load(arguments.pipe_floorplan)
if floorplan is not None:
    micron = floorplan.getDbUnitsPerMicron()
    core = floorplan.getCoreArea()
    area = sum(inst.getMaster().getWidth() * inst.getMaster().getHeight() for inst in floorplan.getInsts()
               if inst.getMaster().getType() not in NOT_LOGIC)
    core_area = core.dx() * core.dy()
    if core_area <= 0:
        report(False, "pipe utilization", "the floorplan has no core area")
    else:
        utilization = 100.0 * area / core_area
        report(abs(utilization - UTILIZATION) <= UTILIZATION_TOLERANCE, "pipe utilization",
               f"{utilization:.2f}% of {core_area / micron**2:.1f} um2 ({UTILIZATION} +- {UTILIZATION_TOLERANCE})")

pipe = load(arguments.pipe)
quad = load(arguments.quad)

# partition metal
pipe_cells = (0, 0)
if pipe is not None:
    micron = pipe.getDbUnitsPerMicron()
    die = pipe.getDieArea()
    pipe_bands = bands((die.yMin() + die.yMax()) / 2 / micron, die, micron)
    found = survey(pipe, pipe_bands, POWER_ONLY | {"M7", "V6"})
    report(not found["in_band"], "pipe M6 bands",
           f"{len(pipe_bands)} bands, {len(found['in_band'])} shapes inside" +
           (f": {some(found['in_band'])}" if found["in_band"] else ""))
    report(not found["power_only"], "pipe M7 to M9 free of signals",
           f"{len(found['power_only'])} signal shapes on M7, M8, M9, V6, V7 or V8" +
           (f": {some(found['power_only'])}" if found["power_only"] else ""))
    check_layers("pipe", found, *PIPE_LAYERS)
    pipe_cells = slvt_share("pipe", pipe)

    # pin sides, with the spine side to the south as the north row is placed
    sides = {"west": 0, "east": 0, "south": 0}
    misplaced = []
    for bterm in pipe.getBTerms():
        if bterm.getSigType() in SUPPLY:
            continue
        name = bterm.getName()
        expected = "west" if name.startswith("in_") else "east" if name.startswith("out_") else "south"
        boxes = [box for pin in bterm.getBPins() for box in pin.getBoxes()]
        if not boxes:
            misplaced.append(f"{name} has no pin")
            continue
        for box in boxes:
            touches = [side for side, edge in (("west", box.xMin() <= die.xMin()), ("east", box.xMax() >= die.xMax()),
                                               ("south", box.yMin() <= die.yMin()), ("north", box.yMax() >= die.yMax())) if edge]
            if touches != [expected]:
                misplaced.append(f"{name} on {' and '.join(touches) or 'no edge'}")
                break
        else:
            sides[expected] += 1
    report(not misplaced, "pipe pin sides",
           f"{sides['west']} west, {sides['east']} east, {sides['south']} on the spine side" +
           (f"; misplaced: {some(misplaced)}" if misplaced else ""))

# top metal and outline
quad_cells = (0, 0)
if quad is not None:
    micron = quad.getDbUnitsPerMicron()
    die = quad.getDieArea()
    partitions = check_channels(quad)

    # the top's bands lie on the lattice through the partitions' centre lines,
    # and every partition's own bands must fall on it too
    centres = [(inst.getBBox().yMin() + inst.getBBox().yMax()) / 2 / micron for inst in partitions]
    off_lattice = [inst.getName() for inst, centre in zip(partitions, centres)
                   if abs((centre - centres[0]) / BAND_PERIOD - round((centre - centres[0]) / BAND_PERIOD)) > 1e-4]
    quad_bands = bands(centres[0], die, micron) if centres else []
    found = survey(quad, quad_bands, POWER_ONLY)
    report(quad_bands != [] and not found["in_band"] and not off_lattice, "quad M6 bands",
           f"{len(quad_bands)} bands, {len(found['in_band'])} shapes inside" +
           (f": {some(found['in_band'])}" if found["in_band"] else "") +
           (f"; off the lattice: {some(off_lattice)}" if off_lattice else ""))
    report(not found["power_only"], "quad M8 and M9 power only",
           f"{len(found['power_only'])} signal shapes on M8, M9, V7 or V8" +
           (f": {some(found['power_only'])}" if found["power_only"] else ""))
    check_layers("quad", found, *QUAD_LAYERS)
    quad_cells = slvt_share("quad", quad)

# whole block, every partition counted
if pipe is not None and quad is not None and pipe_cells[1] and quad_cells[1]:
    slvt = quad_cells[0] + PARTITIONS * pipe_cells[0]
    cells = quad_cells[1] + PARTITIONS * pipe_cells[1]
    share = 100.0 * slvt / cells
    report(share <= SLVT_LIMIT, "block slvt", f"{slvt} of {cells} cells, {share:.1f}% (at most {SLVT_LIMIT}%)")

finish()
