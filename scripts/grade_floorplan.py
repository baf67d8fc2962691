#!/usr/bin/env python3
import argparse
import re
import sys
import time
from collections import Counter

STRAP_LAYERS = ("M8", "M9")
STANDARD_CELL = re.compile(r"_ASAP7_\d+t_[A-Z]+$")
PLACEMENT = re.compile(r"\+\s*(PLACED|FIXED|COVER)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\S+)")
POINT = re.compile(r"\(\s*(-?\d+|\*)\s+(-?\d+|\*)(?:\s+(-?\d+))?\s*\)")
WIRE_START = re.compile(r"(\+\s*(?:ROUTED|FIXED|COVER|RECT|POLYGON|SHIELD\s+\S+)|\bNEW)\s+")
PARSED = ("COMPONENTS", "PINS", "BLOCKAGES", "SPECIALNETS")
SKIPPED = ("VIAS", "NONDEFAULTRULES", "NETS", "REGIONS", "GROUPS", "PROPERTYDEFINITIONS", "SCANCHAINS", "FILLS",
           "STYLES", "PINPROPERTIES", "SLOTS")


class Unreadable(Exception):
    pass


def points(text):
    """The points of a DEF path, with * taken from the point before."""
    result = []
    for x, y, _ in POINT.findall(text):
        if (x == "*" or y == "*") and not result:
            raise Unreadable(f"path starts with *: {text[:80]}")
        result.append((result[-1][0] if x == "*" else int(x), result[-1][1] if y == "*" else int(y)))
    return result


def component(statement, layout):
    words = statement.split()
    if len(words) < 3:
        raise Unreadable(f"component: {statement[:80]}")
    name, master = words[1], words[2]
    tap = master.startswith("TAPCELL")
    if not tap and STANDARD_CELL.search(master):
        return
    place = PLACEMENT.search(statement)
    if place is None and "UNPLACED" not in words:
        raise Unreadable(f"component without placement: {statement[:80]}")
    where = (place.group(1), int(place.group(2)), int(place.group(3)), place.group(4)) if place else ("UNPLACED",)
    if tap:
        layout["taps"][name] = where
    else:
        layout["blocks"][name] = (master,) + where


def pin(statement, layout):
    words = statement.replace("(", " ( ").replace(")", " ) ").split()
    if len(words) < 2 or words[0] != "-":
        raise Unreadable(f"pin: {statement[:80]}")
    name = words[1]
    entry = {"net": None, "direction": None, "use": None, "special": False, "ports": []}
    port = None
    index = 2
    while index < len(words):
        word = words[index]
        if word in ("+", ";"):
            index += 1
            continue
        if word == "NET":
            entry["net"] = words[index + 1]
            index += 2
        elif word == "SPECIAL":
            entry["special"] = True
            index += 1
        elif word == "DIRECTION":
            entry["direction"] = words[index + 1]
            index += 2
        elif word == "USE":
            entry["use"] = words[index + 1]
            index += 2
        elif word == "PORT":
            port = {"shapes": [], "at": None}
            entry["ports"].append(port)
            index += 1
        elif word in ("LAYER", "POLYGON", "VIA"):
            if port is None:
                port = {"shapes": [], "at": None}
                entry["ports"].append(port)
            end = index + 2
            while end < len(words) and words[end] not in ("+", ";"):
                end += 1
            body = " ".join(words[index + 1:end])
            coordinates = tuple(value for point in points(body) for value in point)
            if not coordinates:
                raise Unreadable(f"pin {name}: {word} without points")
            options = " ".join(re.findall(r"\b(?:MASK|SPACING|DESIGNRULEWIDTH)\s+\S+", body))
            port["shapes"].append((word, words[index + 1], options, coordinates))
            index = end
        elif word in ("PLACED", "FIXED", "COVER"):
            if port is None:
                port = {"shapes": [], "at": None}
                entry["ports"].append(port)
            if words[index + 1] != "(" or words[index + 4] != ")":
                raise Unreadable(f"pin {name}: placement unreadable")
            port["at"] = (int(words[index + 2]), int(words[index + 3]), words[index + 5])
            index += 6
        elif word in ("SUPPLYSENSITIVITY", "GROUNDSENSITIVITY", "MUSTJOIN", "NETEXPR"):
            index += 2
        elif word.startswith("ANTENNA"):
            end = index + 1
            while end < len(words) and words[end] not in ("+", ";"):
                end += 1
            index = end
        else:
            raise Unreadable(f"pin {name}: unexpected {word}")
    layout["pins"][name] = entry


