#!/usr/bin/env python3
# ----------------------------------------------------------------------
# drc_windows.py   Distinct DRC windows over several sign-off runs
# ----------------------------------------------------------------------

import argparse
import glob
import os
import sys

import klayout.db as db

parser = argparse.ArgumentParser()
parser.add_argument("runs", nargs="+", help="sign-off output folders of drc runs")
parser.add_argument("--changed", nargs=2, metavar=("START_DEF", "FINAL_DEF"),
                    help="also count the windows that a changed wire, via or patch crosses")
parser.add_argument("--grid", nargs=2, type=int, default=(31, 16), metavar=("COLUMNS", "ROWS"),
                    help="windows across and up the die")
args = parser.parse_args()

# A window is known by the extent and shape count of each layer in its
# clipped GDS, which is the same for the same window in every run.
def signature(path):
    layout = db.Layout()
    layout.read(path)
    top = layout.top_cell()
    parts = []
    for index in layout.layer_indexes():
        region = db.Region(top.begin_shapes_rec(index))
        if region.is_empty():
            continue
        info = layout.get_info(index)
        box = region.bbox()
        parts.append((info.layer, info.datatype, box.left, box.bottom, box.right, box.top, region.count()))
    return tuple(sorted(parts))

seen = {}
for run in args.runs:
    windows = sorted(glob.glob(os.path.join(run, "drc", "window*.gds")))
    if not windows:
        sys.exit(f"drc_windows: no window GDS in {run}/drc")
    keys = {signature(path) for path in windows}
    new = len(keys - set(seen))
    for key in keys:
        seen.setdefault(key, run)
    print(f"{run}: {len(windows)} windows, {len(keys)} distinct, {new} not in an earlier run")

print(f"total: {len(seen)} distinct windows")

if not args.changed:
    sys.exit(0)

# ----------------------------------------------------------------------
# Changed windows
# ----------------------------------------------------------------------

import re
sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import metal_frozen

start_path, final_path = args.changed
die = re.search(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", open(final_path).read(), re.M)
units = re.search(r"^UNITS DISTANCE MICRONS (\d+)", open(final_path).read(), re.M)
if not die or not units:
    sys.exit(f"drc_windows: no DIEAREA or UNITS in {final_path}")
x0, y0, x1, y1 = (int(value) / int(units.group(1)) for value in die.groups())
columns, rows = args.grid
width = (x1 - x0) / columns
height = (y1 - y0) / rows

def cell(x, y):
    return (min(columns - 1, max(0, int((x - x0) // width))), min(rows - 1, max(0, int((y - y0) // height))))

# A window's place is the centre of the layers whose shapes it clips, the
# die-wide ones aside.
drawn = set()
for run in args.runs:
    for path in glob.glob(os.path.join(run, "drc", "window*.gds")):
        layout = db.Layout()
        layout.read(path)
        top = layout.top_cell()
        centres = []
        for index in layout.layer_indexes():
            region = db.Region(top.begin_shapes_rec(index))
            if region.is_empty():
                continue
            box = region.bbox().to_dtype(layout.dbu)
            if box.width() < 2 * width and box.height() < 2 * height:
                centres.append(box.center())
        if not centres:
            sys.exit(f"drc_windows: no clipped layer in {path}")
        centres.sort(key=lambda point: (point.x, point.y))
        middle = centres[len(centres) // 2]
        drawn.add(cell(middle.x, middle.y))

# Points of every routed piece that differs between the two layouts, each
# segment walked from end to end
start = metal_frozen.sections(start_path)
final = metal_frozen.sections(final_path)
changed = set()
scale = int(units.group(1))
for kind in ("SPECIALNETS", "NETS"):
    before = metal_frozen.pieces(start[kind], {})
    after = metal_frozen.pieces(final[kind], {})
    for net in set(before) | set(after):
        old = before.get(net, metal_frozen.collections.Counter())
        new = after.get(net, metal_frozen.collections.Counter())
        difference = (old - new) + (new - old)
        for part, _ in difference:
            points = []
            last = [None, None]
            for x, y in re.findall(r"\(\s*(-?\d+|\*)\s+(-?\d+|\*)(?:\s+-?\d+)?\s*\)", part.split("RECT")[0]):
                last = [int(x) / scale if x != "*" else last[0], int(y) / scale if y != "*" else last[1]]
                points.append(tuple(last))
            for (ax, ay), (bx, by) in zip(points, points[1:] or points):
                steps = max(1, int(max(abs(bx - ax) / width, abs(by - ay) / height) * 4))
                for step in range(steps + 1):
                    changed.add(cell(ax + (bx - ax) * step / steps, ay + (by - ay) * step / steps))
if not changed:
    sys.exit("drc_windows: no changed wire between the two layouts")
undrawn = sorted(changed - drawn)
print(f"changed: {len(changed)} windows of {columns} x {rows} that a changed wire crosses, "
      f"{len(changed & drawn)} of them drawn, {len(undrawn)} not drawn")
for column, row in undrawn:
    print(f"  not drawn: window at x {x0 + column * width:.1f} to {x0 + (column + 1) * width:.1f} um, "
          f"y {y0 + row * height:.1f} to {y0 + (row + 1) * height:.1f} um")
