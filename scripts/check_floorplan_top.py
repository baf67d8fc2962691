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
    synchronizer_first_stage} {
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


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", help="placed DEF, default BUILD/place.def")
    parser.add_argument("--routed", help="routed DEF, default BUILD/eco.def or else BUILD/route.def where one exists")
    args = parser.parse_args()

    level = os.environ.get("LEVEL", "ecc_top")
    build = os.environ.get("BUILD", f"build/{level}")
    def_file = args.def_file or f"{build}/place.def"
    routed_file = args.routed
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
