"""Count the distinct 10 um windows that the sign-off's DRC draws checked.

Each drawn window is streamed as drc/windowN.gds: its cells' shapes, flat,
with the context that reaches a little past the window, and the die's
outline. The die is cut into the fewest equal windows of at most 10 um on
each axis (30 x 22 of 9.91 x 9.55 um on a die of 297.216 x 210.06 um). A
file's window is the one that the largest share of its shapes touches, each
window widened by the context's 0.6 um; the file fails unless that share is
at least 90%. The centre of the small shapes alone, used before, fell one
column or row off in sparse windows near the die's edges.
Run with a Python that has the klayout module; tests/cases/drc_windows_cases.sh
shows the count refusing a file that no one window holds.
"""

import argparse
import glob
import math
import os
import sys

import klayout.db as db

WINDOW_UM = 10.0
MARGIN_UM = 0.61
SHARE = 0.9


def window_of(path):
    layout = db.Layout()
    layout.read(path)
    top = layout.top_cell()
    die = top.dbbox()
    columns = math.ceil(die.width() / WINDOW_UM - 1e-6)
    rows = math.ceil(die.height() / WINDOW_UM - 1e-6)
    width = die.width() / columns
    height = die.height() / rows
    touches = {}
    shapes = 0
    for index in layout.layer_indexes():
        for shape in top.shapes(index).each():
            bounds = shape.dbbox()
            if bounds == die:
                continue
            shapes += 1
            first_column = max(0, math.ceil((bounds.left - die.left - MARGIN_UM) / width - 1))
            last_column = min(columns - 1, math.floor((bounds.right - die.left + MARGIN_UM) / width))
            first_row = max(0, math.ceil((bounds.bottom - die.bottom - MARGIN_UM) / height - 1))
            last_row = min(rows - 1, math.floor((bounds.top - die.bottom + MARGIN_UM) / height))
            for column in range(first_column, last_column + 1):
                for row in range(first_row, last_row + 1):
                    touches[column, row] = touches.get((column, row), 0) + 1
    if not touches:
        raise ValueError(f"no shapes in {path}")
    window, count = max(touches.items(), key=lambda item: (item[1], item[0]))
    if count < SHARE * shapes:
        raise ValueError(f"no window holds {SHARE:.0%} of the shapes in {path}: "
                         f"{count} of {shapes} in {window}, the most")
    return window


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
        windows = set()
        for path in files:
            try:
                windows.add(window_of(path))
            except ValueError as error:
                print(f"FAIL {folder}: {error}")
                status = 1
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
