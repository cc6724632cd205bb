import argparse
import csv
import json
import re
import sys
import tomllib
from pathlib import Path

import klayout.db as kdb
import numpy
import odb

from ir_sum import LIMIT, RAILS, SCALE, SHARES, drops
from picture import HOLLOW, Picture

# usage: openroad -python scripts/ir_maps.py --pipe-run RUN --quad-run RUN [folders and outputs]
parser = argparse.ArgumentParser()
parser.add_argument("--pipe", default="build/signoff/telemetry_pipe", help="the partition's sign-off folder")
parser.add_argument("--quad", default="build/signoff/telemetry_quad", help="the top's sign-off folder")
parser.add_argument("--pipe-run", required=True)
parser.add_argument("--quad-run", required=True)
parser.add_argument("--landings", default="flow/pipe/landings.toml", help="the partition's feed points")
parser.add_argument("--images", default="doc/images")
parser.add_argument("--table", default="doc/ir_figures.inc")
arguments = parser.parse_args()

# ten classes from blue to red
PALETTE = [0x313695, 0x4575b4, 0x74add1, 0xabd9e9, 0xe0f3f8, 0xfee090, 0xfdae61, 0xf46d43, 0xd73027, 0xa50026]
WORST_PLACES = 3

# map bin and the distance that keeps the worst places apart, in um
BIN = {"partition": 0.5, "top": 2.0}
APART = {"partition": 5.0, "top": 10.0}


def fail(message):
    sys.exit(f"FAIL ir maps: {message}")


# worst drop and place of each rail, as the ir check's items state them
def rail_items(level, folder):
    report = json.loads((folder / "report.json").read_text())
    items = {}
    for item in report["checks"]["ir"].get("items", []):
        match = re.fullmatch(r"drop/(\w+)", item.get("name", ""))
        if not match:
            continue
        text = re.fullmatch(r"([\d.]+) % \(at most ([\d.]+)\), ([\d.]+) mV at (\S+) \(([-\d.]+), ([-\d.]+)\)",
                            item.get("text", ""))
        if text is None:
            fail(f"{level}: cannot read the worst place of {match.group(1)} from {item.get('text')!r}")
        percent, _, millivolts, where, x, y = text.groups()
        items[match.group(1)] = {"percent": float(percent), "mv": float(millivolts), "where": where,
                                 "x": float(x), "y": float(y)}
    power = report.get("figures", {}).get("power_mw")
    total = next((item["text"] for item in report["checks"].get("power", {}).get("items", [])
                  if item.get("name") == "total"), None)
    window = next((note for note in report["checks"].get("power", {}).get("notes", [])
                   if note.startswith("activity is counted from")), None)
    if power is None or total is None or window is None:
        fail(f"{level}: {folder / 'report.json'} has no power figure, total or activity window")
    return items, power, total, window


# every pin of the rail with its drop in mV, from the ir check's voltage file
def pin_drops(folder, rail, volts):
    path = folder / "ir" / f"{rail}.voltage.csv"
    if not path.is_file():
        fail(f"{path} is missing")
    names, xs, ys, values = [], [], [], []
    with open(path) as stream:
        reader = csv.reader(stream)
        if next(reader, None) != ["Instance", "Terminal", "Layer", "X location", "Y location", "Voltage"]:
            fail(f"{path} does not have the columns of a voltage file")
        for instance, _, _, x, y, voltage in reader:
            names.append(instance)
            xs.append(float(x))
            ys.append(float(y))
            values.append(float(voltage))
    if not names:
        fail(f"{path} holds no pin")
    values = numpy.array(values)
    drop = (volts - values if rail == "VDD" else values) * 1e3
    return names, numpy.array(xs), numpy.array(ys), drop


# the worst pins, one per neighbourhood, without fill and taps
def worst_places(names, xs, ys, drop, block, apart):
    places = []
    for index in numpy.argsort(-drop):
        name = names[index]
        if name.startswith(("FILLER", "TAP")):
            continue
        if any(abs(xs[index] - x) < apart and abs(ys[index] - y) < apart for _, _, x, y, _ in places):
            continue
        inst = block.findInst(name)
        master = inst.getMaster().getName() if inst else "?"
        places.append((drop[index], name, xs[index], ys[index], master))
        if len(places) == WORST_PLACES:
            break
    return places


def colour_class(value, scale):
    return min(int(value / scale * len(PALETTE)), len(PALETTE) - 1)


