#!/usr/bin/env python3
"""A picture of a finished layout's GDS, drawn by KLayout without a display: the named metal layers of the
whole hierarchy, each in its own colour, at a given width in pixels."""
import argparse
import sys

import klayout.db as db
import klayout.lay as lay

# GDS layer numbers of the kit's metals
METALS = {f"M{n}": (10 * n, 0) for n in range(1, 10)}
COLOURS = [0x4060ff, 0xff4040, 0x40c040, 0xffa020, 0xc040ff, 0x20c0c0, 0xa0a0a0, 0xffff40, 0xff80c0]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("gds")
    parser.add_argument("picture")
    parser.add_argument("--layers", default="M4 M5 M6 M7", help="metals to draw, bottom first")
    parser.add_argument("--width", type=int, default=1600, help="picture width in pixels")
    arguments = parser.parse_args()

    view = lay.LayoutView()
    view.load_layout(arguments.gds, True)
    layout = view.cellview(0).layout()
    top = layout.top_cell()
    if top is None:
        print(f"FAIL picture: no top cell in {arguments.gds}")
        sys.exit(1)
    view.clear_layers()
    names = arguments.layers.split()
    for index, name in enumerate(names):
        if name not in METALS:
            print(f"FAIL picture: no metal {name}")
            sys.exit(1)
        number, datatype = METALS[name]
        node = lay.LayerPropertiesNode()
        node.source = f"{number}/{datatype}@1"
        node.name = name
        colour = COLOURS[(int(name[1:]) - 1) % len(COLOURS)]
        node.fill_color = colour
        node.frame_color = colour
        node.dither_pattern = 1
        node.transparent = True
        view.insert_layer(view.end_layers(), node)
    view.set_config("text-visible", "false")
    view.set_config("cell-box-visible", "false")
    view.set_config("grid-visible", "false")
    view.max_hier()
    view.zoom_fit()
    box = top.dbbox()
    height = max(1, int(arguments.width * box.height() / max(box.width(), 1e-9)))
    view.save_image(arguments.picture, arguments.width, height)
    print(f"picture of {top.name} ({box.width():.1f} x {box.height():.1f} um, {', '.join(names)}) in {arguments.picture}")


if __name__ == "__main__":
    main()
