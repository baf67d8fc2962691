#!/usr/bin/env python3
import argparse
import fnmatch
import glob
import os
import re
import subprocess
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from check_floorplan import FLIPS, Check, overlaps, read_def, read_lef_files, tcl_list  # noqa: E402

SETTINGS = r"""
proc set_thread_count {args} {}
source flow/common.tcl
foreach name {die_width die_height channel_limit macro_halo partition_masters partition_clock
    partition_pin_reach max_layer m6_period m6_reserved_width row_height scan_bits
    synchronizer_first_stage htree_layers} {
  puts "$name\t[set $name]"
}
foreach master $partition_masters {
  puts "view\t$master\t[partition_file $master lef]"
}
"""

# The floorplan table of the specification: each partition's orientation
# and quadrant, west or east of the spine and north or south of the middle.
PARTITIONS = {
    "u_lane0": ("ecc_lane", "N", "west", "north"),
    "u_lane1": ("ecc_lane", "FS", "west", "south"),
    "u_lane2": ("ecc_lane", "FN", "east", "north"),
    "u_lane3": ("ecc_lane", "S", "east", "south"),
    "u_frame": ("ecc_frame", "N", "spine", None),
}

# top pins by edge
NORTH = ["clk", "rst_n", "hclk", "hresetn", "in_*", "hsel", "haddr*", "htrans*", "hwrite", "hsize*",
         "hwdata*", "hready", "hreadyout", "hresp", "hrdata*", "irq", "scan_en", "test_mode",
         "scan_in*", "scan_out*"]
SOUTH = ["out_*"]

OUTPUTS = ["out_*", "in_ready", "hreadyout", "hresp", "hrdata*", "irq", "scan_out*"]
# the H-tree's nets, as the clock stage names them
HTREE_NETS = "htree_*"
# a scan path passes buffers and delay cells, never an inverter
PASSING = re.compile(r"^(BUF|HB)")


def read_settings(level):
    env = dict(os.environ, LEVEL=level, BUILD=os.environ.get("BUILD", f"build/{level}"), THREADS="1")
    result = subprocess.run(["tclsh", "/dev/stdin"], input=SETTINGS, capture_output=True, text=True, env=env)
    if result.returncode != 0:
        raise SystemExit(f"check_floorplan_top: settings unreadable: {result.stderr.strip()}")
    values = {"views": {}}
    for line in result.stdout.splitlines():
        key, *fields = line.split("\t")
        if key == "view":
            values["views"][fields[0]] = fields[1]
        elif key:
            try:
                values[key] = float(fields[0])
            except ValueError:
                values[key] = fields[0]
    return values


def matches(name, patterns):
    return any(fnmatch.fnmatchcase(name, pattern) for pattern in patterns)


def lef_obstructions(path, layer_name):
    """Obstruction rectangles of one layer in an abstract."""
    boxes = []
    in_obs = False
    layer = None
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if words[0] == "OBS":
                in_obs = True
            elif in_obs and words[0] == "LAYER":
                layer = words[1]
            elif in_obs and words[0] == "RECT" and layer == layer_name:
                boxes.append(tuple(float(value) for value in words[1:5]))
    return boxes


def wire_boxes(design, layer_name, width):
    """Rectangles of the routed signal wires on one layer, in DEF units."""
    boxes = []
    half = width / 2
    for net, layer, body in design["wires"]:
        if layer != layer_name:
            continue
        points = []
        for text in re.findall(r"\(([^)]*)\)", body):
            values = text.split()[:2]
            if len(values) < 2:
                continue
            x = points[-1][0] if values[0] == "*" and points else float(values[0])
            y = points[-1][1] if values[1] == "*" and points else float(values[1])
            points.append((x, y))
        for (x1, y1), (x2, y2) in zip(points, points[1:]):
            boxes.append((net, (min(x1, x2) - half, min(y1, y2) - half, max(x1, x2) + half, max(y1, y2) + half)))
    return boxes


def via_layer_rects(paths, layer_name):
    """Rectangles of one layer in each fixed via of the LEFs and of a DEF's VIAS section, in um and DEF units."""
    vias = {}
    for path in paths:
        name = layer = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if len(words) >= 2 and words[0] == "VIA":
                    name, layer = words[1], None
                elif name and words[:1] == ["LAYER"]:
                    layer = words[1]
                elif name and words[:1] == ["RECT"] and layer == layer_name:
                    vias.setdefault(name, []).append(tuple(float(value) for value in words[1:5]))
                elif name and words[:2] == ["END", name]:
                    name = None
    return vias