# Each level is read into a database of its own, because a session's main
# database can be read only once.
def read_database(folder):
    database = folder / "layout" / "final.odb"
    if not database.is_file():
        fail(f"{database} is missing")
    handle = odb.read_db(odb.dbDatabase.create(), str(database))
    if handle is None or handle.getChip() is None:
        fail(f"{database} cannot be read")
    return handle


def level_map(level, design_name, run, folder, block, items, sources, out):
    dbu = block.getDbUnitsPerMicron()
    die = block.getDieArea()
    x0, y0, x1, y1 = die.xMin() / dbu, die.yMin() / dbu, die.xMax() / dbu, die.yMax() / dbu
    width, height = x1 - x0, y1 - y0
    volts = round(items["VDD"]["mv"] / items["VDD"]["percent"] / 10, 2)

    # bins of whole row pairs
    pair = 2 * block.getRows()[0].getSite().getHeight() / dbu
    bin_size = pair * max(round(BIN[level] / pair), 1)

    # panels side by side for the partition, one above the other for the top
    across = width < 2 * height
    gap = 0.08 * min(width, height)
    offsets = {"VDD": (0.0, 0.0), "VSS": (width + gap, 0.0) if across else (0.0, -(height + gap))}

    picture = Picture()
    labels = picture.layer(0xffffff)
    label_ground = picture.layer(0xffffff)
    marks = picture.layer(0xffffff, frame=0x000000, dither=HOLLOW, line_width=3)
    feeds = picture.layer(0x000000)
    landings = picture.layer(0xffffff, frame=0x000000, dither=HOLLOW, line_width=1)
    edges = picture.layer(0xffffff, frame=0x000000, dither=HOLLOW, line_width=1)
    classes = [picture.layer(colour) for colour in PALETTE]
    blank = picture.layer(0xf4f4f4)

    pins = {rail: pin_drops(folder, rail, volts) for rail in RAILS}
    scale = max(numpy.ceil(max(pins[rail][3].max() for rail in RAILS) * 2) / 2, 0.5)
    blocks = [inst for inst in block.getInsts() if inst.getMaster().isBlock()]
    hierarchical = {inst.getName() for inst in blocks if not inst.getMaster().getName().startswith("fake")}
    rails = {}
    for rail in RAILS:
        names, xs, ys, drop = pins[rail]
        worst = drop.max()
        if abs(worst - items[rail]["mv"]) > 0.01:
            fail(f"{level} {rail}: the voltage file's worst {worst:.2f} mV is not the report's {items[rail]['mv']} mV")
        dx, dy = offsets[rail]
        picture.box(blank, x0 + dx, y0 + dy, x1 + dx, y1 + dy)

        # worst drop in each bin, the partitions of the top apart
        cells = numpy.array([name not in hierarchical for name in names])
        columns = int(numpy.ceil(width / bin_size))
        rows = int(numpy.ceil(height / bin_size))
        grid = numpy.full((columns, rows), -1.0)
        # pins sit on the rails, which lie on bin edges, so a little is added to keep each in one bin
        column = numpy.clip(((xs - x0) / bin_size + 1e-6).astype(int), 0, columns - 1)
        row = numpy.clip(((ys - y0) / bin_size + 1e-6).astype(int), 0, rows - 1)
        numpy.maximum.at(grid, (column[cells], row[cells]), drop[cells])
        for region_index, layer in enumerate(classes):
            region = kdb.Region()
            for i, j in zip(*numpy.nonzero((grid >= 0) & (numpy.minimum(
                    (grid / scale * len(PALETTE)).astype(int), len(PALETTE) - 1) == region_index))):
                region.insert(kdb.DBox(x0 + dx + i * bin_size, y0 + dy + j * bin_size,
                                       min(x0 + (i + 1) * bin_size, x1) + dx,
                                       min(y0 + (j + 1) * bin_size, y1) + dy).to_itype(0.001))
            picture.region(layer, region.merged())

        # macros and partitions
        nodes = {}
        for inst in blocks:
            box = inst.getBBox()
            corners = (box.xMin() / dbu + dx, box.yMin() / dbu + dy, box.xMax() / dbu + dx, box.yMax() / dbu + dy)
            picture.box(edges, *corners)
            if inst.getName() in hierarchical:
                value = drop[names.index(inst.getName())]
                nodes[inst.getName()] = value
                picture.box(classes[colour_class(value, scale)], *corners)
                label = f"{inst.getName()} {value:.2f} mV"
                centre_x, centre_y = (corners[0] + corners[2]) / 2, (corners[1] + corners[3]) / 2
                half = (len(label) * 7 / 2 + 4) / pixels_per_micron(width, height, across, gap)
                picture.box(label_ground, centre_x - half - 1, centre_y - 4, centre_x + half + 1, centre_y + 4)
                picture.text(labels, label, centre_x, centre_y, align="centre")

        # feed points and the worst place
        for left, lower, right_side, top in sources[rail]:
            picture.box(landings if right_side - left > 2 else feeds, left + dx, lower + dy, right_side + dx, top + dy)
        item = items[rail]
        size = 2.5 * bin_size
        picture.box(marks, item["x"] + dx - size, item["y"] + dy - size, item["x"] + dx + size, item["y"] + dy + size)
        picture.box(edges, x0 + dx, y0 + dy, x1 + dx, y1 + dy)
        picture.text(labels, f"{rail}: worst {item['mv']:.2f} mV ({item['percent']:.3f}%) at {item['where']} "
                     f"({item['x']:g}, {item['y']:g})", x0 + dx, y1 + dy + 0.04 * height)
        rails[rail] = {"places": worst_places(names, xs, ys, drop, block, APART[level]), "nodes": nodes}

    # title and legend
    bottom = y0 + min(offset[1] for offset in offsets.values())
    right = x1 + max(offset[0] for offset in offsets.values())
    picture.text(labels, f"{design_name}, run {run}: static drop at the peak workload, {volts:g} V at TT, "
                 f"estimate on typical-only macro views, "
                 f"share {SHARES[level]:g}% ({SHARES[level] * volts * 10:.1f} mV)", x0, y1 + 0.12 * height)
    step = (right - x0) / (len(PALETTE) + 1)
    for index, layer in enumerate(classes):
        left = x0 + index * step
        picture.box(layer, left, bottom - 0.12 * height, left + 0.3 * step, bottom - 0.06 * height)
        picture.text(labels, f"{index * scale / len(PALETTE):.2f}-{(index + 1) * scale / len(PALETTE):.2f}",
                     left + 0.35 * step, bottom - 0.09 * height)
    picture.text(labels, "mV", x0 + len(PALETTE) * step, bottom - 0.09 * height)

    window = kdb.DBox(x0 - 0.02 * width, bottom - 0.15 * height, right + 0.02 * width, y1 + 0.16 * height)
    picture.save(str(out), window, 1600 if across else 1800)
    return rails, bin_size


