#!/usr/bin/env python3
import argparse
import collections
import math
import os
import re
import sys

from cell_figures import figure, level_row

CELL_LEFS = ["asap7sc7p5t_28_R_1x_220121a.lef", "asap7sc7p5t_28_L_1x_220121a.lef",
             "asap7sc7p5t_28_SL_1x_220121a.lef"]
PARTITION_LEFS = ["build/ecc_lane/ecc_lane.lef", "build/ecc_frame/ecc_frame.lef"]
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")

# cell kinds by the names that the layout steps give them
KINDS = [
    ("repeater", re.compile(r"^rebuffer\d+$")),
    ("load repeater", re.compile(r"^load_slew\d+$")),
    ("hold", re.compile(r"^(hold\d+|reset_delay)$")),
    ("port buffer", re.compile(r"^(input|output)\d+$")),
    ("pin buffer", re.compile(r"^pin_buffer\d+$")),
    ("clock", re.compile(r"^(htree_|clkbuf_|hclk_|top_(north|east|west))|_icg_(copy|copies|delay)")),
    ("tie", re.compile(r"^u_(lane\d|frame)_\d+$")),
]
REPEATERS = {"repeater", "load repeater", "hold", "port buffer", "pin buffer"}
ORIGINS = ["placement, electrical", "placement, setup", "clock tree stage, setup"]

# interfaces of the top, by the buses' names
FAMILIES = [
    ("flag data, lanes to frame unit", re.compile(r"^u_lane\d/flag_data")),
    ("crossbar, lanes to crossbar and back", re.compile(r"xb_(in|out)_(index|valid)")),
    ("pass control, xb_busy and xb_hold", re.compile(r"pass_|xb_busy|xb_hold")),
    ("frame unit to lanes and sequencer", re.compile(r"^u_frame/(syn|flag|fill|drain)|> u_frame/(drain|fill)")),
    ("corrected data, frame unit to output slice", re.compile(r"^u_frame/out_|u_frame/out_ready|> out_")),
    ("scan and test", re.compile(r"scan_|test_mode")),
    ("reset", re.compile(r"rst_n")),
    ("top logic and its ports", re.compile(r".")),
]


def read_lefs(paths):
    macros = {}
    for path in paths:
        macro = pin = None
        rects = []
        for line in open(path):
            words = line.replace(";", " ").split()
            if not words:
                continue
            if words[0] == "MACRO":
                macro = {"size": (0.0, 0.0), "pins": {}}
                macros[words[1]] = macro
            elif macro is not None and words[0] == "SIZE":
                macro["size"] = (float(words[1]), float(words[3]))
            elif macro is not None and words[0] == "PIN":
                pin, direction, rects = words[1], "INPUT", []
            elif pin and words[0] == "DIRECTION":
                direction = words[1]
            elif pin and words[0] == "RECT":
                numbers = [float(word) for word in words[1:5]]
                rects.append(((numbers[0] + numbers[2]) / 2, (numbers[1] + numbers[3]) / 2))
            elif pin and words[:2] == ["END", pin]:
                macro["pins"][pin] = (direction, rects[0] if rects else None)
                pin = None
    return macros