def blockage(statement, layout):
    text = statement.strip().rstrip(";").lstrip("-").strip()
    words = text.split()
    if not words or words[0] not in ("LAYER", "PLACEMENT"):
        raise Unreadable(f"blockage: {statement[:80]}")
    kind = f"LAYER {words[1]}" if words[0] == "LAYER" else "PLACEMENT"
    head = re.split(r"\b(?:RECT|POLYGON)\b", text)[0].split()
    options = " ".join(head[2 if words[0] == "LAYER" else 1:])
    shapes = []
    for shape, body in re.findall(r"\b(RECT|POLYGON)\s+((?:\(\s*[-\d*\s]+\))+)", text):
        shapes.append((shape, tuple(value for point in points(body) for value in point)))
    if not shapes:
        raise Unreadable(f"blockage without shapes: {statement[:80]}")
    layout["blockages"].append((kind, options, tuple(sorted(shapes))))


def centre_line(x1, y1, x2, y2):
    """A rectangle as the centre line along its longer side, and its width."""
    x1, x2, y1, y2 = min(x1, x2), max(x1, x2), min(y1, y2), max(y1, y2)
    if x2 - x1 >= y2 - y1:
        return (x1, (y1 + y2) / 2, x2, (y1 + y2) / 2), y2 - y1
    return ((x1 + x2) / 2, y1, (x1 + x2) / 2, y2), x2 - x1


def strap_line(die, x1, y1, x2, y2):
    """A supply pin's rectangle as the centre line of its strap, and its width. A strap's end at the die's
    edge is narrower than the strap is wide, so a rectangle that touches the left or right edge belongs to a
    strap across the die, and one that touches the bottom or top edge to an upright one."""
    x1, x2, y1, y2 = min(x1, x2), max(x1, x2), min(y1, y2), max(y1, y2)
    left, bottom = min(p[0] for p in die), min(p[1] for p in die)
    right, top = max(p[0] for p in die), max(p[1] for p in die)
    if x1 <= left or x2 >= right:
        return (x1, (y1 + y2) / 2, x2, (y1 + y2) / 2), y2 - y1
    if y1 <= bottom or y2 >= top:
        return ((x1 + x2) / 2, y1, (x1 + x2) / 2, y2), x2 - x1
    return centre_line(x1, y1, x2, y2)


def supply_lines(port, die):
    """A supply pin's rectangles, placed, as centre lines and each line's widths."""
    lines = {}
    for kind, layer, options, coordinates in placed(port):
        if kind == "LAYER" and len(coordinates) == 4:
            line, width = strap_line(die, *coordinates)
            lines.setdefault((layer, options) + line, []).append(width)
        else:
            lines.setdefault((kind, layer, options) + coordinates, []).append(0)
    return lines


def runs(text):
    """Point runs of a special wire, broken at each via."""
    text = re.sub(r"\+\s*(?:SHAPE|STYLE)\s+\S+|\bMASK\s+\d+", " ", text)
    result = [[]]
    last = None
    for x, y, _, word in re.findall(r"\(\s*(-?\d+|\*)\s+(-?\d+|\*)(?:\s+(-?\d+))?\s*\)|([A-Za-z_]\S*)", text):
        if word:
            if result[-1]:
                result.append([])
            continue
        if (x == "*" or y == "*") and last is None:
            raise Unreadable(f"path starts with *: {text[:80]}")
        last = (last[0] if x == "*" else int(x), last[1] if y == "*" else int(y))
        result[-1].append(last)
    return [run for run in result if run]


