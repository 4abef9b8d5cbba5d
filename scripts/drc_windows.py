#!/usr/bin/env python3
"""Counts the DRC windows that sign-off runs covered, alone and together."""
import glob
import sys

import pya

# Sign-off cuts the die into a grid of windows and runs the deck on a draw
# of them. A window's clip holds the shapes that touch it. Long wires reach
# out of it, but the small shapes (vias, cell pins) lie inside, so their
# extent names the window.
SMALL_UM = 2.0
COLUMNS, ROWS = int(sys.argv[1]), int(sys.argv[2])
runs = sys.argv[3:]

covered = {}
for run in runs:
    files = sorted(glob.glob(f"{run}/drc/window*.gds"))
    if not files:
        sys.exit(f"{run}: no window clips")
    windows = set()
    for path in files:
        layout = pya.Layout()
        layout.read(path)
        top = layout.top_cell()
        die = top.dbbox()
        overlap = pya.DBox()
        for layer in layout.layer_indexes():
            for shape in top.shapes(layer).each():
                box = shape.dbbox()
                if box.width() < SMALL_UM and box.height() < SMALL_UM:
                    overlap += box
        if overlap.empty():
            sys.exit(f"{path}: no shapes to place the window by")
        centre = overlap.center()
        windows.add((int(centre.x // (die.width() / COLUMNS)), int(centre.y // (die.height() / ROWS))))
    if len(windows) != len(files):
        sys.exit(f"{run}: {len(files)} clips fell into {len(windows)} windows")
    covered[run] = windows
    print(f"{run}: {len(windows)} windows")

union = set().union(*covered.values())
print(f"together: {len(union)} of {COLUMNS * ROWS} windows")