def pixels_per_micron(width, height, across, gap):
    return (1600 if across else 1800) / ((2 * width + gap if across else width) * 1.04)


def feed_points(path, net):
    try:
        table = tomllib.loads(Path(path).read_text())
    except (OSError, tomllib.TOMLDecodeError) as error:
        fail(f"cannot read {path} ({error})")
    points = table.get("power", {}).get("sources", {}).get(net)
    if not points:
        fail(f"{path} has no sources for {net}")
    return [(x - 0.3, y - 0.3, x + 0.3, y + 0.3) for _, x, y in points]


def bump_landings(block, net):
    term = block.findBTerm(net)
    if term is None:
        fail(f"the top has no pin {net}")
    dbu = block.getDbUnitsPerMicron()
    boxes = []
    for pin in term.getBPins():
        box = pin.getBBox()
        boxes.append((box.xMin() / dbu, box.yMin() / dbu, box.xMax() / dbu, box.yMax() / dbu))
    return boxes


# both levels' figures, as ir_sum.py reads them
folders = {"partition": Path(arguments.pipe), "top": Path(arguments.quad)}
runs = {"partition": arguments.pipe_run, "top": arguments.quad_run}
names = {"partition": "telemetry_pipe", "top": "telemetry_quad"}
percent = {level: drops(level, str(folder / "report.json")) for level, folder in folders.items()}
images = Path(arguments.images)
images.mkdir(parents=True, exist_ok=True)

results = {}
bins = {}
for level, folder in folders.items():
    items, power, total, window = rail_items(level, folder)
    database = read_database(folder)
    block = database.getChip().getBlock()
    if level == "partition":
        sources = {rail: feed_points(arguments.landings, rail) for rail in RAILS}
    else:
        sources = {rail: bump_landings(block, rail) for rail in RAILS}
    out = images / f"{names[level]}_ir.png"
    rails, bin_size = level_map(level, names[level], runs[level], folder, block, items, sources, out)
    places = {rail: rails[rail]["places"] for rail in RAILS}
    nodes = {rail: rails[rail]["nodes"] for rail in RAILS}
    results[level] = (items, power, total, window, places, nodes)
    bins[level] = bin_size
    print(f"ir maps: {level} {runs[level]}, {out}")

