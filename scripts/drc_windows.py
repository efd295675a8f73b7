#!/usr/bin/env python3
# ============================================================================
# drc_windows.py  Die windows that sign-off DRC runs covered
# ============================================================================

import argparse
import glob
import json
import math
import os
import re
import sys

import klayout.db as db

WINDOW_UM = 10.0
# Via layers V1 to V8 of the kit's GDS. V0 is drawn inside the cells, which
# a window keeps whole, so it reaches past the window's edge.
VIA_LAYERS = (21, 25, 35, 45, 55, 65, 75, 85)
# Farthest that a window's vias may reach past its box (um): the sign-off's
# halo of about 0.6 um and a via's own size
REACH_UM = 1.0
SAMPLE = re.compile(r"the deck ran on (\d+) of the die's (\d+) windows")


def fail(message):
    print(f"drc_windows: FAIL {message}")
    sys.exit(1)


# ============================================================================
# Die and sample as the run states them
# ============================================================================

def die_of(run):
    path = os.path.join(run, "layout", "final.def")
    if not os.path.exists(path):
        fail(f"{run} holds no layout/final.def, which gives the die")
    units = None
    with open(path) as handle:
        for line in handle:
            found = re.match(r"\s*UNITS DISTANCE MICRONS (\d+)", line)
            if found:
                units = int(found.group(1))
            found = re.match(r"\s*DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", line)
            if found and units:
                x0, y0, x1, y1 = (int(value) / units for value in found.groups())
                return db.DBox(x0, y0, x1, y1)
            if line.startswith("COMPONENTS"):
                break
    fail(f"{path} states no UNITS and rectangular DIEAREA ahead of its components")


def sample_of(run):
    path = os.path.join(run, "report.json")
    if not os.path.exists(path):
        fail(f"{run} holds no report.json")
    with open(path) as handle:
        notes = json.load(handle).get("checks", {}).get("drc", {}).get("notes", [])
    for note in notes:
        found = SAMPLE.search(note)
        if found:
            return int(found.group(1)), int(found.group(2))
    fail(f"{path} states no sample of the die's windows in its drc notes")


# ============================================================================
# Place of one window
# ============================================================================

# The window's vias are those that touch the window and its halo, so their
# extent is the window's box widened by the halo. The place is the one grid
# window whose box, widened by REACH_UM, holds that extent. None, or more
# than one, fails.
def window_of(path, die, columns, rows):
    options = db.LoadLayoutOptions()
    layers = db.LayerMap()
    for index, layer in enumerate(VIA_LAYERS):
        layers.map(db.LayerInfo(layer, 0), index)
    options.set_layer_map(layers, False)
    layout = db.Layout()
    layout.read(path, options)
    top = layout.top_cell()
    vias = db.DBox()
    for index in layout.layer_indexes():
        box = top.dbbox_per_layer(index)
        if not box.empty():
            vias += box
    if vias.empty():
        fail(f"{path} holds no via shapes to place it by")

    width = die.width() / columns
    height = die.height() / rows
    places = [(column, row) for column in range(columns) for row in range(rows)
              if die.left + column * width - REACH_UM <= vias.left
              and vias.right <= die.left + (column + 1) * width + REACH_UM
              and die.bottom + row * height - REACH_UM <= vias.bottom
              and vias.top <= die.bottom + (row + 1) * height + REACH_UM]
    if len(places) != 1:
        fail(f"{path}: its vias span {vias}, which {len(places)} windows of {width:.3f} x {height:.3f} um "
             f"hold within {REACH_UM} um")
    column, row = places[0]
    reach = max(die.left + column * width - vias.left, vias.right - die.left - (column + 1) * width,
                die.bottom + row * height - vias.bottom, vias.top - die.bottom - (row + 1) * height)
    return column, row, reach


# ============================================================================
# Runs
# ============================================================================

parser = argparse.ArgumentParser(description="Count the die windows that sign-off DRC runs covered.")
parser.add_argument("runs", nargs="+", help="sign-off output folders, each with drc/window*.gds")
arguments = parser.parse_args()

covered = set()
grid = None
widest = 0.0
for run in arguments.runs:
    files = sorted(glob.glob(os.path.join(run, "drc", "window*.gds")),
                   key=lambda path: (len(path), path))
    if not files:
        fail(f"{run} holds no DRC windows")
    sampled, total = sample_of(run)
    if sampled != len(files):
        fail(f"{run} states {sampled} windows and holds {len(files)} window files")
    die = die_of(run)
    columns = math.ceil(die.width() / WINDOW_UM - 1e-6)
    rows = math.ceil(die.height() / WINDOW_UM - 1e-6)
    if columns * rows != total:
        fail(f"{run}'s die {die} gives {columns} x {rows} windows, where the run states {total}")
    if grid is not None and grid != (die, columns, rows):
        fail(f"{run}'s die {die} is not that of {arguments.runs[0]}")
    grid = (die, columns, rows)

    places = {}
    for path in files:
        column, row, reach = window_of(path, die, columns, rows)
        widest = max(widest, reach)
        if (column, row) in places:
            fail(f"{os.path.basename(places[(column, row)])} and {os.path.basename(path)} of {run} "
                 f"stand at one place, window {column},{row}")
        places[(column, row)] = path
    windows = set(places)
    print(f"{run}: {len(windows)} windows, {len(windows - covered)} not covered before")
    covered |= windows
    print("  " + " ".join(f"{column},{row}" for column, row in sorted(windows)))

die, columns, rows = grid
print(f"drc_windows: die {die.width():.2f} x {die.height():.2f} um in {columns} x {rows} windows, "
      f"vias up to {widest:.3f} um past their window")
print(f"drc_windows: {len(covered)} of {columns * rows} windows covered by {len(arguments.runs)} runs")
