import argparse
import os
import re
import sys

import klayout.db as db

parser = argparse.ArgumentParser(description="read a hand-off GDS back")
parser.add_argument("--gds", required=True)
parser.add_argument("--top", required=True, help="expected top cell")
parser.add_argument("--empty", nargs="*", default=[], help="cells known to ship no layout")
parser.add_argument("--lef", help="abstract whose size the top cell must have")
args = parser.parse_args()

if not os.path.exists(args.gds):
    print(f"FAIL gds {args.top}: cannot run: {args.gds} is missing")
    sys.exit(2)

layout = db.Layout()
try:
    layout.read(args.gds)
except RuntimeError as error:
    print(f"FAIL gds {args.top}: cannot read {os.path.basename(args.gds)}: {error}")
    sys.exit(1)

faults = []
tops = [cell.name for cell in layout.top_cells()]
if tops != [args.top]:
    faults.append(f"top cells {', '.join(tops) or 'none'}, expected {args.top}")

top = layout.cell(args.top)
empty = []
if top is not None:
    # every cell under the top must hold shapes or instances
    for index in top.called_cells():
        cell = layout.cell(index)
        if cell.is_ghost_cell() or cell.is_empty():
            empty.append(cell.name)
    levels = top.hierarchy_levels()
    box = top.dbbox()
    print(f"{args.top}: {len(tops)} top cell, {len(list(top.called_cells()))} cells below it, "
          f"hierarchy depth {levels}, bounding box {box.width():.3f} x {box.height():.3f} um")
    if args.lef:
        size = re.search(rf"MACRO {args.top}\n.*?SIZE ([\d.]+) BY ([\d.]+)", open(args.lef).read(), re.S)
        if size is None:
            faults.append(f"{os.path.basename(args.lef)} gives no size for {args.top}")
        elif abs(box.width() - float(size.group(1))) > 0.001 or abs(box.height() - float(size.group(2))) > 0.001:
            faults.append(f"bounding box differs from the abstract's {size.group(1)} x {size.group(2)} um")

unexpected = sorted(set(empty) - set(args.empty))
known = sorted(set(empty) & set(args.empty))
if unexpected:
    faults.append(f"empty cells with no layout: {', '.join(unexpected)}")
print(f"known empty cells (macros that ship no layout): {', '.join(known) or 'none'}")

if faults:
    for fault in faults:
        print(f"  {fault}")
    print(f"FAIL gds {args.top}: {len(faults)} faults")
    sys.exit(1)
print(f"pass gds {args.top}")
