#!/usr/bin/env python3
# =============================================================================
# layout_picture.py : placement picture coloured by unit
# =============================================================================

import argparse
import re

import klayout.db as db
import klayout.lay as lay

# Fill colours by first hierarchy level, macros and taps apart
COLOURS = ["#1f77b4", "#ff7f0e", "#2ca02c", "#d62728", "#9467bd", "#8c564b",
           "#e377c2", "#17becf", "#bcbd22", "#7f7f7f", "#393b79", "#637939"]
MACRO_COLOUR = "#404040"
TAP_COLOUR = "#d0d0d0"


def read_sizes(lef_files):
    sizes = {}
    classes = {}
    for path in lef_files:
        macro = None
        for line in open(path):
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                macro = words[1]
            elif words[0] == "SIZE" and macro:
                sizes[macro] = (float(words[1]), float(words[3]))
            elif words[0] == "CLASS" and macro:
                classes[macro] = words[1]
            elif words[0] == "END" and len(words) > 1 and words[1] == macro:
                macro = None
    return sizes, classes


def read_def(path):
    text = open(path).read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [int(value) / units for value in
           re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups()]
    section = text[text.index("\nCOMPONENTS"):text.index("END COMPONENTS")]
    placed = re.findall(r"- (\S+) (\S+)[^;]*?\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+)", section)
    components = [(name, master, int(x) / units, int(y) / units, orient)
                  for name, master, x, y, orient in placed]
    return die, components


def group_of(name):
    name = name.replace("\\", "")
    return name.split("/")[0] if "/" in name else "top"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--png", required=True)
    parser.add_argument("--width", type=int, default=800)
    arguments = parser.parse_args()

    sizes, classes = read_sizes(arguments.lef)
    die, components = read_def(arguments.def_file)

    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("picture")
    layers = {}

    def layer_for(key):
        if key not in layers:
            layers[key] = layout.layer(len(layers) + 1, 0)
        return layers[key]

    top.shapes(layer_for("die")).insert(db.DBox(die[0], die[1], die[2], die[3]))

    # Rotated placements swap width and height
    for name, master, x, y, orient in components:
        if master.startswith(("FILLER", "DECAP")):
            continue
        width, height = sizes.get(master, (0.0, 0.0))
        if orient in ("E", "W", "FE", "FW"):
            width, height = height, width
        if classes.get(master) == "BLOCK":
            key = "macro"
        elif "TAPCELL" in master:
            key = "tap"
        else:
            key = group_of(name)
        top.shapes(layer_for(key)).insert(db.DBox(x, y, x + width, y + height))

    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    index = view.create_layout(True)
    view.cellview(index).layout().assign(layout)
    view.cellview(index).cell_name = "picture"

    # One layer style per group, in a fixed order
    units = sorted(key for key in layers if key not in ("die", "macro", "tap"))
    for key, layer in layers.items():
        properties = lay.LayerPropertiesNode()
        properties.source = f"{layout.get_info(layer).layer}/0@{index + 1}"
        if key == "die":
            properties.fill_color = 0xffffff
            properties.frame_color = 0x000000
            properties.dither_pattern = 1
        else:
            colour = {"macro": MACRO_COLOUR, "tap": TAP_COLOUR}.get(
                key, COLOURS[units.index(key) % len(COLOURS)] if key in units else "#000000")
            properties.fill_color = int(colour[1:], 16)
            properties.frame_color = int(colour[1:], 16)
            properties.dither_pattern = 0
        view.insert_layer(view.end_layers(), properties)

    view.max_hier()
    view.zoom_fit()
    height = max(1, int(arguments.width * (die[3] - die[1]) / (die[2] - die[0])))
    view.save_image(arguments.png, arguments.width, height)
    for key in units:
        print(f"{key:24s} {COLOURS[units.index(key) % len(COLOURS)]}")


if __name__ == "__main__":
    main()
