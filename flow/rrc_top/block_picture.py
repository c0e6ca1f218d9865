#!/usr/bin/env python3
"""Draw the placed block: the slices with their SRAMs, the spine's rows and cells, and no wires."""
import argparse
import re
import sys

import klayout.db as db
import klayout.lay as lay

PHYSICAL_CELLS = ("DECAP", "FILLER", "TAPCELL")
ORIENTATIONS = {"N": db.DTrans.R0, "W": db.DTrans.R90, "S": db.DTrans.R180, "E": db.DTrans.R270,
                "FN": db.DTrans.M90, "FS": db.DTrans.M0, "FW": db.DTrans.M45, "FE": db.DTrans.M135}

FONT_SIZE = 2
FONT_PIXELS = (11, 15)

# layer, frame and fill colour, frame width, in drawing order
STYLES = [
    ("rows", 0xf4e6cc, 0xf4e6cc, 0),
    ("cells", 0xc8742a, 0xc8742a, 0),
    ("slice", 0x1f3f7f, 0xdce6f5, 1),
    ("sram", 0x1f3f7f, 0x7d9ccc, 0),
    ("die", 0x303030, None, 1),
    ("plate", 0x303030, 0xffffff, 1),
    ("label", 0x000000, 0x000000, 0),
]


def read_lef_sizes(paths):
    """Sizes of macros and sites in um."""
    sizes = {}
    for path in paths:
        name = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if len(words) == 2 and words[0] in ("MACRO", "SITE"):
                    name = words[1]
                elif words[:1] == ["SIZE"] and name and name not in sizes:
                    sizes[name] = (float(words[1]), float(words[3]))
    return sizes


def read_def(path):
    """Die, rows (site, x, y, count, step) and components (name, cell, x, y, orientation), in um."""
    units = None
    die = None
    rows = []
    components = []
    statement = ""
    in_components = False
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if words[:2] == ["UNITS", "DISTANCE"]:
                units = int(words[3])
            elif words[:1] == ["DIEAREA"]:
                numbers = [int(word) for word in words if re.fullmatch(r"-?\d+", word)]
                die = db.DBox(*(number / units for number in numbers[:4]))
            elif words[:1] == ["ROW"]:
                rows.append((words[2], int(words[3]) / units, int(words[4]) / units, int(words[7]),
                             int(words[11]) / units))
            elif words[:1] == ["COMPONENTS"]:
                in_components = True
            elif words[:2] == ["END", "COMPONENTS"]:
                break
            elif in_components:
                statement += " " + line.strip()
                if not statement.endswith(";"):
                    continue
                match = re.search(r"- (\S+) (\S+) .*\+ (?:PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\w+)", statement)
                if match:
                    name, cell, x, y, orientation = match.groups()
                    components.append((name, cell, int(x) / units, int(y) / units, orientation))
                statement = ""
    if units is None or die is None or not components:
        sys.exit(f"{path}: no units, die or placed components")
    return die, rows, components


