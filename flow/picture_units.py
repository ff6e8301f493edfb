#!/usr/bin/env python3
"""Draws the standard cells of a lovat_rwl DEF in one colour for each unit, with the macros."""
import argparse
import os
import re
import sys

import klayout.db as db
import klayout.lay as lay

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import unit_map  # noqa: E402

COLOURS = {
    "u_index": 0x1f77b4,
    "u_tracker": 0xd62728,
    "u_read_check": 0xe377c2,
    "u_append": 0x2ca02c,
    "u_mover": 0xff7f0e,
    "u_summary": 0x9467bd,
    "u_regs": 0x17becf,
    "other": 0x7f7f7f,
}
MACRO_COLOUR = 0x404040


def read_sizes(paths):
    sizes = {}
    for path in paths:
        with open(path) as handle:
            text = handle.read()
        for match in re.finditer(r"^MACRO (\S+)(.*?)^END \1", text, re.M | re.S):
            size = re.search(r"SIZE ([\d.]+) BY ([\d.]+)", match.group(2))
            if size:
                sizes[match.group(1)] = (float(size.group(1)), float(size.group(2)))
    return sizes


def read_placement(path):
    places = {}
    die = None
    scale = None
    with open(path) as handle:
        text = handle.read()
    match = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
    scale = float(match.group(1))
    match = re.search(r"DIEAREA\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", text)
    die = [float(value) / scale for value in match.groups()]
    block = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.M | re.S).group(1)
    for item in re.finditer(r"-\s+(\S+)\s+(\S+)[^;]*?\+\s*(?:PLACED|FIXED)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\w+)", block):
        name = item.group(1).replace("\\", "")
        places[name] = (item.group(2), float(item.group(3)) / scale, float(item.group(4)) / scale, item.group(5))
    return die, places


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--image", required=True)
    parser.add_argument("--width", type=int, default=900)
    arguments = parser.parse_args()

    sizes = read_sizes(arguments.lef)
    die, places = read_placement(arguments.def_file)
    components, nets = unit_map.read_def(arguments.def_file)
    units = unit_map.assign(components, nets)

    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("lovat_rwl")
    layers = {unit: layout.layer(number + 1, 0) for number, unit in enumerate(COLOURS)}
    macro_layer = layout.layer(20, 0)
    die_layer = layout.layer(21, 0)
    top.shapes(die_layer).insert(db.DBox(*die))
    for name, (master, x, y, orient) in places.items():
        if master not in sizes:
            print("picture: no LEF size for %s" % master)
            return 2
        width, height = sizes[master]
        if orient in ("E", "W", "FE", "FW"):
            width, height = height, width
        box = db.DBox(x, y, x + width, y + height)
        if name in units:
            top.shapes(layers[units[name]]).insert(box)
        elif width > 10 and height > 10:
            top.shapes(macro_layer).insert(box)

    view = lay.LayoutView()
    view.show_layout(layout, False)
    for unit, layer in list(layers.items()) + [("macro", macro_layer), ("die", die_layer)]:
        properties = lay.LayerPropertiesNode()
        info = layout.get_info(layer)
        properties.source = "%d/%d" % (info.layer, info.datatype)
        colour = COLOURS.get(unit, MACRO_COLOUR)
        properties.fill_color = colour
        properties.frame_color = colour
        properties.dither_pattern = 1 if unit == "die" else 0
        view.insert_layer(view.end_layers(), properties)
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.max_hier()
    view.zoom_box(db.DBox(die[0] - 2, die[1] - 2, die[2] + 2, die[3] + 2))
    height = int(arguments.width * (die[3] - die[1] + 4) / (die[2] - die[0] + 4))
    view.save_image(arguments.image, arguments.width, height)
    print("picture: %s, %d cells by unit" % (arguments.image, len(units)))
    return 0


if __name__ == "__main__":
    sys.exit(main())
