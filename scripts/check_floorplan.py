#!/usr/bin/env python3
import argparse
import fnmatch
import glob
import math
import os
import re
import subprocess
import sys

SETTINGS = r"""
proc set_thread_count {args} {}
source flow/common.tcl
if {$argv ne ""} {
  source [lindex $argv 0]
}
if {![info exists macro_places] || ![info exists utilization_target]} {
  puts stderr "flow/$level.tcl gives no partition floorplan (macro_places, utilization_target)"
  exit 1
}
foreach name {die_width die_height outline_aspect utilization_target utilization_tolerance routed_tolerance
    macro_halo row_min_width macro_masters clock_port scan_chains scan_enable
    synchronizer_first_stage scan_fanout_limit min_layer max_layer m6_period
    m6_track_pitch m6_reserved_tracks m6_reserved_width row_height} {
  puts "$name\t[set $name]"
}
puts "middle\t[middle]"
foreach {pattern orient x y facing} $macro_places {
  puts "macro_place\t$pattern\t$orient\t$x\t$y\t$facing"
}
foreach {side begin end patterns} $pin_groups {
  puts "pin_group\t$side\t$begin\t$end\t$patterns"
}
"""


def tcl_list(text):
    return text.split()


def read_settings(level, settings):
    env = dict(os.environ, LEVEL=level, BUILD=os.environ.get("BUILD", f"build/{level}"), THREADS="1")
    result = subprocess.run(["tclsh", "/dev/stdin"] + ([settings] if settings else []), input=SETTINGS,
                            capture_output=True, text=True, env=env)
    if result.returncode != 0:
        raise SystemExit(f"check_floorplan: settings unreadable: {result.stderr.strip()}")
    values = {"macro_places": [], "pin_groups": []}
    for line in result.stdout.splitlines():
        key, *fields = line.split("\t")
        if key == "macro_place":
            values["macro_places"].append(fields)
        elif key == "pin_group":
            side, begin, end, patterns = fields
            values["pin_groups"].append((side, float(begin), float(end), patterns.split()))
        elif key:
            try:
                values[key] = float(fields[0])
            except ValueError:
                values[key] = fields[0]
    return values


def read_lef_files(paths):
    """Sizes, pin directions and signal pin shapes of every macro in the LEFs."""
    masters = {}
    for path in paths:
        with open(path) as handle:
            name = pin = layer = None
            for line in handle:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    name = words[1]
                    masters[name] = {"size": (0.0, 0.0), "pins": {}, "shapes": []}
                elif name is None:
                    continue
                elif words[0] == "SIZE":
                    masters[name]["size"] = (float(words[1]), float(words[3]))
                elif words[0] == "PIN":
                    pin = words[1]
                    masters[name]["pins"][pin] = {"direction": "INPUT", "use": "SIGNAL"}
                elif words[0] == "DIRECTION" and pin:
                    masters[name]["pins"][pin]["direction"] = words[1]
                elif words[0] == "USE" and pin:
                    masters[name]["pins"][pin]["use"] = words[1]
                elif words[0] == "LAYER":
                    layer = words[1]
                elif words[0] == "RECT" and pin and masters[name]["pins"][pin]["use"] == "SIGNAL":
                    box = tuple(float(value) for value in words[1:5])
                    masters[name]["shapes"].append((layer, box))
                elif words[0] == "END" and len(words) > 1 and words[1] == pin:
                    pin = None
                elif words[0] == "OBS":
                    pin = None
    return masters


def read_def(path):
    design = {"rows": [], "components": {}, "pins": {}, "nets": {}, "blockages": [], "special": [], "wires": []}
    section = None
    entry = []
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if words[0] == "UNITS":
                design["units"] = float(words[3])
            elif words[0] == "DIEAREA":
                numbers = [float(value) for value in re.findall(r"-?\d+", line)]
                design["die"] = numbers
            elif words[0] == "ROW":
                x, y, count, step = float(words[3]), float(words[4]), int(words[7]), float(words[11])
                design["rows"].append((x, y, count * step))
            elif words[0] in ("COMPONENTS", "PINS", "NETS", "SPECIALNETS", "BLOCKAGES"):
                section = words[0]
                entry = []
            elif words[0] == "END" and len(words) > 1 and words[1] == section:
                section = None
            elif section:
                if words[0] == "-" and entry:
                    store(design, section, entry)
                    entry = []
                entry.extend(words)
                if line.rstrip().endswith(";"):
                    store(design, section, entry)
                    entry = []
    return design


