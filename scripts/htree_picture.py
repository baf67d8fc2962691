#!/usr/bin/env python3
"""A picture of the top's H-tree from a routed DEF: the wires of the htree_* nets by layer, over the
partitions' outlines, drawn by KLayout without a display."""
import argparse
import glob
import os
import re
import sys

import klayout.db as db
import klayout.lay as lay

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from check_floorplan import read_def, read_lef_files  # noqa: E402

COLOURS = {"M1": 0x4060ff, "M2": 0xff4040, "M3": 0x40c040, "M4": 0xffa020, "M5": 0xc040ff,
           "M6": 0x20a0e0, "M7": 0xe02060}
OUTLINE = 0x808080


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file")
    parser.add_argument("picture")
    parser.add_argument("--views", nargs="*", default=[], help="the partitions' abstracts")
    parser.add_argument("--nets", default="htree_", help="prefix of the nets drawn")
    parser.add_argument("--width", type=int, default=1600, help="picture width in pixels")
    arguments = parser.parse_args()

    design = read_def(arguments.def_file)
    unit = design["units"]
    platform = os.path.join(os.environ["FLOW_HOME"], "platforms/asap7/lef")
    masters = read_lef_files(glob.glob(f"{platform}/asap7sc7p5t_28_*_1x_220121a.lef") + arguments.views)

    layout = db.Layout()
    layout.dbu = 1.0 / unit
    top = layout.create_cell("htree")
    layers = {name: layout.layer(number, 0) for number, name in enumerate(COLOURS, start=1)}
    outline = layout.layer(100, 0)

    die = design["die"]
    top.shapes(outline).insert(db.Box(int(die[0]), int(die[1]), int(die[2]), int(die[3])))
    for comp in design["components"].values():
        size = masters.get(comp["master"], {}).get("size")
        if size is None or comp["master"] not in [os.path.splitext(os.path.basename(view))[0] for view in arguments.views]:
            continue
        width, height = (value * unit for value in size)
        top.shapes(outline).insert(db.Box(int(comp["x"]), int(comp["y"]), int(comp["x"] + width), int(comp["y"] + height)))

    wires = 0
    for net, layer, body in design["wires"]:
        if not net.startswith(arguments.nets) or layer not in layers:
            continue
        points = []
        for text in re.findall(r"\(([^)]*)\)", body):
            values = text.split()[:2]
            x = points[-1][0] if values[0] == "*" and points else int(float(values[0]))
            y = points[-1][1] if values[1] == "*" and points else int(float(values[1]))
            points.append((x, y))
        half = 150 if layer in ("M6", "M7") else 250
        for (x1, y1), (x2, y2) in zip(points or [(0, 0)], points[1:] or points):
            top.shapes(layers[layer]).insert(db.Box(min(x1, x2) - half, min(y1, y2) - half,
                                                    max(x1, x2) + half, max(y1, y2) + half))
        wires += 1
    if wires == 0:
        print(f"FAIL picture: no wires of nets {arguments.nets}* in {arguments.def_file}")
        sys.exit(1)

    view = lay.LayoutView()
    index = view.create_layout(True)
    view.cellview(index).layout().assign(layout)
    view.select_cell(view.cellview(index).layout().cell_by_name("htree"), index)
    view.clear_layers()
    for name, colour in [("outline", OUTLINE)] + list(COLOURS.items()):
        node = lay.LayerPropertiesNode()
        node.source = "100/0@1" if name == "outline" else f"{list(COLOURS).index(name) + 1}/0@1"
        node.name = name
        node.fill_color = colour
        node.frame_color = colour
        node.dither_pattern = 1 if name == "outline" else 0
        node.transparent = name == "outline"
        view.insert_layer(view.end_layers(), node)
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.set_config("cell-box-visible", "false")
    view.max_hier()
    view.zoom_fit()
    height = max(1, int(arguments.width * (die[3] - die[1]) / max(die[2] - die[0], 1)))
    view.save_image(arguments.picture, arguments.width, height)
    print(f"picture of {wires} wires of the {arguments.nets}* nets in {arguments.picture}")


if __name__ == "__main__":
    main()