def special_net(statement, layout):
    net = statement.split()[1]
    pieces = WIRE_START.split(statement.rstrip(";"))
    for keyword, piece in zip(pieces[1::2], pieces[2::2]):
        keyword = keyword.lstrip("+").split()[0]
        fields = piece.split()
        if not fields or fields[0] not in STRAP_LAYERS:
            continue
        layer = fields[0]
        if keyword == "POLYGON":
            raise Unreadable(f"{net}: {layer} polygon, which is not compared: {piece[:80]}")
        if keyword == "RECT":
            (x1, y1), (x2, y2) = points(piece)[:2]
            line, width = centre_line(x1, y1, x2, y2)
            layout["straps"].setdefault((layer, net) + line, []).append((width, "RECT"))
            continue
        if len(fields) < 2 or not fields[1].isdigit():
            raise Unreadable(f"{net}: {layer} width unreadable: {piece[:80]}")
        shape = re.search(r"\+\s*SHAPE\s+(\S+)", piece)
        for run in runs(" ".join(fields[2:])):
            for start, end in zip(run, run[1:]):
                if start != end:
                    line = (layer, net) + min(start, end) + max(start, end)
                    layout["straps"].setdefault(line, []).append((int(fields[1]), shape.group(1) if shape else "-"))


def read_layout(path):
    layout = {"design": None, "units": None, "die": None, "rows": [], "blocks": {}, "taps": {},
              "pins": {}, "blockages": [], "straps": {}, "sections": {},
              "counts": {}, "ended": set()}
    handlers = {"COMPONENTS": component, "PINS": pin, "BLOCKAGES": blockage, "SPECIALNETS": special_net}
    section = None
    statement = []
    finished = False
    try:
        handle = open(path)
    except OSError as error:
        raise Unreadable(f"{path}: {error.strerror}")
    with handle:
        for line in handle:
            if section in SKIPPED:
                if line.startswith("END") and line.split()[:2] == ["END", section]:
                    section = None
                continue
            text = line.strip()
            if not text or text.startswith("#"):
                continue
            if section:
                if text.startswith("END ") and text.split()[:2] == ["END", section]:
                    if statement:
                        raise Unreadable(f"{path}: unfinished statement in {section}: {' '.join(statement)[:80]}")
                    layout["ended"].add(section)
                    section = None
                    continue
                if text.startswith("-") and statement:
                    raise Unreadable(f"{path}: unfinished statement in {section}: {' '.join(statement)[:80]}")
                statement.append(text)
                if text.endswith(";"):
                    handlers[section](" ".join(statement), layout)
                    layout["counts"][section] = layout["counts"].get(section, 0) + 1
                    statement = []
                continue
            words = text.split()
            if words[0] in PARSED + SKIPPED:
                if statement:
                    raise Unreadable(f"{path}: unfinished statement before {words[0]}: {' '.join(statement)[:80]}")
                section = words[0]
                layout["sections"][section] = int(words[1]) if len(words) > 1 and words[1].isdigit() else None
                if section in PARSED:
                    layout["counts"][section] = 0
                continue
            if words[:2] == ["END", "DESIGN"]:
                finished = True
                break
            statement.append(text)
            if not text.endswith(";"):
                continue
            whole = " ".join(statement)
            statement = []
            words = whole.split()
            if words[0] == "DESIGN":
                layout["design"] = words[1]
            elif words[0] == "UNITS":
                layout["units"] = int(words[3])
            elif words[0] == "DIEAREA":
                layout["die"] = tuple(points(whole))
            elif words[0] == "ROW":
                numbers = re.match(r"ROW\s+(\S+)\s+(\S+)\s+(-?\d+)\s+(-?\d+)\s+(\S+)"
                                   r"(?:\s+DO\s+(\d+)\s+BY\s+(\d+)(?:\s+STEP\s+(\d+)\s+(\d+))?)?", whole)
                if numbers is None:
                    raise Unreadable(f"{path}: row unreadable: {whole[:80]}")
                _, site, x, y, orient, do, by, step_x, step_y = numbers.groups()
                layout["rows"].append((site, int(x), int(y), orient, int(do or 1), int(by or 1),
                                       int(step_x or 0), int(step_y or 0)))
    if section or not finished:
        raise Unreadable(f"{path}: ends before END DESIGN")
    for name, count in layout["counts"].items():
        if name not in layout["ended"]:
            raise Unreadable(f"{path}: {name} has no END")
        if layout["sections"][name] not in (None, count):
            raise Unreadable(f"{path}: {name} declares {layout['sections'][name]} statements, {count} read")
    return layout


