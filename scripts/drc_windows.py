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