def store(design, section, words):
    text = " ".join(words)
    if section == "COMPONENTS":
        match = re.search(r"\+ (PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\S+)", text)
        status, x, y, orient = match.groups() if match else ("UNPLACED", 0, 0, "N")
        design["components"][words[1]] = {"master": words[2], "status": status,
                                          "x": float(x), "y": float(y), "orient": orient}
    elif section == "PINS":
        layers = re.findall(r"\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)
        placed = re.search(r"\+ (PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\S+)", text)
        net = re.search(r"\+ NET (\S+)", text)
        design["pins"][words[1]] = {
            "net": net.group(1) if net else None,
            "layers": [(layer, tuple(float(v) for v in box)) for layer, *box in layers],
            "at": (float(placed.group(2)), float(placed.group(3))) if placed else None,
            "special": "+ SPECIAL" in text,
        }
    elif section == "NETS":
        connections = re.findall(r"\( (\S+) (\S+)(?: \+ SYNTHESIZED)? \)", text.split("+")[0])
        design["nets"][words[1]] = [(inst, pin) for inst, pin in connections]
        for layer, body in re.findall(r"(?:ROUTED|NEW) (M\d+) ((?:\( [^)]* \) ?)+)", text):
            design["wires"].append((words[1], layer, body))
    elif section == "SPECIALNETS":
        for layer, width, x1, y1, x2, y2 in re.findall(
                r"(?:ROUTED|NEW) (M\d+) (\d+)(?: \+ SHAPE \S+)? \( (-?\d+) (-?\d+) \) \( (-?\d+|\*) (-?\d+|\*) \)", text):
            x2 = x1 if x2 == "*" else x2
            y2 = y1 if y2 == "*" else y2
            half = float(width) / 2
            xs, ys = sorted((float(x1), float(x2))), sorted((float(y1), float(y2)))
            if xs[0] == xs[1]:
                box = (xs[0] - half, ys[0], xs[1] + half, ys[1])
            else:
                box = (xs[0], ys[0] - half, xs[1], ys[1] + half)
            design["special"].append((layer, box))
    elif section == "BLOCKAGES":
        match = re.search(r"LAYER (\S+).*RECT \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)
        if match:
            design["blockages"].append((match.group(1), tuple(float(v) for v in match.groups()[1:])))


# orientation of a placed outline: where a point of the master lands, and what
# an edge of the master becomes
FLIPS = {"N": (False, False), "FN": (True, False), "FS": (False, True), "S": (True, True)}
NAMES = {"R0": "N", "MY": "FN", "MX": "FS", "R180": "S"}


def placed_edge(edge, orient):
    flip_x, flip_y = FLIPS[orient]
    if flip_x and edge in ("west", "east"):
        return {"west": "east", "east": "west"}[edge]
    if flip_y and edge in ("south", "north"):
        return {"south": "north", "north": "south"}[edge]
    return edge


def pin_edge(master):
    width, height = master["size"]
    distances = {"west": [], "east": [], "south": [], "north": []}
    for _, (x1, y1, x2, y2) in master["shapes"]:
        distances["west"].append(x1)
        distances["east"].append(width - x2)
        distances["south"].append(y1)
        distances["north"].append(height - y2)
    return min(distances, key=lambda edge: max(distances[edge]))


def overlaps(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


class Check:
    """Results by key; a miss whose key stands in signoff/pending is reported but does not fail."""

    def __init__(self, level):
        self.level = level
        self.results = []
        self.pending = set()
        if os.path.exists("signoff/pending"):
            with open("signoff/pending") as handle:
                self.pending = {line.split()[0] for line in handle if line.strip() and not line.startswith("#")}

    def __call__(self, key, title, problems):
        self.results.append((f"floorplan_{key}_{self.level}", title, problems))

    def report(self):
        failed = 0
        for key, title, problems in self.results:
            state = "pass"
            if problems:
                state = "pending" if key in self.pending else "FAIL"
                failed += state == "FAIL"
            detail = f": {len(problems)} found, such as {'; '.join(problems[:3])}" if problems else ""
            print(f"{state} {title}{detail} ({key})")
        print(f"check_floorplan {self.level}: {len(self.results) - failed} of {len(self.results)} checks passed or pending")
        return 1 if failed else 0


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--settings", help="settings file to hold the layout to, default flow/LEVEL.tcl")
    parser.add_argument("--def", dest="def_file", help="placed DEF, default BUILD/place.def")
    parser.add_argument("--lef", help="LEF abstract, default BUILD/LEVEL.lef where it exists")
    parser.add_argument("--finished", help="finished DEF, on which every check then runs")
    args = parser.parse_args()

    level = os.environ.get("LEVEL")
    if not level:
        raise SystemExit("check_floorplan: LEVEL is not set")
    build = os.environ.get("BUILD", f"build/{level}")
    def_file = args.finished or args.def_file or f"{build}/place.def"
    abstract = args.lef or (f"{build}/{level}.lef" if os.path.exists(f"{build}/{level}.lef") else None)
    for path in [def_file] + ([abstract] if abstract else []) + ([args.settings] if args.settings else []):
        if not os.path.exists(path):
            raise SystemExit(f"check_floorplan: {path} is missing")
    platform = os.path.join(os.environ["FLOW_HOME"], "platforms/asap7/lef")

    settings = read_settings(level, args.settings)
    design = read_def(def_file)
    lefs = glob.glob(f"{platform}/asap7sc7p5t_28_*_1x_220121a.lef")
    lefs += [f"{platform}/{master}.lef" for master in tcl_list(settings["macro_masters"])]
    masters = read_lef_files(lefs)
    unit = design["units"]
    check = Check(level)

    def um(value):
        return value / unit

    die = [um(value) for value in design["die"]]
    width, height = die[2] - die[0], die[3] - die[1]
    components = design["components"]
    macros = {name: comp for name, comp in components.items()
              if comp["master"] in tcl_list(settings["macro_masters"])}

    # outline
    problems = []
    if abs(width - settings["die_width"]) > 1e-3 or abs(height - settings["die_height"]) > 1e-3:
        problems.append(f"die {width} x {height} um, settings {settings['die_width']} x {settings['die_height']} um")
    if abs(height / width - settings["outline_aspect"]) > 0.01:
        problems.append(f"height over width {height / width:.3f}, planned {settings['outline_aspect']}")
    check("outline", "outline", problems)

    # utilization: cells and taps over the rows that macros and keep-outs leave,
    # before the clock tree and hold repair
    cell_area = 0.0
    unknown = set()
    for comp in components.values():
        if comp["master"] in macros or comp["master"] in tcl_list(settings["macro_masters"]):
            continue
        if re.match(r"(FILLER|DECAP)", comp["master"]):
            continue
        if comp["master"] not in masters:
            unknown.add(comp["master"])
            continue
        cell_width, cell_height = masters[comp["master"]]["size"]
        cell_area += cell_width * cell_height
    row_area = sum(um(length) * settings["row_height"] for _, _, length in design["rows"])
    utilization = 100 * cell_area / row_area if row_area else 0.0
    low = settings["utilization_target"] - settings["utilization_tolerance"]
    high = settings["utilization_target"]
    problems = [f"cells of unknown size: {sorted(unknown)[:3]}"] if unknown else []
    if not low <= utilization <= high:
        problems.append(f"planned {low:.0f}% to {high:.0f}% before the clock tree and hold repair")
    if not args.finished:
        check("utilization", f"utilization {utilization:.1f}% ({cell_area:.0f} over {row_area:.0f} um2)", problems)

    # utilization of the routed partition, which the specification's figure
    # is, where the finished layout exists
    finished = args.finished or f"{build}/finish.def"
    if (args.finished or not args.def_file) and os.path.exists(finished):
        routed = read_def(finished)
        routed_area = 0.0
        for comp in routed["components"].values():
            master = comp["master"]
            if master in tcl_list(settings["macro_masters"]) or re.match(r"(FILLER|DECAP)", master):
                continue
            if master in masters:
                cell_width, cell_height = masters[master]["size"]
                routed_area += cell_width * cell_height
        routed_rows = sum(um(length) * settings["row_height"] for _, _, length in routed["rows"])
        routed_utilization = 100 * routed_area / routed_rows if routed_rows else 0.0
        problems = []
        if abs(routed_utilization - settings["utilization_target"]) > settings["routed_tolerance"]:
            problems.append(f"planned {settings['utilization_target']:.0f}% within {settings['routed_tolerance']:.0f} points")
        check("routed_utilization", f"routed utilization {routed_utilization:.1f}% "
              f"({routed_area:.0f} over {routed_rows:.0f} um2)", problems)

    # keep-outs: no row or cell within the halo of a macro, no short row piece
    halo = settings["macro_halo"]
    problems = []
    zones = []
    for name, comp in macros.items():
        size = masters[comp["master"]]["size"]
        if comp["orient"] in ("W", "E", "FW", "FE"):
            size = size[::-1]
        x, y = um(comp["x"]), um(comp["y"])
        zones.append((name, (x - halo, y - halo, x + size[0] + halo, y + size[1] + halo)))
    for x, y, length in design["rows"]:
        row = (um(x), um(y), um(x + length), um(y) + settings["row_height"])
        if um(length) < settings["row_min_width"] - 1e-6:
            problems.append(f"row piece of {um(length):.2f} um at ({row[0]:.2f}, {row[1]:.2f})")
        for name, zone in zones:
            if overlaps(row, zone):
                problems.append(f"row at ({row[0]:.2f}, {row[1]:.2f}) inside the keep-out of {name}")
    for name, comp in components.items():
        if name in macros or comp["master"] not in masters:
            continue
        cell_width, cell_height = masters[comp["master"]]["size"]
        box = (um(comp["x"]), um(comp["y"]), um(comp["x"]) + cell_width, um(comp["y"]) + cell_height)
        for macro, zone in zones:
            if overlaps(box, zone):
                problems.append(f"{name} inside the keep-out of {macro}")
    check("keepouts", "keep-outs", problems)

    # macros: place, orientation, and the edge that their pins face
    problems = []
    seen = set()
    for pattern, orient, x, y, facing in settings["macro_places"]:
        found = [name for name in macros if fnmatch.fnmatchcase(name.replace("\\", ""), pattern)]
        master = macros[found[0]]["master"] if found else tcl_list(settings["macro_masters"])[0]
        if orient not in NAMES:
            problems.append(f"{pattern}: orientation {orient} is not one of {sorted(NAMES)}")
            continue
        if placed_edge(pin_edge(masters[master]), NAMES[orient]) != facing:
            problems.append(f"{pattern}: {orient} turns the pins of {master} away from the {facing}")
        if len(found) != 1:
            problems.append(f"{pattern} matches {len(found)} macros")
            continue
        comp = macros[found[0]]
        seen.add(found[0])
        if comp["orient"] != NAMES[orient]:
            problems.append(f"{found[0]} stands {comp['orient']}, planned {NAMES[orient]} ({orient})")
        edge = placed_edge(pin_edge(masters[master]), comp["orient"])
        if edge != facing:
            problems.append(f"{found[0]} has its pins toward the {edge}, planned {facing}")
        if abs(um(comp["x"]) - float(x)) > 1e-3 or abs(um(comp["y"]) - float(y)) > 1e-3:
            problems.append(f"{found[0]} at ({um(comp['x'])}, {um(comp['y'])}), planned ({x}, {y})")
        if comp["status"] not in ("FIXED", "COVER"):
            problems.append(f"{found[0]} is {comp['status']}, not fixed")
    for name in sorted(set(macros) - seen):
        problems.append(f"{name} has no planned place")
    check("macros", "macros", problems)

    # pins: each group on its edge and stretch, the clock pin in the middle on M6
    problems = []
    parsed = settings["pin_groups"]
    clock = settings["clock_port"]
    middle = [float(value) for value in tcl_list(settings["middle"])]
    for name, pin in design["pins"].items():
        if pin["special"]:
            continue
        if pin["at"] is None or not pin["layers"]:
            problems.append(f"{name} is not placed")
            continue
        layer, (x1, y1, x2, y2) = pin["layers"][0]
        x, y = um(pin["at"][0] + (x1 + x2) / 2), um(pin["at"][1] + (y1 + y2) / 2)
        if name == clock:
            if layer != "M6" or abs(x - middle[0]) > 1e-3 or abs(y - middle[1]) > 1e-3:
                problems.append(f"{name} on {layer} at ({x:.3f}, {y:.3f}), planned on M6 at {middle}")
            continue
        group = next((g for g in parsed if any(fnmatch.fnmatchcase(name, p) for p in g[3])), None)
        if group is None:
            problems.append(f"{name} belongs to no pin group")
            continue
        side, begin, end, _ = group
        edge = {"left": abs(x - die[0]), "right": abs(x - die[2]), "bottom": abs(y - die[1]), "top": abs(y - die[3])}
        along = y if side in ("left", "right") else x
        wanted = "M4" if side in ("left", "right") else "M5"
        if edge[side] > 0.1 or not begin - 1e-3 <= along <= end + 1e-3 or layer != wanted:
            problems.append(f"{name} on {layer} at ({x:.2f}, {y:.2f}), planned {side} {begin:g} to {end:g} on {wanted}")
    check("pins", "pins", problems)

    # scan chains, traced through buffers and inverters from scan_in to scan_out
    nets = design["nets"]
    pin_net = {}
    for net, connections in nets.items():
        for inst, pin in connections:
            pin_net[(inst, pin)] = net
    loads = {}
    for net, connections in nets.items():
        loads[net] = [(inst, pin) for inst, pin in connections
                      if inst == "PIN" or masters.get(components.get(inst, {}).get("master"), {})
                      .get("pins", {}).get(pin, {}).get("direction") == "INPUT"]
    port_net = {name: pin["net"] for name, pin in design["pins"].items()}

    def is_scan_flop(inst):
        return "SI" in masters.get(components[inst]["master"], {}).get("pins", {})

    def is_repeater(inst):
        return re.match(r"(BUF|INV|CKINV|HB)", components[inst]["master"]) is not None

    def reached(net, pin_wanted, depth=0):
        """Pins named pin_wanted, and ports, reached from a net through repeaters."""
        found = []
        for inst, pin in loads.get(net, []):
            if inst == "PIN":
                found.append(("PIN", pin, depth))
            elif pin == pin_wanted and not is_repeater(inst):
                found.append((inst, pin, depth))
            elif is_repeater(inst) and pin == "A" and depth < 64:
                inverting = components[inst]["master"].startswith(("INV", "CKINV"))
                found.extend(reached(pin_net.get((inst, "Y")), pin_wanted, depth + inverting))
        return found

    def clock_root(inst):
        net = pin_net.get((inst, "CLK"))
        for _ in range(64):
            if net is None:
                return "unclocked"
            for name, pin in design["pins"].items():
                if pin["net"] == net:
                    return name
            driver = next(((i, p) for i, p in nets.get(net, []) if i != "PIN" and
                           masters[components[i]["master"]]["pins"].get(p, {}).get("direction") == "OUTPUT"), None)
            if driver is None:
                return "undriven"
            source = driver[0]
            net = pin_net.get((source, "CLK")) or pin_net.get((source, "A"))
        return "too deep"

    problems = []
    chains = int(settings["scan_chains"])
    flops = {name for name in components if is_scan_flop(name)}
    plain = [name for name, comp in components.items() if re.match(r"DFF", comp["master"])]
    if plain:
        problems.append(f"{len(plain)} flops without scan, such as {plain[0]}")
    on_chain = {}
    lengths = []
    for index in range(chains):
        start = port_net.get(f"scan_in[{index}]")
        chain = []
        net = start
        end = None
        while net is not None and len(chain) <= len(flops):
            found = reached(net, "SI")
            steps = [(inst, pin) for inst, pin, _ in found if inst != "PIN"]
            ports = [pin for inst, pin, _ in found if inst == "PIN" and pin.startswith("scan_out")]
            if len(steps) + len(ports) != 1:
                problems.append(f"chain {index} forks or stops after {len(chain)} flops at net {net}")
                break
            if ports:
                end = ports[0]
                break
            inst = steps[0][0]
            if inst in on_chain:
                problems.append(f"{inst} is on chains {on_chain[inst]} and {index}")
                break
            on_chain[inst] = index
            chain.append(inst)
            net = pin_net.get((inst, "QN"))
        if end != f"scan_out[{index}]":
            problems.append(f"chain {index} from scan_in[{index}] ends at {end}")
        if chain:
            roots = {clock_root(inst) for inst in chain}
            if len(roots) != 1:
                problems.append(f"chain {index} crosses clock domains {sorted(roots)}")
            if fnmatch.fnmatchcase(chain[-1].replace("\\", ""), settings["synchronizer_first_stage"]):
                problems.append(f"chain {index} ends on synchronizer stage {chain[-1]}")
        lengths.append(len(chain))
    missing = flops - set(on_chain)
    if missing:
        problems.append(f"{len(missing)} scan flops on no chain, such as {sorted(missing)[0]}")
    if lengths and max(lengths) - min(lengths) > max(2, 0.01 * max(lengths)):
        problems.append(f"chain lengths {lengths} are not balanced")
    enable = port_net.get(settings["scan_enable"])
    enables = [(inst, inversions) for inst, pin, inversions in reached(enable, "SE") if inst in flops]
    if len({inst for inst, _ in enables}) != len(flops):
        problems.append(f"{settings['scan_enable']} reaches {len(enables)} SE pins of {len(flops)} scan flops")
    wrong = [inst for inst, inversions in enables if inversions % 2]
    if wrong:
        problems.append(f"{len(wrong)} SE pins see {settings['scan_enable']} inverted")
    fanout = len(loads.get(enable, []))
    if fanout > settings["scan_fanout_limit"]:
        problems.append(f"{settings['scan_enable']} drives {fanout} pins without a buffer tree")
    check("scan", f"scan chains {lengths}", problems)

    # routing layers and the M6 stripes kept for the top
    problems = []
    if settings["max_layer"] != "M6" or settings["min_layer"] != "M2":
        problems.append(f"signal layers {settings['min_layer']} to {settings['max_layer']}, planned M2 to M6")
    period, pitch = settings["m6_period"], settings["m6_track_pitch"]
    stripe = settings["m6_reserved_width"]
    if abs(stripe - settings["m6_reserved_tracks"] * pitch) > 1e-6 or \
            settings["m6_reserved_tracks"] * pitch < period / 3 - pitch / 2:
        problems.append(f"stripes of {settings['m6_reserved_tracks']:g} tracks every {period} um keep less than a third")
    stripes = []
    centre = height / 2 - math.floor(height / 2 / period) * period
    while centre < height:
        stripes.append((max(0.0, centre - stripe / 2), min(height, centre + stripe / 2)))
        centre += period
    blockages = [tuple(um(v) for v in box) for layer, box in design["blockages"] if layer == "M6"]
    for bottom, top in stripes:
        covered = [box for box in blockages if box[1] <= bottom + 1e-3 and box[3] >= top - 1e-3]
        span = sum(box[2] - box[0] for box in covered)
        gap = width - span
        holds_clock = bottom <= middle[1] <= top
        if gap > (2.5 if holds_clock else 1e-3):
            problems.append(f"stripe {bottom:.3f} to {top:.3f} um is open over {gap:.2f} um")
    kept = sum(top - bottom for bottom, top in stripes)
    if kept < (height - period) / 3 - pitch:
        problems.append(f"stripes keep {kept:.2f} um of {height:.2f} um of M6 for the top")
    mirrored = sorted((height - t, height - b) for b, t in stripes)
    if any(abs(a[0] - b[0]) > 0.01 or abs(a[1] - b[1]) > 0.01 for a, b in zip(sorted(stripes), mirrored)):
        problems.append("stripes are not symmetric about the middle")
    for layer, box in design["special"]:
        if layer == "M6":
            shape = tuple(um(v) for v in box)
            for bottom, top in stripes:
                if shape[1] < top - 1e-3 and bottom + 1e-3 < shape[3]:
                    problems.append(f"supply strap on M6 at y {shape[1]:.3f} to {shape[3]:.3f} in a stripe")
    for net, layer, body in design["wires"]:
        number = int(layer[1:])
        if number > 6:
            problems.append(f"net {net} routed on {layer}")
        if layer == "M6":
            points = [tuple(float(v) for v in p.split()[:2] if v != "*") for p in re.findall(r"\(([^)]*)\)", body)]
            for point in points:
                if len(point) == 2 and any(b < um(point[1]) < t for b, t in stripes):
                    problems.append(f"net {net} has M6 wire in a stripe at y {um(point[1]):.3f}")
    if abstract:
        in_obs = False
        layer = None
        with open(abstract) as handle:
            for line in handle:
                words = line.split()
                if not words:
                    continue
                if words[0] == "SIZE":
                    size = (float(words[1]), float(words[3]))
                    if abs(size[0] - width) > 1e-3 or abs(size[1] - height) > 1e-3:
                        problems.append(f"abstract is {size[0]} x {size[1]} um")
                elif words[0] == "LAYER":
                    layer = words[1]
                elif words[0] == "RECT" and layer == "M6":
                    x1, y1, x2, y2 = (float(v) for v in words[1:5])
                    at_clock = x1 <= middle[0] <= x2 and y1 <= middle[1] <= y2 and x2 - x1 < 2
                    for bottom, top in stripes:
                        if y1 < top - 1e-3 and bottom + 1e-3 < y2 and not at_clock:
                            problems.append(f"abstract has M6 at y {y1} to {y2} in a stripe")
    check("routing", "routing layers and M6 stripes", problems)

    return check.report()


if __name__ == "__main__":
    sys.exit(main())