class Report:
    def __init__(self, units, shown):
        self.units = units
        self.shown = shown
        self.failed = []
        self.missing = []

    def um(self, value):
        return f"{value / self.units:.3f}"

    def __call__(self, aspect, summary, differences):
        if differences:
            plural = "s" if len(differences) > 1 else ""
            print(f"FAIL {aspect}: {summary}; {len(differences)} difference{plural}: "
                  + "; ".join(differences[:self.shown]))
            self.failed.append(aspect)
        else:
            print(f"PASS {aspect}: {summary}")

    def absent(self, aspect, what):
        print(f"FAIL {aspect}: {what}")
        self.missing.append(aspect)


def compare_sets(reference, layout, describe):
    """Entries of one side missing from the other, both ways."""
    left = Counter(reference)
    right = Counter(layout)
    differences = [f"{describe(entry)} only in reference" for entry in sorted((left - right).elements())]
    differences += [f"{describe(entry)} only in layout" for entry in sorted((right - left).elements())]
    return differences


def placed(port):
    """A port's shapes placed and turned, in DEF units."""
    if port["at"] is None:
        return port["shapes"]
    x, y, orient = port["at"]
    turn = {"N": lambda a, b: (a, b), "S": lambda a, b: (-a, -b), "W": lambda a, b: (-b, a), "E": lambda a, b: (b, -a),
            "FN": lambda a, b: (-a, b), "FS": lambda a, b: (a, -b), "FW": lambda a, b: (b, a),
            "FE": lambda a, b: (-b, -a)}[orient]
    shapes = []
    for kind, layer, options, coordinates in port["shapes"]:
        values = []
        for a, b in zip(coordinates[0::2], coordinates[1::2]):
            u, v = turn(a, b)
            values += [x + u, y + v]
        shapes.append((kind, layer, options, tuple(values)))
    return shapes


def pin_box(port):
    """Bounding box of a port's placed shapes."""
    x, y, _ = port["at"]
    corners = [point for *_, values in placed(port) for point in zip(values[0::2], values[1::2])]
    if not corners:
        return (x, y, x, y)
    xs, ys = [corner[0] for corner in corners], [corner[1] for corner in corners]
    return (min(xs), min(ys), max(xs), max(ys))


