#!/usr/bin/env python3
import argparse
import os
import re
import sys

CELL_LEFS = ["asap7sc7p5t_28_R_1x_220121a.lef", "asap7sc7p5t_28_L_1x_220121a.lef",
             "asap7sc7p5t_28_SL_1x_220121a.lef"]
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")
SLVT = "_ASAP7_75t_SL"
SLVT_LIMIT_PCT = 28.0
HOLD_LIMIT_PCT = 10.0
COUNT_FACTOR = 1.5
PLACED_FACTOR = 1.1


def cell_areas():
    lef_dir = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms/asap7/lef")
    areas = {}
    for name in CELL_LEFS:
        path = os.path.join(lef_dir, name)
        master = None
        for line in open(path):
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                master = words[1]
            elif master and len(words) >= 4 and words[0] == "SIZE":
                areas[master] = float(words[1]) * float(words[3])
                master = None
    return areas


def def_instances(path):
    text = open(path).read()
    design = re.search(r"^\s*DESIGN\s+(\S+)\s*;", text, re.M)
    section = re.search(r"^\s*COMPONENTS\s+\d+\s*;(.*?)^\s*END\s+COMPONENTS", text, re.M | re.S)
    if not design or not section:
        raise SystemExit(f"cells: {path} has no DESIGN or COMPONENTS section")
    instances = []
    for statement in section.group(1).split(";"):
        words = statement.split()
        if len(words) >= 3 and words[0] == "-":
            instances.append((words[1].replace("\\", ""), words[2]))
    return design.group(1), instances


def verilog_instances(path):
    design = None
    instances = []
    for line in open(path):
        match = re.match(r"\s*module\s+(\w+)", line)
        if match and design is None:
            design = match.group(1)
            continue
        match = re.match(r"\s*(\w+)\s+(\\\S+|\w+)\s*\(", line)
        if match and match.group(1) not in ("module", "input", "output", "wire"):
            instances.append((match.group(2).lstrip("\\"), match.group(1)))
    if design is None:
        raise SystemExit(f"cells: {path} holds no module")
    return design, instances


def level_row(spec, design, heading="module"):
    """The row of a level in the first table of the specification that has the heading, by column heading."""
    spans = None
    headings = None
    for line in open(spec):
        line = line.rstrip("\n")
        if re.fullmatch(r"=+( +=+)*", line.strip()) and line.startswith("="):
            if spans is None:
                starts = [match.start() for match in re.finditer(r"=+", line)]
                spans = list(zip(starts, starts[1:] + [None]))
            continue
        if spans is None:
            continue
        if not line.strip():
            spans = headings = None
            continue
        columns = [line[start:end].strip() for start, end in spans]
        if headings is None:
            headings = columns
        elif "module" in headings and heading in headings and columns[headings.index("module")] == design:
            return dict(zip(headings, columns))
    raise SystemExit(f"cells: no row for {design} in the table of levels of {spec}")


def figure(text):
    match = re.match(r"([\d,]+)", text or "")
    return int(match.group(1).replace(",", "")) if match else None


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--spec", default="doc/specification.rst")
    parser.add_argument("--hold-pattern", default=r"hold\d+$",
                        help="instance names that hold repair gives its buffers")
    parser.add_argument("--grade", type=int, default=1000,
                        help="speed grade; a faster grade's top is held to its own placed cells")
    parser.add_argument("layout", help="a level's DEF or Verilog netlist")
    arguments = parser.parse_args()

    if not os.path.isfile(arguments.layout):
        print(f"FAIL cells: {arguments.layout} does not exist")
        sys.exit(2)
    areas = cell_areas()
    if arguments.layout.endswith(".def"):
        design, instances = def_instances(arguments.layout)
    else:
        design, instances = verilog_instances(arguments.layout)
    row = level_row(arguments.spec, design)
    planned = figure(row.get("planned cells"))
    placed = figure(row.get("placed cells")) if arguments.layout.endswith(".def") else None
    if placed and arguments.grade != 1000:
        heading = f"placed cells at grade {arguments.grade}"
        try:
            placed = figure(level_row(arguments.spec, design, heading).get(heading))
        except SystemExit:
            placed = None
        if placed is None:
            print(f"FAIL cells {design}: no {heading} for {design} in {arguments.spec}")
            sys.exit(1)
    if planned is None:
        raise SystemExit(f"cells: no planned cell count for {design} in {arguments.spec}")
    hold = re.compile(arguments.hold_pattern)

    cells = 0
    area = 0.0
    slvt = 0
    hold_count = 0
    hold_area = 0.0
    macros = 0
    for name, master in instances:
        if master not in areas:
            macros += 1
            continue
        if PHYSICAL.match(master):
            continue
        cells += 1
        area += areas[master]
        if master.endswith(SLVT):
            slvt += 1
        if hold.match(name):
            hold_count += 1
            hold_area += areas[master]
    if cells == 0:
        print(f"FAIL cells {design}: no standard cell in {arguments.layout}")
        sys.exit(2)

    results = []
    slvt_pct = 100.0 * slvt / cells
    results.append((slvt_pct <= SLVT_LIMIT_PCT,
                    f"SLVT share {slvt_pct:.1f}% of cells ({slvt:,} of {cells:,}), at most {SLVT_LIMIT_PCT:.0f}%"))
    hold_pct = 100.0 * hold_area / area
    results.append((hold_pct <= HOLD_LIMIT_PCT,
                    f"hold buffers {hold_pct:.1f}% of cell area ({hold_count:,} buffers, {hold_area:,.1f} of "
                    f"{area:,.1f} um2), at most {HOLD_LIMIT_PCT:.0f}%"))
    if placed:
        limit = int(placed * PLACED_FACTOR)
        results.append((cells <= limit,
                        f"cell count {cells:,} against {placed:,} placed cells planned ({cells / placed:.2f} times), "
                        f"at most {limit:,}"))
    else:
        limit = int(planned * COUNT_FACTOR)
        results.append((cells <= limit,
                        f"cell count {cells:,} against {planned:,} planned ({cells / planned:.2f} times), "
                        f"at most {limit:,}"))

    print(f"{design}: {arguments.layout}, {cells:,} cells, {macros} macros, taps and fill aside")
    for passed, text in results:
        print(f"{'PASS' if passed else 'FAIL'} cells {design}: {text}")
    sys.exit(0 if all(passed for passed, _ in results) else 1)


if __name__ == "__main__":
    main()
