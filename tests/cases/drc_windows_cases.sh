#!/usr/bin/env bash
# scripts/drc_windows.py on two made-up draws of the top's die (297.216 x
# 210.06 um): one window file whose shapes lie in window (3, 2), which the
# count must place there, and one whose shapes are split between two windows
# far apart, which it must refuse. Needs a Python with the klayout module
# (PYTHON, default python3).
set -u
root=$(cd "$(dirname "$0")/../.." && pwd)
python=${PYTHON:-python3}
work=$(mktemp -d)
trap 'rm -rf "$work"' EXIT
mkdir -p "$work/good/drc" "$work/split/drc"
"$python" - "$work" <<'PYTHON'
import sys

import klayout.db as db

work = sys.argv[1]


def draw(path, boxes):
    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("window")
    outline = layout.layer(235, 0)
    metal = layout.layer(19, 0)
    top.shapes(outline).insert(db.DBox(0, 0, 297.216, 210.06))
    for box in boxes:
        top.shapes(metal).insert(db.DBox(*box))
    layout.write(path)


# window (3, 2) spans x 29.72 to 39.63 and y 19.10 to 28.65 um
inside = [(30.0 + 0.5 * i, 20.0 + 0.4 * j, 30.2 + 0.5 * i, 20.1 + 0.4 * j) for i in range(18) for j in range(20)]
context = [(39.7, 25.0, 40.1, 25.1)]
draw(f"{work}/good/drc/window0.gds", inside + context)
far = [(x1 + 150.0, y1 + 100.0, x2 + 150.0, y2 + 100.0) for x1, y1, x2, y2 in inside]
draw(f"{work}/split/drc/window0.gds", inside[:200] + far[:200])
PYTHON
good=$(cd "$work" && "$python" "$root/scripts/drc_windows.py" --expect 1 good 2>&1)
good_status=$?
placed=$("$python" -c 'import sys; sys.path.insert(0, sys.argv[1]); from drc_windows import window_of; print(window_of(sys.argv[2]))' \
  "$root/scripts" "$work/good/drc/window0.gds" 2>&1)
split=$(cd "$work" && "$python" "$root/scripts/drc_windows.py" split 2>&1)
split_status=$?
echo "$good"
echo "good/drc/window0.gds: window $placed"
echo "$split"
if [ "$good_status" -eq 0 ] && echo "$good" | grep -q '^good: 1 windows drawn, 1 distinct' \
    && [ "$placed" = "(3, 2)" ] && [ "$split_status" -ne 0 ] && echo "$split" | grep -q '^FAIL split: no window holds 90% of the shapes'; then
  echo "PASS: the window count places a window file and refuses one that no window holds"
  exit 0
fi
echo "FAIL: the window count misplaced or accepted a window file (status $good_status, $split_status)"
exit 1
