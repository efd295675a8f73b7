# ============================================================================
# drc_windows.py  Die windows that sign-off DRC runs covered
# ============================================================================

import argparse
import glob
import math
import os
import sys

import klayout.db as db

WINDOW_UM = 10.0

parser = argparse.ArgumentParser()
parser.add_argument("runs", nargs="+", help="sign-off output folders, each with drc/window*.gds")
args = parser.parse_args()


# A window's GDS holds the whole die's rails, straps and boundary, and the
# shapes of the cells and wires that the window clips. Layers whose shapes
# span under two windows give its place.
def window_of(path):
    layout = db.Layout()
    layout.read(path)
    top = layout.top_cell()
    die = top.dbbox()
    boxes = []
    for index in layout.layer_indexes():
        box = top.dbbox_per_layer(index)
        if box.empty() or box.width() > 2 * WINDOW_UM or box.height() > 2 * WINDOW_UM:
            continue
        boxes.append(box)
    if not boxes:
        raise SystemExit(f"drc_windows: no clipped shapes in {path}")
    # Most layers are clipped at the window's edges, so the median of their
    # extents is the window with its halo, where a sparse layer is not.
    def median(values):
        return sorted(values)[len(values) // 2]
    local = db.DBox(median([box.left for box in boxes]), median([box.bottom for box in boxes]),
                    median([box.right for box in boxes]), median([box.top for box in boxes]))
    # The die is cut into as many equal windows as windows of 10 um fit.
    columns = math.ceil(die.width() / WINDOW_UM - 1e-6)
    rows = math.ceil(die.height() / WINDOW_UM - 1e-6)
    centre = local.center()
    column = int((centre.x - die.left) // (die.width() / columns))
    row = int((centre.y - die.bottom) // (die.height() / rows))
    return column, row, columns * rows


covered = set()
total = None
for run in args.runs:
    files = sorted(glob.glob(os.path.join(run, "drc", "window*.gds")))
    if not files:
        raise SystemExit(f"drc_windows: {run} holds no DRC windows")
    windows = set()
    for path in files:
        column, row, total = window_of(path)
        windows.add((column, row))
    if len(windows) != len(files):
        raise SystemExit(f"drc_windows: {run} holds {len(files)} windows, placed at {len(windows)} places")
    print(f"{run}: {len(windows)} windows, {len(windows - covered)} not covered before")
    covered |= windows
    print("  " + " ".join(f"{column},{row}" for column, row in sorted(windows)))

print(f"drc_windows: {len(covered)} of {total} windows covered by {len(args.runs)} runs")
sys.exit(0)