def read_def(path):
    text = open(path).read()
    scale = float(re.search(r"UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", text).group(1))
    die = [float(value) / scale for value in
           re.search(r"DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", text).groups()]

    components = {}
    section = re.search(r"^COMPONENTS\s+\d+\s*;(.*?)^END COMPONENTS", text, re.M | re.S).group(1)
    for statement in section.split(";"):
        words = statement.split()
        match = re.search(r"\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)", statement)
        if len(words) >= 3 and words[0] == "-" and match:
            components[words[1].replace("\\", "")] = (
                words[2], float(match.group(1)) / scale, float(match.group(2)) / scale, match.group(3))

    ports = {}
    section = re.search(r"^PINS\s+\d+\s*;(.*?)^END PINS", text, re.M | re.S).group(1)
    for statement in re.split(r"^\s*-\s", section, flags=re.M)[1:]:
        if re.search(r"USE\s+(POWER|GROUND)", statement):
            continue
        match = re.search(r"\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", statement)
        direction = re.search(r"DIRECTION\s+(\w+)", statement)
        if match:
            ports[statement.split(None, 1)[0].replace("\\", "")] = (
                direction.group(1) if direction else "INPUT",
                float(match.group(1)) / scale, float(match.group(2)) / scale)

    nets = {}
    section = re.search(r"^NETS\s+\d+\s*;(.*?)^END NETS", text, re.M | re.S).group(1)
    for statement in re.split(r"^\s*-\s", section, flags=re.M)[1:]:
        head = statement.split("+", 1)[0]
        nets[statement.split(None, 1)[0].replace("\\", "")] = [
            (inst.replace("\\", ""), pin.replace("\\", "")) for inst, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head)]
    return components, ports, nets, die


def component_names(path):
    text = open(path).read()
    section = re.search(r"^COMPONENTS\s+\d+\s*;(.*?)^END COMPONENTS", text, re.M | re.S).group(1)
    return {match.replace("\\", "") for match in re.findall(r"^\s*-\s+(\S+)", section, re.M)}


def orient_point(x, y, width, height, orient):
    return {"N": (x, y), "S": (width - x, height - y), "FN": (width - x, y), "FS": (x, height - y)}[orient]


class Layout:
    def __init__(self, def_path, lef_paths):
        self.macros = read_lefs(lef_paths)
        self.components, self.ports, self.nets, self.die = read_def(def_path)
        self.kinds = {}
        for name, (master, *_) in self.components.items():
            if master not in self.macros:
                self.kinds[name] = "macro"
            elif master in ("ecc_lane", "ecc_frame"):
                self.kinds[name] = "partition"
            elif PHYSICAL.match(master):
                self.kinds[name] = "physical"
            else:
                self.kinds[name] = next((kind for kind, pattern in KINDS if pattern.search(name)), "logic")
        self.driver = {}
        self.loads = collections.defaultdict(list)
        self.outputs = {}
        for net, terms in self.nets.items():
            for term in terms:
                if self.is_output(term):
                    self.driver[net] = term
                    self.outputs[term[0]] = net
                else:
                    self.loads[net].append(term)

    def is_output(self, term):
        inst, pin = term
        if inst == "PIN":
            return self.ports.get(pin, ("INPUT",))[0] == "INPUT"
        master = self.components[inst][0]
        return self.macros.get(master, {"pins": {}})["pins"].get(pin, ("INPUT",))[0] == "OUTPUT"

    def position(self, term):
        inst, pin = term
        if inst == "PIN":
            return self.ports[pin][1:]
        master, x, y, orient = self.components[inst]
        width, height = self.macros[master]["size"]
        centre = self.macros[master]["pins"].get(pin, (None, None))[1]
        if self.kinds[inst] != "partition" or centre is None:
            return x + width / 2, y + height / 2
        px, py = orient_point(centre[0], centre[1], width, height, orient)
        return x + px, y + py

    def kind(self, term):
        return "port" if term[0] == "PIN" else self.kinds[term[0]]


def distance(a, b):
    return abs(a[0] - b[0]) + abs(a[1] - b[1])


def trace(layout, net):
    """Every end that a driver reaches through repeaters, with its path length and repeater count."""
    root = layout.driver[net]
    repeaters = []
    ends = []
    pending = [(net, layout.position(root), 0.0, 0)]
    while pending:
        net, origin, length, count = pending.pop()
        for term in layout.loads[net]:
            place = layout.position(term)
            reach = length + distance(origin, place)
            if layout.kind(term) in REPEATERS and term[0] in layout.outputs:
                repeaters.append(term[0])
                pending.append((layout.outputs[term[0]], place, reach, count + 1))
            else:
                ends.append((term, reach, count))
    return root, ends, repeaters


