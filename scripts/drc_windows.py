"""Count the distinct 10 um windows that the sign-off's DRC draws checked.

Each drawn window is streamed as drc/windowN.gds: its cells' shapes, flat,
with the context that reaches a little past the window. The window is found
as the 10 um grid square under the centre of the window's small shapes (cuts,
pins and cell pieces under 2 um), since long wires run on past it.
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
    for index in layout.layer_indexes():
        for shape in top.shapes(index).each():
            bounds = shape.dbbox()
            if bounds.width() < SMALL_UM and bounds.height() < SMALL_UM:
                box += bounds
    if box.empty():
        raise SystemExit(f"drc windows: no small shapes in {path}")
    centre = box.center()
    return (math.floor(centre.x / WINDOW_UM), math.floor(centre.y / WINDOW_UM))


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
