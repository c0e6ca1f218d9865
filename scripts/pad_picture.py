#!/usr/bin/env python3
"""Draw the slice's M4, V4 and M5 where a macro grid strap lands on an SRAM supply pin."""
import argparse
import sys

import klayout.db as db
import klayout.lay as lay

# layer, datatype, frame and fill colour, dither pattern
LAYERS = [
    ("pin", None, 0x808080, 0xe4e4e4, 0),
    ("M5", (50, 0), 0x2f6fbf, 0x2f6fbf, 5),
    ("M4", (40, 0), 0xb03030, 0xd86060, 0),
    ("V4", (45, 0), 0x202020, 0x202020, 0),
]


def sram_pins(lef, macro):
    """Supply pin rectangles of a macro on M4, in its own frame."""
    pins = []
    inside = pin = layer = None
    with open(lef) as handle:
        for line in handle:
            words = line.replace(";", " ").split()
            if words[:2] == ["MACRO", macro]:
                inside = True
            elif inside and words[:1] == ["END"] and words[1:2] == [macro]:
                break
            elif inside and words[:1] == ["PIN"]:
                pin = words[1]
            elif inside and (words[:1] == ["OBS"] or words == ["END", str(pin)]):
                pin = None
            elif inside and words[:1] == ["LAYER"]:
                layer = words[1]
            elif inside and pin in ("VDD", "VSS") and layer == "M4" and words[:1] == ["RECT"]:
                pins.append(tuple(float(word) for word in words[1:5]))
    return pins


def placements(def_path, macro):
    """Origin and orientation of each placed macro, in um."""
    found = []
    with open(def_path) as handle:
        units = 1000.0
        for line in handle:
            words = line.split()
            if words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
                units = float(words[3])
            if len(words) > 9 and words[0] == "-" and words[2] == macro and words[4] in ("PLACED", "FIXED"):
                found.append((words[1], float(words[6]) / units, float(words[7]) / units, words[9]))
    return found


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--gds", required=True)
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--lef", required=True, help="the SRAM's LEF")
    parser.add_argument("--macro", default="fakeram_256x64")
    parser.add_argument("--width", type=float, default=1.2, help="width of the view in um")
    parser.add_argument("--png", required=True)
    args = parser.parse_args()

    placed = placements(args.def_path, args.macro)
    pins = sram_pins(args.lef, args.macro)
    if not placed or not pins:
        sys.exit(f"no placed {args.macro} or no M4 supply pin in {args.lef}")
    name, x0, y0, orient = placed[0]
    if orient not in ("N", "FN"):
        sys.exit(f"{name} is placed {orient}, and only N and FN are drawn")
    size_x = max(rect[2] for rect in pins) + min(rect[0] for rect in pins)

    # a strip over the lowest supply pin, cut out of the slice and flattened
    lowest = min(pins, key=lambda rect: rect[1])
    pin_y = y0 + lowest[1]
    layout = db.Layout()
    layout.read(args.gds)
    strip = db.DBox(x0, pin_y - 1, x0 + size_x, pin_y + 1)
    cut = layout.cell(layout.clip(layout.top_cell().cell_index(), strip))
    cut.flatten(True)
    view_layers = {}
    for key, source, frame, fill, dither in LAYERS:
        view_layers[key] = layout.layer(*(source or (1000, 0)))

    # the SRAM has no layout, so its LEF pins are drawn from the LEF
    for rect in pins:
        left, bottom, right, top_edge = rect
        if orient == "FN":
            left, right = size_x - right, size_x - left
        cut.shapes(view_layers["pin"]).insert(db.DBox(x0 + left, y0 + bottom, x0 + right, y0 + top_edge))

    # the first 0.312 um strap that crosses the pin
    probe = db.DBox(x0, pin_y, x0 + size_x, pin_y + 0.096)
    region = db.Region(cut.begin_shapes_rec(view_layers["M5"])).merged()
    crossing = None
    for polygon in region.each():
        box = polygon.bbox().to_dtype(layout.dbu)
        if box.overlaps(probe) and abs(box.width() - 0.312) < 1e-6:
            if crossing is None or box.left < crossing.left:
                crossing = box
    if crossing is None:
        sys.exit("no 0.312 um M5 strap crosses the lowest supply pin")
    centre = db.DPoint(crossing.center().x, pin_y + 0.048)
    half = args.width / 2
    window = db.DBox(centre.x - half, centre.y - half * 0.6, centre.x + half, centre.y + half * 0.6)

    view = lay.LayoutView()
    view.show_layout(layout, False)
    view.active_cellview().cell = cut
    view.clear_layers()
    for key, value in {"background-color": "#ffffff", "grid-visible": "false"}.items():
        view.set_config(key, value)
    for key, source, frame, fill, dither in LAYERS:
        properties = lay.LayerProperties()
        properties.source = "%d/%d" % (source or (1000, 0))
        properties.frame_color = frame
        properties.fill_color = fill
        properties.dither_pattern = dither
        properties.width = 1
        view.insert_layer(view.end_layers(), properties)
    view.max_hier()
    view.save_image_with_options(args.png, 600, 360, 0, 3, 0, window, False)
    print(f"{args.png}: {name} ({orient}), strap at x = {crossing.center().x:.3f} um, pin at y = {pin_y:.3f} um")


if __name__ == "__main__":
    main()