def supply_pins(path, layer_name):
    """Supply pin rectangles of one layer in an abstract, by net."""
    pins = {}
    pin = layer = None
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if words[:1] == ["PIN"]:
                pin, layer = words[1], None
            elif pin and words[:1] == ["USE"] and words[1].rstrip(";") not in ("POWER", "GROUND"):
                pin = None
            elif pin and words[:1] == ["LAYER"]:
                layer = words[1]
            elif pin and words[:1] == ["RECT"] and layer == layer_name:
                pins.setdefault(pin, []).append(tuple(float(value) for value in words[1:5]))
            elif pin and words[:2] == ["END", pin]:
                pin = None
    return pins


def layer_width(paths, layer_name):
    """The default wire width of a routing layer in the technology LEF."""
    for path in paths:
        layer = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if words[:1] == ["LAYER"] and len(words) == 2:
                    layer = words[1]
                elif layer == layer_name and words[:1] == ["WIDTH"] and len(words) == 3:
                    return float(words[1])
    raise SystemExit(f"check_floorplan_top: no width of {layer_name} in {paths}")


def m6_shapes(path, via_rects, width):
    """Every M6 shape of a routed DEF, as (net, box) in DEF units: signal wires at the layer's width,
    their patches and via pads, and the supply straps."""
    unit = 1.0
    shapes = []
    section = None
    statement = []
    def_vias = {}
    half = width / 2
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if words[0] == "UNITS":
                unit = float(words[3])
            elif words[0] in ("VIAS", "NETS", "SPECIALNETS"):
                section = words[0]
            elif words[:2] == ["END", section]:
                section = None
            elif section:
                statement.append(line.strip())
                if not line.rstrip().endswith(";"):
                    continue
                text = " ".join(statement)
                statement = []
                if section == "VIAS":
                    name = text.split()[1]
                    for box in re.findall(r"RECT M6 \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text):
                        def_vias.setdefault(name, []).append(tuple(float(value) for value in box))
                    continue
                net = text.split()[1]
                for element in re.split(r"\b(?:ROUTED|NEW|FIXED|COVER)\s+", text)[1:]:
                    parts = element.split()
                    if parts[0] != "M6" and not any(name in via_rects or name in def_vias for name in parts):
                        continue
                    points = []
                    for x, y in re.findall(r"\( (-?\d+|\*) (-?\d+|\*)(?: -?\d+)? \)", element):
                        x = points[-1][0] if x == "*" else float(x)
                        y = points[-1][1] if y == "*" else float(y)
                        points.append((x, y))
                    if section == "SPECIALNETS":
                        if parts[0] == "M6" and len(points) == 2:
                            strap = float(parts[1]) / 2
                            (x1, y1), (x2, y2) = points
                            if y1 == y2:
                                shapes.append((net, (min(x1, x2), y1 - strap, max(x1, x2), y1 + strap)))
                            else:
                                shapes.append((net, (x1 - strap, min(y1, y2), x1 + strap, max(y1, y2))))
                        continue
                    if parts[0] == "M6":
                        wire = half * unit
                        for (x1, y1), (x2, y2) in zip(points, points[1:]):
                            shapes.append((net, (min(x1, x2) - wire, min(y1, y2) - wire,
                                                 max(x1, x2) + wire, max(y1, y2) + wire)))
                        patch = re.search(r"RECT \( (-?\d+) (-?\d+) (-?\d+) (-?\d+) \)", element)
                        if patch and points:
                            x, y = points[-1]
                            a, b, c, d = (float(value) for value in patch.groups())
                            shapes.append((net, (x + a, y + b, x + c, y + d)))
                    last = None
                    for x, y, name in re.findall(r"\( (-?\d+|\*) (-?\d+|\*)(?: -?\d+)? \)|(\S+)", element):
                        if not name:
                            last = (last[0] if x == "*" else float(x), last[1] if y == "*" else float(y))
                            continue
                        if last is None:
                            continue
                        for a, b, c, d in def_vias.get(name, []):
                            shapes.append((net, (last[0] + a, last[1] + b, last[0] + c, last[1] + d)))
                        for a, b, c, d in via_rects.get(name, []):
                            shapes.append((net, (last[0] + a * unit, last[1] + b * unit,
                                                 last[0] + c * unit, last[1] + d * unit)))
    return shapes


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", help="placed DEF, default BUILD/place.def")
    parser.add_argument("--routed", help="routed DEF, default BUILD/eco.def or else BUILD/route.def where one exists")
    parser.add_argument("--finished", help="finished DEF, on which every check then runs")
    args = parser.parse_args()

    level = os.environ.get("LEVEL", "ecc_top")
    build = os.environ.get("BUILD", f"build/{level}")
    def_file = args.finished or args.def_file or f"{build}/place.def"
    routed_file = args.finished or args.routed
    if not routed_file and not args.def_file:
        routed_file = next((f"{build}/{stage}.def" for stage in ("eco", "route") if os.path.exists(f"{build}/{stage}.def")), None)
    if not os.path.exists(def_file):
        raise SystemExit(f"check_floorplan_top: {def_file} is missing")

    settings = read_settings(level)
    design = read_def(def_file)
    platform = os.path.join(os.environ["FLOW_HOME"], "platforms/asap7/lef")
    masters = read_lef_files(glob.glob(f"{platform}/asap7sc7p5t_28_*_1x_220121a.lef") + list(settings["views"].values()))
    unit = design["units"]
    check = Check(level)

    def um(value):
        return value / unit

    die = [um(value) for value in design["die"]]
    components = design["components"]
    partition_masters = tcl_list(settings["partition_masters"])

    # partitions: place and orientation as the floorplan table gives them
    boxes = {}
    # the partitions' signal pin shapes as their abstracts give them, placed
    pin_shapes = {}
    problems = []
    for name, comp in components.items():
        if comp["master"] in partition_masters and name not in PARTITIONS:
            problems.append(f"{name} is a partition the floorplan does not name")
    for name, (master, orient, side, half) in PARTITIONS.items():
        comp = components.get(name)
        if comp is None or comp["master"] != master:
            problems.append(f"{name}: no {master}")
            continue
        width, height = masters[master]["size"]
        x, y = um(comp["x"]), um(comp["y"])
        boxes[name] = (x, y, x + width, y + height)
        flip_x, flip_y = FLIPS.get(comp["orient"], (False, False))
        for layer, (x1, y1, x2, y2) in masters[master]["shapes"]:
            if flip_x:
                x1, x2 = width - x2, width - x1
            if flip_y:
                y1, y2 = height - y2, height - y1
            pin_shapes.setdefault(layer, []).append((x + x1, y + y1, x + x2, y + y2))
        if comp["orient"] != orient:
            problems.append(f"{name}: {orient} expected, {comp['orient']} found")
        if comp["status"] not in ("FIXED", "FIRM", "PLACED"):
            problems.append(f"{name}: {comp['status']}")
    if len(boxes) == len(PARTITIONS):
        spine = boxes["u_frame"]
        for name, (master, orient, side, half) in PARTITIONS.items():
            if side == "spine":
                continue
            box = boxes[name]
            if (side == "west" and box[2] > spine[0]) or (side == "east" and box[0] < spine[2]):
                problems.append(f"{name} is not {side} of the spine")
            pair = [other for other, entry in PARTITIONS.items() if entry[2] == side and other != name][0]
            if (half == "north") != (box[1] >= boxes[pair][3]):
                problems.append(f"{name} is not the {half} lane of its side")
    check("partitions", "partitions placed and turned as the floorplan gives", problems)

    # channels: plain and at most the limit wide
    problems = []
    limit = settings["channel_limit"]
    if len(boxes) == len(PARTITIONS):
        spine = boxes["u_frame"]
        gaps = {
            "west of the spine": spine[0] - max(boxes["u_lane0"][2], boxes["u_lane1"][2]),
            "east of the spine": min(boxes["u_lane2"][0], boxes["u_lane3"][0]) - spine[2],
            "between the west lanes": boxes["u_lane0"][1] - boxes["u_lane1"][3],
            "between the east lanes": boxes["u_lane2"][1] - boxes["u_lane3"][3],
        }
        for where, gap in gaps.items():
            if not 0 < gap <= limit + 1e-3:
                problems.append(f"channel {where} is {gap:.3f} um, limit {limit}")
        for a in boxes:
            for b in boxes:
                if a < b and overlaps(boxes[a], boxes[b]):
                    problems.append(f"{a} overlaps {b}")
    else:
        problems.append("partitions missing")
    check("channels", f"channels plain and at most {limit} um", problems)

    # pins by edge, clk over the spine
    problems = []
    for name, pin in design["pins"].items():
        if pin["special"] or not pin["layers"] or pin["at"] is None:
            continue
        x, y = um(pin["at"][0]), um(pin["at"][1])
        edge = "north" if abs(y - die[3]) < 1.0 else "south" if abs(y - die[1]) < 1.0 else "side"
        wanted = "north" if matches(name, NORTH) else "south" if matches(name, SOUTH) else None
        if wanted is None:
            problems.append(f"{name} belongs to no edge of the floorplan")
        elif edge != wanted:
            problems.append(f"{name} on the {edge} edge, {wanted} expected")
        if name == "clk" and "u_frame" in boxes and not boxes["u_frame"][0] <= x <= boxes["u_frame"][2]:
            problems.append(f"clk at x {x:.2f}, not over the spine")
    check("pins", "pins on their edges", problems)

    # cells placed, clear of the partitions and their halos
    problems = []
    halo = settings["macro_halo"]
    for name, comp in components.items():
        if comp["master"] in partition_masters:
            continue
        if comp["status"] == "UNPLACED":
            problems.append(f"{name} unplaced")
            continue
        size = masters.get(comp["master"], {}).get("size")
        if size is None:
            problems.append(f"{name}: {comp['master']} of unknown size")
            continue
        x, y = um(comp["x"]), um(comp["y"])
        cell = (x, y, x + size[0], y + size[1])
        for block, box in boxes.items():
            kept = (box[0] - halo + 1e-3, box[1] - halo + 1e-3, box[2] + halo - 1e-3, box[3] + halo - 1e-3)
            if overlaps(cell, kept):
                problems.append(f"{name} within {halo} um of {block}")
    check("keepouts", f"cells placed and {halo} um clear of the partitions", problems)

    # scan: the top's own chains from scan_in to scan_out through buffers,
    # and every other scan bit straight to a partition's scan pins
    loads = {}
    drivers = {}
    driven = {}
    for net, connections in design["nets"].items():
        for inst, pin in connections:
            if inst == "PIN":
                (loads if matches(pin, OUTPUTS) else drivers).setdefault(net, []).append((inst, pin))
                continue
            master = masters.get(components.get(inst, {}).get("master"), {})
            direction = master.get("pins", {}).get(pin, {}).get("direction", "INPUT")
            (drivers if direction == "OUTPUT" else loads).setdefault(net, []).append((inst, pin))
            if direction == "OUTPUT":
                driven[(inst, pin)] = net
    port_net = {name: pin["net"] for name, pin in design["pins"].items()}

    def follow(net, seen):
        """The scan inputs and ports that a net reaches through buffers, inverters and delay cells."""
        reached = []
        for inst, pin in loads.get(net, []):
            if inst == "PIN":
                reached.append(("PIN", pin))
                continue
            master = components[inst]["master"]
            if PASSING.match(master) and pin == "A" and inst not in seen:
                seen.add(inst)
                if (inst, "Y") in driven:
                    reached.extend(follow(driven[(inst, "Y")], seen))
            elif pin == "SI" or (components[inst]["master"] in partition_masters and pin.startswith("scan_in")):
                reached.append((inst, pin))
        return [(inst, pin) for inst, pin in reached if inst != "PIN" or pin.startswith("scan_out")]

    def output_net(inst, pins):
        for name in pins:
            if (inst, name) in driven:
                return driven[(inst, name)]
        return None

    problems = []
    chains = {int(bit): clock for clock, bit in zip(*[iter(tcl_list(settings["scan_bits"]))] * 2)}
    scanned = set()
    first_stage = settings["synchronizer_first_stage"]
    width = max([len([name for name in design["pins"] if name.startswith("scan_in[")])] + [bit + 1 for bit in chains])
    for bit in range(width):
        start = port_net.get(f"scan_in[{bit}]")
        if start is None:
            problems.append(f"scan_in[{bit}] is not connected")
            continue
        reached = follow(start, set())
        if bit not in chains:
            if len(reached) != 1 or reached[0][0] not in boxes:
                problems.append(f"scan_in[{bit}] reaches {reached[:2]}, not one partition")
            continue
        length = 0
        last = None
        while len(reached) == 1 and reached[0][0] != "PIN" and reached[0][0] not in boxes:
            inst = reached[0][0]
            if inst in scanned:
                problems.append(f"chain {bit} loops at {inst}")
                break
            scanned.add(inst)
            length += 1
            last = inst
            reached = follow(output_net(inst, ["QN", "Q"]), set())
        if reached != [("PIN", f"scan_out[{bit}]")]:
            problems.append(f"chain {bit} ends at {reached[:2]} after {length} flops")
        elif last and fnmatch.fnmatchcase(last.replace("\\", ""), first_stage.replace("\\", "")):
            problems.append(f"chain {bit} ends on a synchronizer's first stage, {last}")
    flops = [name for name, comp in components.items() if comp["master"].startswith("SDF")]
    unchained = [name for name in flops if name not in scanned]
    if unchained:
        problems.append(f"{len(unchained)} scan flops on no chain, such as {unchained[0]}")
    check("scan", f"scan chains of {len(scanned)} flops", problems)

    # routing: layers, and over a partition only M7 and the M6 stripes
    problems = []
    if routed_file and os.path.exists(routed_file):
        routed = read_def(routed_file)
        top = int(settings["max_layer"][1:])
        reach = settings["partition_pin_reach"]
        period = settings["m6_period"]
        stripe = settings["m6_reserved_width"]
        for net, layer, body in routed["wires"]:
            if int(layer[1:]) > top:
                problems.append(f"net {net} on {layer}")
        for layer in ("M2", "M3", "M4", "M5", "M6"):
            for net, box in wire_boxes(routed, layer, 0.0):
                wire = tuple(um(value) for value in box)
                # A wire that lies on a partition's pin shape of its layer
                # adds no metal over the partition beyond that pin.
                if any(shape[0] - 0.001 <= wire[0] and wire[2] <= shape[2] + 0.001
                       and shape[1] - 0.001 <= wire[1] and wire[3] <= shape[3] + 0.001
                       for shape in pin_shapes.get(layer, [])):
                    continue
                for block, outline in boxes.items():
                    inner = (outline[0] + reach, outline[1] + reach, outline[2] - reach, outline[3] - reach)
                    if layer != "M6" and overlaps(wire, inner):
                        problems.append(f"net {net} on {layer} over {block}")
                    elif layer == "M6" and overlaps(wire, outline):
                        centre = (outline[1] + outline[3]) / 2
                        offset = ((wire[1] + wire[3]) / 2 - centre) % period
                        distance = min(offset, period - offset)
                        if distance > stripe / 2:
                            problems.append(f"net {net} on M6 over {block} outside the stripes")
    else:
        problems.append("no routed layout to check") if args.routed else None
    check("routing", f"routing up to {settings['max_layer']}, over the partitions in the M6 stripes and on M7", problems)

    # The H-tree's wires lie on its own layers. Below them a net has only the
    # via stacks down to the pins that it connects, within a cell's reach.
    problems = []
    wires = 0
    if routed_file and os.path.exists(routed_file):
        routed = read_def(routed_file)
        lowest, highest = (int(name[1:]) for name in settings["htree_layers"].split("-"))
        reach = 0.5
        footprints = {}
        for net, connections in routed["nets"].items():
            if not fnmatch.fnmatchcase(net, HTREE_NETS):
                continue
            for inst, pin in connections:
                comp = routed["components"].get(inst)
                size = masters.get(comp["master"], {}).get("size") if comp else None
                if size is None:
                    continue
                x, y = um(comp["x"]), um(comp["y"])
                footprints.setdefault(net, []).append((x - reach, y - reach, x + size[0] + reach, y + size[1] + reach))
        for net, layer, body in routed["wires"]:
            if not fnmatch.fnmatchcase(net, HTREE_NETS):
                continue
            wires += 1
            if lowest <= int(layer[1:]) <= highest:
                continue
            points = []
            for text in re.findall(r"\(([^)]*)\)", body):
                values = text.split()[:2]
                x = points[-1][0] if values[0] == "*" and points else um(float(values[0]))
                y = points[-1][1] if values[1] == "*" and points else um(float(values[1]))
                points.append((x, y))
            box = (min(x for x, y in points), min(y for x, y in points), max(x for x, y in points), max(y for x, y in points))
            if not any(f[0] <= box[0] and f[1] <= box[1] and box[2] <= f[2] and box[3] <= f[3]
                       for f in footprints.get(net, [])):
                problems.append(f"net {net} on {layer} at ({box[0]:.3f}, {box[1]:.3f}) to ({box[2]:.3f}, {box[3]:.3f}), "
                                f"away from its pins")
        if wires == 0:
            problems.append("no H-tree wires in the routed layout")
    elif args.routed or args.finished:
        problems.append("no routed layout to check")
    check("htree", f"H-tree on {settings['htree_layers']} ({wires} wires), below only at its pins", problems)

    # the M6 reservation: over a partition the top's M6 metal of every kind,
    # via pads and supply straps included, lies in the stripes
    # The top's straps meet each partition's M6 supply pins, which are the
    # partition's own straps, and metal on such a pin adds nothing over it.
    supplies = {}
    for name, (master, orient, side, half) in PARTITIONS.items():
        if name not in boxes:
            continue
        width, height = masters[master]["size"]
        flip_x, flip_y = FLIPS.get(components[name]["orient"], (False, False))
        x, y = boxes[name][:2]
        for net, rects in supply_pins(settings["views"][master], "M6").items():
            for x1, y1, x2, y2 in rects:
                if flip_x:
                    x1, x2 = width - x2, width - x1
                if flip_y:
                    y1, y2 = height - y2, height - y1
                supplies.setdefault(net, []).append((x + x1, y + y1, x + x2, y + y2))

    problems = []
    shapes = 0
    if routed_file and os.path.exists(routed_file) and len(boxes) == len(PARTITIONS):
        tech = glob.glob(f"{platform}/asap7_tech_1x_*.lef")
        period = settings["m6_period"]
        stripe = settings["m6_reserved_width"]
        for net, box in m6_shapes(routed_file, via_layer_rects(tech, "M6"), layer_width(tech, "M6")):
            shape = tuple(um(value) for value in box)
            if any(pin[0] - 1e-3 <= shape[0] and shape[2] <= pin[2] + 1e-3 and pin[1] - 1e-3 <= shape[1]
                   and shape[3] <= pin[3] + 1e-3 for pin in supplies.get(net, [])):
                continue
            for block, outline in boxes.items():
                if not overlaps(shape, outline):
                    continue
                shapes += 1
                centre = (outline[1] + outline[3]) / 2
                index = round(((shape[1] + shape[3]) / 2 - centre) / period)
                bottom = centre + index * period - stripe / 2
                if shape[1] < bottom - 1e-3 or shape[3] > bottom + stripe + 1e-3:
                    problems.append(f"{net} on M6 at y {shape[1]:.3f} to {shape[3]:.3f} over {block} "
                                    f"outside the stripe {bottom:.3f} to {bottom + stripe:.3f}")
    elif args.routed or args.finished:
        problems.append(f"no routed layout of {len(boxes)} placed partitions to check")
    check("reservation", f"M6 of the top over the partitions in the stripes ({shapes} shapes off their supply pins)",
          problems)

    # abstracts: each partition's own M6 wires are obstructions in its LEF,
    # and the stripes are open
    problems = []
    pieces = 0
    for master in partition_masters:
        view = settings["views"][master]
        obstructions = lef_obstructions(view, "M6")
        width, height = masters[master]["size"]
        centre = height / 2
        for box in obstructions:
            offset = ((box[1] + box[3]) / 2 - centre) % settings["m6_period"]
            distance = min(offset, settings["m6_period"] - offset)
            if distance + (box[3] - box[1]) / 2 < settings["m6_reserved_width"] / 2 - 1e-3 and box[2] - box[0] > 2.0:
                problems.append(f"{master}: obstruction on M6 at y {box[1]} in a stripe")
        folder = os.path.dirname(view)
        own = next((path for path in (f"{folder}/final.def", f"{folder}/{master}.def") if os.path.exists(path)), None)
        if own is None:
            continue
        placed = read_def(own)
        missing = 0
        example = None
        for net, box in wire_boxes(placed, "M6", 32):
            pieces += 1
            wire = tuple(placed_value / placed["units"] for placed_value in box)
            covered = any(o[0] <= wire[0] + 1e-3 and o[1] <= wire[1] + 1e-3 and o[2] >= wire[2] - 1e-3
                          and o[3] >= wire[3] - 1e-3 for o in obstructions)
            if not covered:
                missing += 1
                example = example or f"{net} at ({wire[0]:.3f}, {wire[1]:.3f})"
        if missing:
            problems.append(f"{master}: {missing} M6 wire pieces of its own not obstructed in its abstract, such as {example}")
    check("abstracts", f"partition abstracts: stripes open, {pieces} pieces of their own M6 wires obstructed", problems)

    return check.report()


if __name__ == "__main__":
    sys.exit(main())