# the figures table
pipe_run, quad_run = runs["partition"], runs["top"]
text = [f".. generated by scripts/ir_maps.py from the sign-off results of runs {pipe_run} and {quad_run}, do not edit",
        "",
        ".. list-table:: Static drop at the peak workload, worst pin of each rail (estimates on typical-only macro views)",
        "   :header-rows: 1",
        "",
        "   * - level",
        "     - run",
        "     - power at peak",
        "     - rail",
        "     - worst drop",
        "     - share",
        "     - worst place"]
for level in ("top", "partition"):
    items, power, total, window, places, nodes = results[level]
    for rail in RAILS:
        item = items[rail]
        master = places[rail][0][4] if places[rail] and places[rail][0][1] == item["where"] else ""
        text += [f"   * - {level}",
                 f"     - {runs[level]}",
                 f"     - {power:.1f} mW",
                 f"     - {rail}",
                 f"     - {item['mv']:.2f} mV ({percent[level][rail]:.3f}%)",
                 f"     - {SHARES[level]:g}%",
                 f"     - ``{item['where']}``{f' ({master})' if master else ''} at ({item['x']:g}, {item['y']:g}) um"]

text += ["",
         f".. list-table:: Sum of both levels at {SCALE:g} times peak (estimates)",
         "   :header-rows: 1",
         "",
         "   * - rail",
         "     - top",
         "     - partition",
         "     - sum at peak",
         f"     - at {SCALE:g} times peak",
         "     - limit"]
for rail in RAILS:
    total_percent = percent["top"][rail] + percent["partition"][rail]
    text += [f"   * - {rail}",
             f"     - {percent['top'][rail]:.3f}%",
             f"     - {percent['partition'][rail]:.3f}%",
             f"     - {total_percent:.3f}%",
             f"     - {SCALE * total_percent:.3f}%",
             f"     - {LIMIT:g}%"]

text += ["",
         f".. list-table:: The {WORST_PLACES} worst places of each rail, one per neighbourhood, fill and taps left out",
         "   :header-rows: 1",
         "",
         "   * - level",
         "     - rail",
         "     - drop",
         "     - instance",
         "     - cell",
         "     - place (um)"]
for level in ("top", "partition"):
    for rail in RAILS:
        for drop, name, x, y, master in results[level][4][rail]:
            text += [f"   * - {level}",
                     f"     - {rail}",
                     f"     - {drop:.2f} mV",
                     f"     - ``{name}``",
                     f"     - {master}",
                     f"     - ({x:g}, {y:g})"]

items, power, total, window, places, nodes = results["top"]
node_range = {rail: (min(nodes[rail].values()), max(nodes[rail].values())) for rail in RAILS if nodes[rail]}
if len(node_range) != len(RAILS):
    fail("the top's voltage files hold no partition")
sources_of_power = []
for level in ("top", "partition"):
    total, window = results[level][2], results[level][3]
    run_match = re.search(r"on the run (\S+), mode (\S+), corner (\S+)", total)
    window_match = re.search(r"from ([\d.]+) to ([\d.]+) ns", window)
    if run_match is None or window_match is None:
        fail(f"{level}: cannot read the workload from {total!r} and {window!r}")
    sources_of_power.append(f"the bench run {run_match.group(1)} in mode {run_match.group(2)} at {run_match.group(3)}, "
                            f"with activity from {window_match.group(1)} to {window_match.group(2)} ns")
if sources_of_power[0] == sources_of_power[1]:
    workload = f"Both levels take their power from {sources_of_power[0]}."
else:
    workload = f"The top takes its power from {sources_of_power[0]}, and the partition from {sources_of_power[1]}."
text += ["",
         workload + " "
         f"The top's analysis takes each partition as one node, which lies {node_range['VDD'][0]:.2f} to "
         f"{node_range['VDD'][1]:.2f} mV below VDD and {node_range['VSS'][0]:.2f} to {node_range['VSS'][1]:.2f} mV "
         "above VSS.",
         "",
         f".. figure:: images/telemetry_quad_ir.png",
         "",
         f"   Static drop of the top at the peak workload (estimate), run {quad_run}, VDD above and VSS below: the worst drop "
         f"in each {bins['top']:g} um square of the top's own cells, each partition in the colour of its node, the bump "
         "landings of the rail outlined and the worst pin framed.",
         "",
         f".. figure:: images/telemetry_pipe_ir.png",
         "",
         f"   Static drop of the partition at the peak workload (estimate), run {pipe_run}, VDD on the left and VSS on the "
         f"right: the worst drop in each {bins['partition']:g} um square, the macros outlined, the feed points at the top's "
         "V6 landings as black squares and the worst pin framed.",
         ""]
Path(arguments.table).write_text("\n".join(text))
print(f"ir maps: {arguments.table}")
