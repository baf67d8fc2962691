"""List the DRC windows that an ECO changed, and which sign-off draws checked them.

The windows are the die's equal parts of at most 10 um on each axis, as in
scripts/drc_windows.py. A window is changed when it holds part of a cell that
the ECO added, removed, moved or gave another master (fill included), or part
of the wiring of a net whose routing differs from the start layout's.
"""

import argparse
import math
import re
import sys

WINDOW_UM = 10.0


def read_def(path):
    """Units, die, components (name -> (master, x, y, orient)) and net routing text."""
    units = None
    die = None
    components = {}
    nets = {}
    section = None
    current = None
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if words[0] == "UNITS" and len(words) > 3:
                units = int(words[3])
            elif words[0] == "DIEAREA":
                numbers = [int(value) for value in re.findall(r"-?\d+", line)]
                die = (min(numbers[0::2]), min(numbers[1::2]), max(numbers[0::2]), max(numbers[1::2]))
            elif words[0] in ("COMPONENTS", "NETS") and section is None:
                section = words[0]
            elif words[0] == "END" and len(words) > 1 and words[1] == section:
                section = None
                current = None
            elif section == "COMPONENTS" and words[0] == "-":
                match = re.search(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+)", line)
                if match:
                    components[words[1]] = (words[2], int(match.group(1)), int(match.group(2)), match.group(3))
                else:
                    components[words[1]] = (words[2], None, None, None)
            elif section == "NETS":
                if words[0] == "-":
                    current = words[1]
                    nets[current] = []
                if current is not None:
                    nets[current].append(line.strip())
    if units is None or die is None:
        raise SystemExit(f"eco windows: no UNITS or DIEAREA in {path}")
    return units, die, components, {name: "\n".join(text) for name, text in nets.items()}


def segments(text):
    """Wire segments of a net's routing, as pairs of points in DEF units."""
    result = []
    for statement in re.split(r"\+ ROUTED|\bNEW\b", text):
        points = []
        for x, y in re.findall(r"\(\s*(-?\d+|\*)\s+(-?\d+|\*)(?:\s+-?\d+)?\s*\)", statement):
            last = points[-1] if points else (None, None)
            points.append((last[0] if x == "*" else int(x), last[1] if y == "*" else int(y)))
        for start, end in zip(points, points[1:] or points):
            result.append((start, end))
    return result


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("start", help="DEF of the layout before the ECO")
    parser.add_argument("final", help="DEF of the layout after the ECO")
    parser.add_argument("--lef", action="append", default=[], help="cell LEF, for the cells' sizes")
    parser.add_argument("--draws", nargs="*", default=[], help="sign-off output folders, each with drc/window*.gds")
    arguments = parser.parse_args()

    units, die, start_cells, start_nets = read_def(arguments.start)
    final_units, final_die, final_cells, final_nets = read_def(arguments.final)
    if (units, die) != (final_units, final_die):
        raise SystemExit("eco windows: the two layouts have different units or die")
    sizes = {}
    for path in arguments.lef:
        master = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if words[:1] == ["MACRO"]:
                    master = words[1]
                elif words[:1] == ["SIZE"] and master:
                    sizes[master] = (float(words[1]) * units, float(words[3]) * units)

    columns = math.ceil((die[2] - die[0]) / units / WINDOW_UM - 1e-6)
    rows = math.ceil((die[3] - die[1]) / units / WINDOW_UM - 1e-6)
    window_width = (die[2] - die[0]) / columns
    window_height = (die[3] - die[1]) / rows

    def windows_of_box(x1, y1, x2, y2):
        first_column = max(0, math.floor((min(x1, x2) - die[0]) / window_width))
        last_column = min(columns - 1, math.floor((max(x1, x2) - die[0]) / window_width))
        first_row = max(0, math.floor((min(y1, y2) - die[1]) / window_height))
        last_row = min(rows - 1, math.floor((max(y1, y2) - die[1]) / window_height))
        return {(column, row) for column in range(first_column, last_column + 1)
                for row in range(first_row, last_row + 1)}

    changed = {}

    def mark(windows, why):
        for window in windows:
            changed.setdefault(window, set()).add(why)

    cells = 0
    for name in sorted(set(start_cells) | set(final_cells)):
        before = start_cells.get(name)
        after = final_cells.get(name)
        if before == after:
            continue
        cells += 1
        for state in (before, after):
            if state is None or state[1] is None:
                continue
            if state[0] not in sizes:
                raise SystemExit(f"eco windows: no size for {state[0]}; give its LEF")
            width, height = sizes[state[0]]
            mark(windows_of_box(state[1], state[2], state[1] + width, state[2] + height),
                 "fill" if state[0].startswith("FILLER") else "cell " + name)

    rerouted = []
    for name in sorted(set(start_nets) | set(final_nets)):
        if start_nets.get(name) == final_nets.get(name):
            continue
        rerouted.append(name)
        for text in (start_nets.get(name, ""), final_nets.get(name, "")):
            for start, end in segments(text):
                mark(windows_of_box(start[0], start[1], end[0], end[1]), "net " + name)

    print(f"die {(die[2] - die[0]) / units:.3f} x {(die[3] - die[1]) / units:.3f} um in {columns} x {rows} windows "
          f"of {window_width / units:.2f} x {window_height / units:.2f} um")
    print(f"{cells} cells differ (fill included), {len(rerouted)} nets are routed differently: {' '.join(rerouted)}")
    print(f"{len(changed)} changed windows (column, row):")
    for window in sorted(changed):
        print(f"  {window}: {', '.join(sorted(changed[window]))}")

    if not arguments.draws:
        return 0
    sys.path.insert(0, sys.path[0])
    import glob
    import os
    from drc_windows import window_of

    checked = set()
    for folder in arguments.draws:
        files = sorted(glob.glob(os.path.join(folder, "drc", "window*.gds")))
        if not files:
            print(f"FAIL {folder}: no drawn windows")
            return 1
        try:
            drawn = {window_of(path) for path in files}
        except ValueError as error:
            print(f"FAIL {folder}: {error}")
            return 1
        new = (drawn & set(changed)) - checked
        checked |= drawn & set(changed)
        print(f"{folder}: {len(drawn)} windows drawn, {len(drawn & set(changed))} of them changed, {len(new)} not in an earlier draw")
    missing = sorted(set(changed) - checked)
    print(f"{len(checked)} of {len(changed)} changed windows checked by the draws")
    if missing:
        print(f"not checked: {' '.join(str(window) for window in missing)}")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