def edge_order(layout):
    """Signal pins by edge, in order along it: west to east on the north and south edges, south to north on the
    others. A pin more than a micron from every edge is inside, in order of x then y."""
    die = layout["die"]
    left, bottom = min(p[0] for p in die), min(p[1] for p in die)
    right, top = max(p[0] for p in die), max(p[1] for p in die)
    edges = {"north": [], "south": [], "east": [], "west": [], "inside": []}
    for name, entry in layout["pins"].items():
        if entry["special"]:
            continue
        for port in entry["ports"]:
            if port["at"] is None:
                continue
            x1, y1, x2, y2 = pin_box(port)
            x, y = (x1 + x2) / 2, (y1 + y2) / 2
            distance = {"north": top - y, "south": y - bottom, "east": right - x, "west": x - left}
            edge = min(distance, key=distance.get)
            if distance[edge] > layout["units"]:
                edge = "inside"
            edges[edge].append(((x, y) if edge in ("north", "south", "inside") else (y, x), name))
    return {edge: [name for _, name in sorted(entries)] for edge, entries in edges.items()}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("reference", help="finished DEF of grade 1000")
    parser.add_argument("layout", help="finished DEF of the grade under check")
    parser.add_argument("--level", help="name on the verdict line, default the layout's design")
    parser.add_argument("--show", type=int, default=5, help="differences shown per aspect")
    parser.add_argument("--free", default="",
                        help="strap layers whose straps, and their supply pin ends, the grade sets anew: they are "
                             "listed, not compared")
    args = parser.parse_args()
    free = set(args.free.split())

    start = time.monotonic()
    try:
        reference = read_layout(args.reference)
        layout = read_layout(args.layout)
    except Unreadable as error:
        print(f"FAIL grade floorplan {args.level or args.layout}: unreadable: {error}")
        return 2
    level = args.level or layout["design"] or "?"
    units = layout["units"] or reference["units"] or 1000
    check = Report(units, args.show)
    um = check.um

    # header
    for key, aspect in (("design", "design"), ("units", "units"), ("die", "diearea")):
        if reference[key] is None or layout[key] is None:
            check.absent(aspect, f"no {aspect.upper()} in {'reference' if reference[key] is None else 'layout'}")
            continue
        shown = [", ".join(f"({um(x)}, {um(y)})" for x, y in side[key]) if key == "die" else side[key]
                 for side in (reference, layout)]
        differences = [] if reference[key] == layout[key] else [f"{shown[0]} in reference, {shown[1]} in layout"]
        check(aspect, shown[1], differences)

    # rows
    if not reference["rows"] or not layout["rows"]:
        check.absent("rows", f"no ROW in {'reference' if not reference['rows'] else 'layout'}")
    else:
        differences = compare_sets(reference["rows"], layout["rows"],
                                   lambda row: f"{row[0]} at ({um(row[1])}, {um(row[2])}) {row[3]} {row[4]}x{row[5]}")
        sites = sum(row[4] * row[5] for row in layout["rows"])
        check("rows", f"{len(reference['rows'])} rows in reference, {len(layout['rows'])} in layout, "
                      f"{sites} sites", differences)

    # sections present in both
    sections = {}
    for name in PARSED:
        here = [side for side, design in (("reference", reference), ("layout", layout)) if name in design["sections"]]
        sections[name] = here
    for name in ("COMPONENTS", "PINS", "SPECIALNETS"):
        if len(sections[name]) < 2:
            side = "reference" if "reference" not in sections[name] else "layout"
            check.absent(name.lower(), f"no {name} section in {side}")

    # blocks and macros
    if len(sections["COMPONENTS"]) == 2:
        differences = []
        for name in sorted(set(reference["blocks"]) | set(layout["blocks"])):
            old, new = reference["blocks"].get(name), layout["blocks"].get(name)
            if old is None or new is None:
                master = (old or new)[0]
                differences.append(f"{name} ({master}) only in {'layout' if old is None else 'reference'}")
            elif old[0] != new[0]:
                differences.append(f"{name}: master {old[0]} in reference, {new[0]} in layout")
            elif old[2:] != new[2:]:
                where = [f"{entry[1]} ({um(entry[2])}, {um(entry[3])}) {entry[4]}" if entry[2:] else entry[1]
                         for entry in (old, new)]
                differences.append(f"{name} ({old[0]}): {where[0]} in reference, {where[1]} in layout")
        masters = Counter(entry[0] for entry in layout["blocks"].values())
        summary = ", ".join(f"{count} {master}" for master, count in sorted(masters.items())) or "none"
        check("blocks", f"{len(reference['blocks'])} in reference, {len(layout['blocks'])} in layout ({summary})",
              differences)

        # well taps by place and orientation
        differences = compare_sets([entry[1:] for entry in reference["taps"].values()],
                                   [entry[1:] for entry in layout["taps"].values()],
                                   lambda tap: f"tap at ({um(tap[0])}, {um(tap[1])}) {tap[2]}" if tap else "tap")
        if not reference["taps"]:
            differences.append("no TAPCELL in reference")
        check("taps", f"{len(reference['taps'])} in reference, {len(layout['taps'])} in layout", differences)

    # pins
    if len(sections["PINS"]) == 2:
        differences = []
        widened = []
        supplements = []
        for name in sorted(set(reference["pins"]) | set(layout["pins"])):
            old, new = reference["pins"].get(name), layout["pins"].get(name)
            if old is None or new is None:
                differences.append(f"{name} only in {'layout' if old is None else 'reference'}")
                continue
            for key in ("net", "direction", "use", "special"):
                if old[key] != new[key]:
                    differences.append(f"{name}: {key} {old[key]} in reference, {new[key]} in layout")
            if len(old["ports"]) != len(new["ports"]):
                differences.append(f"{name}: {len(old['ports'])} ports in reference, {len(new['ports'])} in layout")
                continue
            for number, (a, b) in enumerate(zip(old["ports"], new["ports"])):
                if a["at"] != b["at"]:
                    where = [f"({um(p['at'][0])}, {um(p['at'][1])}) {p['at'][2]}" if p["at"] else "unplaced"
                             for p in (a, b)]
                    differences.append(f"{name}: port {number} at {where[0]} in reference, {where[1]} in layout")
                elif old["special"] and new["special"]:
                    # Supply pins are the straps of the top layer, which a faster grade may widen in place,
                    # so their shapes are held to centre lines and the widths reported apart.
                    lines = (supply_lines(a, reference["die"]), supply_lines(b, layout["die"]))
                    gone = sorted(set(lines[0]) - set(lines[1]))
                    added = sorted(set(lines[1]) - set(lines[0]))
                    apart = [line for line in gone + added if line[0] in free]
                    gone = [line for line in gone if line[0] not in free]
                    added = [line for line in added if line[0] not in free]
                    if apart:
                        supplements.append(f"{name} {len(apart)}")
                    if gone or added:
                        shown = (gone or added)[0]
                        differences.append(f"{name}: port {number} has {len(gone)} shapes only in reference and "
                                           f"{len(added)} only in layout by centre line, such as {shown[0]} "
                                           f"({', '.join(um(v) for v in shown[2:])}) only in "
                                           f"{'reference' if gone else 'layout'}")
                    for line in set(lines[0]) & set(lines[1]):
                        if sorted(lines[0][line]) != sorted(lines[1][line]):
                            widened.append((name, line, lines[0][line], lines[1][line]))
                elif sorted(a["shapes"]) != sorted(b["shapes"]):
                    gone = sorted(set(a["shapes"]) - set(b["shapes"]))
                    added = sorted(set(b["shapes"]) - set(a["shapes"]))
                    shown = gone[:1] or added[:1]
                    example = (f", such as {shown[0][1]} ({', '.join(um(v) for v in shown[0][3])})"
                               f" only in {'reference' if gone else 'layout'}" if shown else "")
                    differences.append(f"{name}: port {number} shapes differ, {len(gone)} only in reference, "
                                       f"{len(added)} only in layout{example}")
        signal = sum(1 for entry in layout["pins"].values() if not entry["special"])
        check("pins", f"{len(reference['pins'])} in reference, {len(layout['pins'])} in layout ({signal} signal)",
              differences)
        if supplements:
            print(f"INFO supply pins on {', '.join(sorted(free))}, not compared: {', '.join(supplements)} shapes "
                  f"in one layout only")
        if widened:
            name, line, old, new = sorted(widened)[0]
            print(f"INFO widths supply pins: changed on {len(widened)} shapes, such as {name} on {line[0]} at "
                  f"({', '.join(um(v) for v in line[2:])}): {'/'.join(um(w) for w in old)} to "
                  f"{'/'.join(um(w) for w in new)} um")

        # order along each edge
        differences = []
        orders = (edge_order(reference), edge_order(layout))
        for edge in ("north", "east", "south", "west", "inside"):
            old, new = orders[0][edge], orders[1][edge]
            if old == new:
                continue
            index = next((i for i, (a, b) in enumerate(zip(old, new)) if a != b), min(len(old), len(new)))
            differences.append(f"{edge} edge: {len(old)} pins in reference, {len(new)} in layout, first apart at "
                               f"position {index + 1} ({old[index] if index < len(old) else '-'} in reference, "
                               f"{new[index] if index < len(new) else '-'} in layout)")
        counts = ", ".join(f"{len(orders[1][edge])} {edge}" for edge in ("north", "east", "south", "west", "inside"))
        check("pin order", f"signal pins by edge ({counts})", differences)

    # routing blockages, the M6 reservation among them
    if not sections["BLOCKAGES"]:
        check("blockages", "no BLOCKAGES section in either layout, no M6 reservation to compare", [])
    elif len(sections["BLOCKAGES"]) < 2:
        side = "reference" if "reference" not in sections["BLOCKAGES"] else "layout"
        check.absent("blockages", f"no BLOCKAGES section in {side}")
    else:
        differences = compare_sets(reference["blockages"], layout["blockages"],
                                   lambda entry: " ".join([entry[0]] + ([entry[1]] if entry[1] else [])
                                                          + [f"{shape} ({', '.join(um(v) for v in values)})"
                                                             for shape, values in entry[2]]))
        kinds = Counter(entry[0] for entry in layout["blockages"])
        summary = ", ".join(f"{count} on {kind.replace('LAYER ', '')}" for kind, count in sorted(kinds.items()))
        if not kinds.get("LAYER M6"):
            differences.append("no M6 blockage in layout")
        check("blockages", f"{len(reference['blockages'])} in reference, {len(layout['blockages'])} in layout "
                           f"({summary})", differences)

    # strap centre lines on M9 and M8, widths aside
    if len(sections["SPECIALNETS"]) == 2:
        for layer in reversed(STRAP_LAYERS):
            old = {line: widths for line, widths in reference["straps"].items() if line[0] == layer}
            new = {line: widths for line, widths in layout["straps"].items() if line[0] == layer}
            differences = compare_sets(list(old), list(new),
                                       lambda line: f"{line[1]} ({um(line[2])}, {um(line[3])}) to "
                                                    f"({um(line[4])}, {um(line[5])})")
            if layer in free:
                shown = f", such as {differences[0]}" if differences else ""
                print(f"INFO straps {layer}, not compared: {len(old)} centre lines in reference, {len(new)} in "
                      f"layout, {len(differences)} in one only{shown}")
                continue
            check(f"straps {layer}", f"{len(old)} centre lines in reference, {len(new)} in layout", differences)

            # widths, for information
            if not old and not new:
                continue
            changed = [line for line in set(old) & set(new) if sorted(old[line]) != sorted(new[line])]
            spread = []
            for side, lines in (("reference", old), ("layout", new)):
                widths = Counter(width for entries in lines.values() for width, _ in entries if width)
                listed = ", ".join(f"{um(width)} um x{count}" for width, count in sorted(widths.items()))
                spread.append(f"{side} {listed or 'none'}")
            example = ""
            if changed:
                line = sorted(changed)[0]
                example = (f", such as {line[1]} at ({um(line[2])}, {um(line[3])}): "
                           f"{'/'.join(um(w) for w, _ in old[line])} to {'/'.join(um(w) for w, _ in new[line])} um")
            print(f"INFO widths {layer}: {'; '.join(spread)}; changed on {len(changed)} of {len(new)} centre lines"
                  f"{example}")

    elapsed = time.monotonic() - start
    if check.missing:
        print(f"FAIL grade floorplan {level}: section missing ({', '.join(check.missing)}), {elapsed:.1f} s")
        return 2
    if check.failed:
        print(f"FAIL grade floorplan {level}: {', '.join(check.failed)} differ from {args.reference}, {elapsed:.1f} s")
        return 1
    print(f"PASS grade floorplan {level}: same floorplan as {args.reference}, {elapsed:.1f} s")
    return 0


if __name__ == "__main__":
    sys.exit(main())