def placement(size, x, y, orientation):
    """The transformation that puts a cell of this size at a DEF location and orientation."""
    turn = db.DTrans(ORIENTATIONS[orientation])
    corner = db.DBox(0, 0, *size).transformed(turn).p1
    return db.DTrans(ORIENTATIONS[orientation], db.DVector(x - corner.x, y - corner.y))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top-def", required=True)
    parser.add_argument("--slice-def", required=True)
    parser.add_argument("--lef", action="append", required=True, help="sizes of the SRAM, the cells and the site")
    parser.add_argument("--slice", default="rrc_slice")
    parser.add_argument("--sram", default="fakeram_256x64")
    parser.add_argument("--width", type=int, default=320, help="picture width, pixels")
    parser.add_argument("--png", required=True)
    args = parser.parse_args()

    sizes = read_lef_sizes(args.lef)
    die, rows, top_components = read_def(args.top_def)
    slice_die, _, slice_components = read_def(args.slice_def)
    sizes[args.slice] = (slice_die.width(), slice_die.height())
    layout = db.Layout()
    layout.dbu = 0.001
    numbers = {name: number for number, (name, *_) in enumerate(STYLES, 1)}
    layers = {name: layout.layer(number, 0) for name, number in numbers.items()}
    top = layout.create_cell("rrc_top")
    slice_cell = layout.create_cell(args.slice)

    # slice and its SRAMs
    slice_cell.shapes(layers["slice"]).insert(db.DBox(0, 0, *sizes[args.slice]))
    srams = [item for item in slice_components if item[1] == args.sram]
    if len(srams) != 12 or args.sram not in sizes:
        sys.exit(f"{args.slice_def}: {len(srams)} {args.sram} placed where 12 are expected, or no LEF size of it")
    for _, cell, x, y, orientation in srams:
        box = db.DBox(0, 0, *sizes[cell]).transformed(placement(sizes[cell], x, y, orientation))
        slice_cell.shapes(layers["sram"]).insert(box)

    # slice placements
    top.shapes(layers["die"]).insert(die)
    slices = sorted(item for item in top_components if item[1] == args.slice)
    if len(slices) != 4:
        sys.exit(f"{args.top_def}: {len(slices)} {args.slice} placed where 4 are expected")
    outlines = db.Region()
    outline_boxes = []
    for name, _, x, y, orientation in slices:
        trans = placement(sizes[args.slice], x, y, orientation)
        top.insert(db.DCellInstArray(slice_cell.cell_index(), trans))
        outline = db.DBox(0, 0, *sizes[args.slice]).transformed(trans)
        outlines.insert(outline.to_itype(layout.dbu))
        outline_boxes.append(outline)

    # the spine's rows and cells
    row_area = db.Region()
    for site, x, y, count, step in rows:
        if site not in sizes:
            sys.exit(f"no LEF gives the size of site {site}")
        row_area.insert(db.DBox(x, y, x + count * step, y + sizes[site][1]).to_itype(layout.dbu))
    row_area = row_area.merged() - outlines
    cells = db.Region()
    missing = set()
    for _, cell, x, y, orientation in top_components:
        if cell == args.slice or cell.startswith(PHYSICAL_CELLS):
            continue
        if cell not in sizes:
            missing.add(cell)
            continue
        box = db.DBox(0, 0, *sizes[cell]).transformed(placement(sizes[cell], x, y, orientation))
        cells.insert(box.to_itype(layout.dbu))
    if missing or cells.is_empty() or row_area.is_empty():
        sys.exit(f"no rows, no cells, or no LEF size of {', '.join(sorted(missing)[:5])}")
    top.shapes(layers["rows"]).insert(row_area)
    top.shapes(layers["cells"]).insert(cells.merged())

    # labels
    # The viewer draws text at a fixed size in pixels, which sets the size of the
    # plates behind it. The spine's label goes into the strip south of the slices.
    south = db.DBox(die.left, die.bottom, die.right, min(box.bottom for box in outline_boxes))
    strip = (row_area & db.Region(south.to_itype(layout.dbu))).bbox().to_dtype(layout.dbu)
    labels = [(name, box.center()) for (name, *_), box in zip(slices, outline_boxes)] + [("spine", strip.center())]
    pixel = die.width() / (args.width - 4)
    for text, centre in labels:
        label = db.DText(text, db.DTrans(db.DVector(centre.x, centre.y)))
        label.halign = db.HAlign.HAlignCenter
        label.valign = db.VAlign.VAlignCenter
        top.shapes(layers["label"]).insert(label)
        half_width = (len(text) * FONT_PIXELS[0] / 2 + 4) * pixel
        half_height = (FONT_PIXELS[1] / 2 + 3) * pixel
        plate = db.DBox(centre.x - half_width, centre.y - half_height, centre.x + half_width, centre.y + half_height)
        top.shapes(layers["plate"]).insert(plate)

    view = lay.LayoutView()
    view.show_layout(layout, False)
    view.clear_layers()
    settings = {"background-color": "#ffffff", "grid-visible": "false", "text-visible": "true", "text-font": "0",
                "default-font-size": str(FONT_SIZE), "text-color": "#000000", "apply-text-trans": "false"}
    for key, value in settings.items():
        view.set_config(key, value)
    for name, frame, fill, width in STYLES:
        properties = lay.LayerProperties()
        properties.source = f"{numbers[name]}/0"
        properties.frame_color = frame
        properties.width = width
        properties.dither_pattern = 1 if fill is None else 0
        if fill is not None:
            properties.fill_color = fill
        view.insert_layer(view.end_layers(), properties)
    view.max_hier()
    frame = die.enlarged(2 * pixel, 2 * pixel)
    height = round(frame.height() / pixel)
    view.save_image_with_options(args.png, args.width, height, 0, 3, 0, frame, False)


if __name__ == "__main__":
    main()