def side(layout, term):
    inst, pin = term
    base = re.sub(r"\[\d+\]$", "", pin)
    if inst == "PIN":
        return base
    if layout.kinds[inst] == "partition":
        return f"{inst}/{base}"
    return inst.split(".")[0] if "." in inst else "top logic"


def bus_name(layout, root, ends):
    start = side(layout, root)
    lanes = collections.defaultdict(set)
    others = set()
    for term, _, _ in ends:
        name = side(layout, term)
        match = re.match(r"u_lane(\d)/(.*)", name)
        if match:
            lanes[match.group(2)].add(match.group(1))
        elif name != start:
            others.add(name)
    targets = [f"u_lane{''.join(sorted(numbers))}/{pin}" for pin, numbers in sorted(lanes.items())]
    targets += sorted(others)
    if not targets or (start == "top logic" and targets == ["top logic"]):
        return start if start != "top logic" else "top logic, inside"
    if len(targets) > 2:
        targets = targets[:2] + ["..."]
    return f"{start} > {' '.join(targets)}"


# Timing-driven global placement keeps the buffers of its electrical repair.
# They are numbered below the first of the later repair_design's own.
def origin_of(name, placed, first_load_repeater):
    if name not in placed:
        return ORIGINS[2]
    number = int(re.search(r"(\d+)$", name).group(1))
    return ORIGINS[0] if number < first_load_repeater else ORIGINS[1]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("layout", nargs="?", default="build/ecc_top/finish.def")
    parser.add_argument("--placed", default="build/ecc_top/place.def",
                        help="the placement stage's DEF, which tells placement repeaters from later ones")
    parser.add_argument("--long", type=float, default=100.0,
                        help="length in um from which a bus's repeaters give the spacing")
    parser.add_argument("--fanout", type=int, default=64, help="loads that one repeater of a wide net drives")
    parser.add_argument("--spec", default="doc/specification.rst", help="holds the top's planned synthesized cells")
    arguments = parser.parse_args()
    flow_home = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
    lefs = [os.path.join(flow_home, "platforms/asap7/lef", name) for name in CELL_LEFS] + PARTITION_LEFS
    for path in [arguments.layout, arguments.placed] + lefs:
        if not os.path.isfile(path):
            print(f"top repeaters: {path} does not exist")
            sys.exit(2)
    layout = Layout(arguments.layout, lefs)
    planned_logic = figure(level_row(arguments.spec, "ecc_top").get("planned cells"))
    placed = component_names(arguments.placed)
    load_numbers = [int(name[9:]) for name in layout.components if layout.kinds[name] == "load repeater"]
    first_load_repeater = min(load_numbers) if load_numbers else 0

    # cells by kind
    counts = collections.Counter(layout.kinds.values())
    print(f"{arguments.layout}: die {layout.die[2]:.3f} x {layout.die[3]:.3f} um")
    for kind in ["logic", "repeater", "load repeater", "hold", "port buffer", "pin buffer", "clock", "tie"]:
        print(f"  {kind:14s} {counts[kind]:6,}")
    cells = sum(counts[kind] for kind in counts if kind not in ("partition", "macro", "physical"))
    print(f"  {'placed cells':14s} {cells:6,}")
    print()

    # every driver that is no repeater or clock cell, and the tree of repeaters below it
    buses = {}
    spacings = []
    for net in sorted(layout.driver):
        root = layout.driver[net]
        if layout.kind(root) in REPEATERS | {"clock", "tie"} or not layout.loads[net]:
            continue
        root, ends, repeaters = trace(layout, net)
        if not ends:
            continue
        start = layout.position(root)
        far, path, count = max(ends, key=lambda end: distance(start, layout.position(end[0])))
        reach = distance(start, layout.position(far))
        entry = buses.setdefault(bus_name(layout, root, ends), {
            "bits": 0, "length": 0.0, "kinds": collections.Counter(), "origins": collections.Counter(),
            "spacing": [], "trees": []})
        entry["bits"] += 1
        entry["length"] += reach
        entry["trees"].append((reach, len(ends)))
        for name in repeaters:
            entry["kinds"][layout.kinds[name]] += 1
            if layout.kinds[name] in ("repeater", "load repeater"):
                entry["origins"][origin_of(name, placed, first_load_repeater)] += 1
        if count:
            entry["spacing"].append(path / (count + 1))
            if reach >= arguments.long and len(ends) <= arguments.fanout:
                spacings.append(path / (count + 1))

    # repeater spacing on the long buses, and what each bus needs at that spacing
    if not spacings:
        print("top repeaters: no repeated bus is long enough to give a spacing")
        sys.exit(1)
    spacing = sum(spacings) / len(spacings)
    for bus, entry in buses.items():
        entry["need"] = 0
        for reach, loads in entry["trees"]:
            entry["need"] += max(0, math.ceil(reach / spacing) - 1)
            if loads > arguments.fanout:
                entry["need"] += math.ceil(loads / arguments.fanout)
        entry["repair"] = sum(entry["origins"].values())
        entry["family"] = next(label for label, pattern in FAMILIES if pattern.search(bus))

    print(f"{'bus':62s} {'bits':>4s} {'length':>6s} {'repeaters':>9s} {'per bit':>7s} {'spacing':>7s} "
          f"{'hold':>4s} {'need':>4s}  cause")
    for bus, entry in sorted(buses.items(), key=lambda item: (-item[1]["repair"], item[0])):
        if not entry["repair"] and not entry["need"]:
            continue
        mean_spacing = sum(entry["spacing"]) / len(entry["spacing"]) if entry["spacing"] else 0.0
        cause = entry["origins"].most_common(1)[0][0] if entry["repair"] else ""
        print(f"{bus[:62]:62s} {entry['bits']:4d} {entry['length'] / entry['bits']:6.1f} {entry['repair']:9d} "
              f"{entry['repair'] / entry['bits']:7.2f} {mean_spacing:7.1f} {entry['kinds']['hold']:4d} "
              f"{entry['need']:4d}  {cause}")
    print()

    origins = collections.Counter()
    for entry in buses.values():
        origins.update(entry["origins"])
    for origin in ORIGINS:
        print(f"repeaters from {origin}: {origins[origin]:,}")
    print(f"repeater spacing on buses of {arguments.long:.0f} um or more: {spacing:.1f} um, mean of {len(spacings)} "
          f"paths from driver to farthest load")
    print()

    # the same by interface
    print(f"{'interface':46s} {'bits':>5s} {'length':>6s} {'repeaters':>9s} {'need':>5s}")
    need = 0
    for label, _ in FAMILIES:
        members = [entry for entry in buses.values() if entry["family"] == label]
        bits = sum(entry["bits"] for entry in members)
        length = sum(entry["length"] for entry in members) / max(bits, 1)
        repair = sum(entry["repair"] for entry in members)
        family_need = sum(entry["need"] for entry in members)
        need += family_need
        print(f"{label:46s} {bits:5d} {length:6.1f} {repair:9,} {family_need:5,}")
    print(f"{'all':46s} {'':5s} {'':6s} {sum(origins.values()):9,} {need:5,}")
    print()

    # placed cells of the top
    plan = [("synthesized logic, planned", planned_logic),
            (f"repeaters, one per {spacing:.1f} um and per {arguments.fanout} loads", need),
            ("hold cells", counts["hold"]),
            ("port buffers", counts["port buffer"]),
            ("clock cells", counts["clock"]),
            ("tie cells", counts["tie"])]
    for label, value in plan:
        print(f"{label:52s} {value:6,}")
    print(f"{'planned placed cells':52s} {sum(value for _, value in plan):6,}")


if __name__ == "__main__":
    main()
