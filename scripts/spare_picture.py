#!/usr/bin/env python3
"""Draw a level's logic cells, macros and spare clusters from its DEF."""
import argparse
import re
import sys

import klayout.db as db
import klayout.lay as lay

# layer, frame and fill colour, dither pattern
LAYERS = {
    "die": (1, 0x000000, 0xffffff, 1),
    "block": (2, 0x606060, 0xc8c8c8, 0),
    "logic": (3, 0x7fa7d8, 0x7fa7d8, 0),
    "spare": (4, 0xc00000, 0xe02020, 0),
}
PHYSICAL = ("FILLER", "DECAP", "TAPCELL")


def sizes(lef_paths):
    """Width and height of each LEF macro, in um."""
    found = {}
    for path in lef_paths:
        macro = None
        with open(path) as handle:
            for line in handle:
                words = line.replace(";", " ").split()
                if words[:1] == ["MACRO"]:
                    macro = words[1]
                elif macro and words[:1] == ["SIZE"]:
                    found[macro] = (float(words[1]), float(words[3]))
                    macro = None
    return found


def components(def_path):
    """Units, die box and placed components of a DEF."""
    text = open(def_path).read()
    units = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
    die = re.search(r"DIEAREA\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", text)
    start, end = text.find("\nCOMPONENTS"), text.find("END COMPONENTS")
    if not units or not die or start < 0 or end < 0:
        sys.exit(f"{def_path}: no units, die area or components")
    scale = float(units.group(1))
    placed = []
    for entry in text[start:end].split(";")[1:]:
        words = entry.split()
        if not words:
            continue
        match = re.search(r"\+ (PLACED|FIXED)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\S+)", entry)
        if words[0] != "-" or not match:
            sys.exit(f"{def_path}: cannot read component {' '.join(words[:3])}")
        placed.append((words[1], words[2], int(match.group(2)) / scale, int(match.group(3)) / scale, match.group(4)))
    return tuple(int(value) / scale for value in die.groups()), placed


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--png", required=True)
    parser.add_argument("--width", type=int, default=420)
    args = parser.parse_args()

    cell_sizes = sizes(args.lef)
    die, placed = components(args.def_path)
    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("view")
    layers = {key: layout.layer(number, 0) for key, (number, *_) in LAYERS.items()}
    top.shapes(layers["die"]).insert(db.DBox(*die))

    # spares grow by a margin so that a cluster shows at this scale
    counts = {"block": 0, "logic": 0, "spare": 0}
    for name, master, x, y, orient in placed:
        if master.startswith(PHYSICAL):
            continue
        if master not in cell_sizes:
            sys.exit(f"no size for {master}")
        width, height = cell_sizes[master]
        if orient in ("E", "W", "FE", "FW"):
            width, height = height, width
        box = db.DBox(x, y, x + width, y + height)
        if name.startswith("spare_"):
            kind = "spare"
            box = box.enlarged(0.4, 0.4)
        elif width > 5 and height > 5:
            kind = "block"
        else:
            kind = "logic"
        counts[kind] += 1
        top.shapes(layers[kind]).insert(box)

    view = lay.LayoutView()
    view.show_layout(layout, False)
    view.active_cellview().cell = top
    view.clear_layers()
    for key, value in {"background-color": "#ffffff", "grid-visible": "false"}.items():
        view.set_config(key, value)
    for key in ("die", "block", "logic", "spare"):
        number, frame, fill, dither = LAYERS[key]
        properties = lay.LayerProperties()
        properties.source = f"{number}/0"
        properties.frame_color = frame
        properties.fill_color = fill
        properties.dither_pattern = dither
        properties.width = 1
        view.insert_layer(view.end_layers(), properties)
    view.max_hier()
    window = db.DBox(*die)
    height = int(args.width * window.height() / window.width())
    view.save_image_with_options(args.png, args.width, height, 0, 0, 0, window, False)
    print(f"{args.png}: {counts['spare']} spare cells, {counts['logic']} logic cells, {counts['block']} blocks")


if __name__ == "__main__":
    main()
