"""Count the distinct 10 um windows that the sign-off's DRC draws checked.

Each drawn window is streamed as drc/windowN.gds: its cells' shapes, flat,
with the context that reaches a little past the window, and the die's
outline. The die is cut into the fewest equal windows of at most 10 um on
each axis (30 x 22 of 9.91 x 9.55 um on a die of 297.216 x 210.06 um). Long
wires run on past a window, so it is found under the centre of its small
shapes (cuts, pins and cell pieces under 2 um).
Run with a Python that has the klayout module.
"""

import argparse
import glob
import math
import os
import sys

import klayout.db as db

WINDOW_UM = 10.0
SMALL_UM = 2.0


def window_of(path):
    layout = db.Layout()
    layout.read(path)
    top = layout.top_cell()
    box = db.DBox()
    die = top.dbbox()
    for index in layout.layer_indexes():
        for shape in top.shapes(index).each():
            bounds = shape.dbbox()
            if bounds.width() < SMALL_UM and bounds.height() < SMALL_UM:
                box += bounds
    if box.empty():
        raise SystemExit(f"drc windows: no small shapes in {path}")
    centre = box.center()
    columns = math.ceil(die.width() / WINDOW_UM - 1e-6)
    rows = math.ceil(die.height() / WINDOW_UM - 1e-6)
    column = min(columns - 1, max(0, math.floor((centre.x - die.left) / (die.width() / columns))))
    row = min(rows - 1, max(0, math.floor((centre.y - die.bottom) / (die.height() / rows))))
    return (column, row)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--expect", type=int, action="append", default=[],
                        help="windows that each run reports it drew, in the order of the folders")
    parser.add_argument("folders", nargs="+", help="sign-off output folders, each with drc/window*.gds")
    arguments = parser.parse_args()

    seen = set()
    status = 0
    for number, folder in enumerate(arguments.folders):
        files = sorted(glob.glob(os.path.join(folder, "drc", "window*.gds")))
        if not files:
            print(f"FAIL {folder}: no drawn windows")
            status = 1
            continue
        windows = {window_of(path) for path in files}
        new = windows - seen
        seen |= windows
        line = f"{folder}: {len(files)} windows drawn, {len(windows)} distinct, {len(new)} not in an earlier draw"
        if number < len(arguments.expect) and len(windows) != arguments.expect[number]:
            line += f"; FAIL, the run reports {arguments.expect[number]}"
            status = 1
        print(line)
    print(f"{len(seen)} distinct windows in all")
    return status


if __name__ == "__main__":
    sys.exit(main())
