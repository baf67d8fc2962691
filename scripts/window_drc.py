"""Run the flow's DRC deck on one 10 um window of two layouts and compare the markers.

This stands in for a sign-off draw that never reaches a window: the window
and a margin round it are cut from the layout before a change and from the
layout after it, the deck runs on each cut, and the check fails when any
rule has more markers after the change than before, or when a run gives no
report. Windows are the die's equal parts of at most 10 um, as in
scripts/drc_windows.py. Run with a Python that has the klayout module.
"""

import argparse
import math
import os
import subprocess
import sys
import xml.etree.ElementTree as ElementTree

import klayout.db as db

WINDOW_UM = 10.0


def cut(gds, box, output):
    layout = db.Layout()
    layout.read(gds)
    top = layout.top_cell()
    clip = layout.clip(top.cell_index(), box)
    layout.cell(clip).name = top.name + "_window"
    options = db.SaveLayoutOptions()
    options.select_cell(clip)
    layout.write(output, options)
    return layout.cell(clip).name


def markers(report):
    if not os.path.exists(report):
        raise SystemExit(f"FAIL window drc: no report {report}")
    counts = {}
    root = ElementTree.parse(report).getroot()
    for item in root.iter("item"):
        category = item.findtext("category", "").strip("'")
        counts[category] = counts.get(category, 0) + 1
    return counts


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--deck", required=True)
    parser.add_argument("--window", required=True, help="column,row")
    parser.add_argument("--margin", type=float, default=1.0, help="um round the window")
    parser.add_argument("--out", required=True)
    parser.add_argument("before", help="GDS before the change")
    parser.add_argument("after", help="GDS after the change")
    arguments = parser.parse_args()

    os.makedirs(arguments.out, exist_ok=True)
    layout = db.Layout()
    layout.read(arguments.after)
    die = layout.top_cell().dbbox()
    columns = math.ceil(die.width() / WINDOW_UM - 1e-6)
    rows = math.ceil(die.height() / WINDOW_UM - 1e-6)
    column, row = (int(value) for value in arguments.window.split(","))
    width = die.width() / columns
    height = die.height() / rows
    window = db.DBox(die.left + column * width, die.bottom + row * height,
                     die.left + (column + 1) * width, die.bottom + (row + 1) * height)
    box = window.enlarged(arguments.margin, arguments.margin)
    print(f"window ({column}, {row}) of {columns} x {rows}: {window}, cut with {arguments.margin} um round it")

    counts = {}
    for name, gds in (("before", arguments.before), ("after", arguments.after)):
        piece = os.path.abspath(os.path.join(arguments.out, f"{name}.gds"))
        cell = cut(gds, box, piece)
        report = os.path.abspath(os.path.join(arguments.out, f"{name}.lyrdb"))
        if os.path.exists(report):
            os.remove(report)
        with open(os.path.join(arguments.out, f"{name}.log"), "w") as log:
            subprocess.run(["klayout", "-b", "-r", arguments.deck, "-rd", f"in_gds={piece}",
                            "-rd", f"report_file={report}", "-rd", f"top_cell={cell}"],
                           stdout=log, stderr=subprocess.STDOUT, check=False)
        counts[name] = markers(report)
        print(f"{name}: {sum(counts[name].values())} markers in {len(counts[name])} rules ({gds})")

    status = 0
    for rule in sorted(set(counts["before"]) | set(counts["after"])):
        before = counts["before"].get(rule, 0)
        after = counts["after"].get(rule, 0)
        if after > before:
            print(f"FAIL window drc: {rule} has {after} markers after the change, {before} before")
            status = 1
        elif after != before:
            print(f"  {rule}: {after} markers after the change, {before} before")
    if status == 0:
        print(f"PASS window drc ({column}, {row}): no rule has more markers after the change")
    return status


if __name__ == "__main__":
    sys.exit(main())
