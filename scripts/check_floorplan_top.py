#!/usr/bin/env python3
"""Hold the placed top and its flow settings to the top's floorplan targets."""

import argparse
import json
import re
import sys

SLICES = {
    "u_slice0": ("left", "upper", "R0"),
    "u_slice1": ("left", "lower", "R0"),
    "u_slice2": ("right", "upper", "MY"),
    "u_slice3": ("right", "lower", "MY"),
}
DEF_ORIENTATIONS = {"N": "R0", "S": "R180", "W": "R90", "E": "R270", "FN": "MY", "FS": "MX", "FW": "MX90", "FE": "MY90"}
CHANNEL_LIMIT = 12.0
PIN_SIDES = (
    (("det_",), "north"),
    (("dec_",), "south"),
    (("axi_", "cfg_clk", "cfg_rst_n"), "west"),
    (("clk", "rst_n", "scan_"), "east"),
)
SIGNAL_LAYERS = ("M1", "M7")
ROW_GRID = 8.64
CHAINS = {16: "clk", 17: "clk", 18: "clk", 19: "clk", 20: "cfg_clk"}
SUPPLY_LAYERS = {"M8", "M9"}
M6_FREE_SHARE = 1 / 3


class Report:
    def __init__(self):
        self.failures = 0

    def check(self, passed, text):
        print("%s %s" % ("PASS" if passed else "FAIL", text))
        if not passed:
            self.failures += 1


def layer_number(name):
    match = re.fullmatch(r"M(\d+)", name or "")
    return int(match.group(1)) if match else None


def read_config(path):
    settings = {}
    for line in open(path):
        match = re.match(r"\s*export\s+(\w+)\s*[?:]?=\s*(.*?)\s*$", line)
        if match:
            settings[match.group(1)] = match.group(2)
    return settings


def read_pdn(path):
    grids = {}
    stripes = {}
    for line in open(path):
        words = line.split()
        if not words or words[0] not in ("define_pdn_grid", "add_pdn_stripe"):
            continue
        options = dict(zip(words[1::2], words[2::2]))
        if words[0] == "define_pdn_grid":
            grids[options.get("-name")] = options
        else:
            stripes.setdefault(options.get("-grid"), set()).add(options.get("-layer"))
    return grids, stripes


def read_layers(path):
    directions = {}
    widths = {}
    layer = None
    for line in open(path):
        words = line.split()
        if len(words) >= 2 and words[0] == "LAYER" and not line.startswith(" "):
            layer = words[1]
        elif layer and len(words) >= 2 and words[0] == "DIRECTION":
            directions[layer] = words[1].rstrip(";")
        elif layer and len(words) == 3 and words[0] == "WIDTH" and words[2] == ";" and layer not in widths:
            widths[layer] = float(words[1])
        elif words[:1] == ["END"] and len(words) > 1 and words[1] == layer:
            layer = None
    return directions, widths


def read_abstract(path, macro):
    text = open(path).read()
    body = re.search(r"^MACRO %s\b(.*?)^END %s\b" % (macro, macro), text, re.S | re.M)
    if not body:
        raise SystemExit("%s: no macro %s" % (path, macro))
    body = body.group(1)
    size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", body)
    pins = []
    for pin in re.finditer(r"^\s*PIN (\S+)(.*?)^\s*END \1\s*$", body, re.S | re.M):
        use = re.search(r"USE (\w+)", pin.group(2))
        layer = None
        for line in pin.group(2).splitlines():
            words = line.split()
            if words[:1] == ["LAYER"]:
                layer = words[1]
            elif words[:1] == ["RECT"] and layer:
                pins.append((pin.group(1), use.group(1) if use else "SIGNAL", layer, [float(value) for value in words[1:5]]))
    obstructions = []
    block = re.search(r"^\s*OBS\b(.*?)^\s*END\s*$", body, re.S | re.M)
    layer = None
    for line in (block.group(1) if block else "").splitlines():
        words = line.split()
        if words[:1] == ["LAYER"]:
            layer = words[1]
        elif words[:1] == ["RECT"] and layer:
            obstructions.append((layer, [float(value) for value in words[1:5]]))
    return (float(size.group(1)), float(size.group(2))), pins, obstructions


def statements(text, section):
    match = re.search(r"^%s\s+\d+\s*;(.*?)^END %s" % (section, section), text, re.S | re.M)
    if not match:
        return []
    return [" ".join(part.split()) for part in match.group(1).split(";") if part.strip().startswith("-")]


def read_def(path):
    text = open(path).read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [int(value) / units for value in re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups()]
    tracks = {}
    for axis, start, count, step, layer in re.findall(r"^TRACKS ([XY]) (-?\d+) DO (\d+) STEP (\d+) LAYER (\w+)", text, re.M):
        tracks.setdefault((layer, axis), set()).add((int(start), int(count), int(step)))
    components = {}
    for entry in statements(text, "COMPONENTS"):
        match = re.match(r"- (\S+) (\S+) .*?\+ (PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\S+)", entry)
        if match:
            name, master, status, x, y, orient = match.groups()
            components[name.replace("\\", "")] = (master, status, int(x), int(y), orient)
    pins = {}
    for entry in statements(text, "PINS"):
        name = entry.split()[1].replace("\\", "")
        use = re.search(r"\+ USE (\w+)", entry)
        shapes = re.findall(r"\+ LAYER (\w+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", entry)
        place = re.search(r"\+ (?:FIXED|PLACED|COVER) \( (-?\d+) (-?\d+) \) N\b", entry)
        box = None
        if place and shapes:
            x, y = int(place.group(1)), int(place.group(2))
            box = [min(x + int(shape[1]) for shape in shapes) / units, min(y + int(shape[2]) for shape in shapes) / units,
                   max(x + int(shape[3]) for shape in shapes) / units, max(y + int(shape[4]) for shape in shapes) / units]
        pins[name] = {
            "use": use.group(1) if use else "SIGNAL",
            "layers": {shape[0] for shape in shapes},
            "box": box,
        }
    special = set()
    if "SPECIALNETS" in text:
        section = text.split("\nSPECIALNETS", 1)[1].split("\nEND SPECIALNETS", 1)[0]
        special = set(re.findall(r"(?:\+ ROUTED|\+ FIXED|\+ SHIELD|NEW) (\w+)", section))
    return units, die, tracks, components, pins, special


def place_box(box, orientation, origin, size):
    # lower left corner of the placed box stays at the origin in every orientation
    x0, y0, x1, y1 = box
    width, height = size
    if orientation == "R0":
        xs, ys = (x0, x1), (y0, y1)
    elif orientation == "MY":
        xs, ys = (width - x1, width - x0), (y0, y1)
    elif orientation == "MX":
        xs, ys = (x0, x1), (height - y1, height - y0)
    elif orientation == "R180":
        xs, ys = (width - x1, width - x0), (height - y1, height - y0)
    else:
        return None
    return [origin[0] + xs[0], origin[1] + ys[0], origin[0] + xs[1], origin[1] + ys[1]]


def on_track(position, grids):
    return any(position >= start and (position - start) % step == 0 and (position - start) // step < count
               for start, count, step in grids)


def side_of(pin, die):
    box = pin["box"]
    if box is None:
        return None
    sides = []
    if abs(box[0] - die[0]) < 1e-3:
        sides.append("west")
    if abs(box[2] - die[2]) < 1e-3:
        sides.append("east")
    if abs(box[1] - die[1]) < 1e-3:
        sides.append("south")
    if abs(box[3] - die[3]) < 1e-3:
        sides.append("north")
    return sides[0] if len(sides) == 1 else None


def expected_side(name):
    for prefixes, side in PIN_SIDES:
        for prefix in prefixes:
            if name == prefix or (prefix.endswith("_") and name.startswith(prefix)):
                return side
    return None


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--slice-lef", required=True)
    parser.add_argument("--tech-lef", required=True)
    parser.add_argument("--config", required=True)
    parser.add_argument("--pdn", required=True)
    parser.add_argument("--chains", help="the top's chain record, for the scan targets")
    options = parser.parse_args()

    units, die, tracks, components, pins, special = read_def(options.def_file)
    size, slice_pins, obstructions = read_abstract(options.slice_lef, "rrc_slice")
    directions, widths = read_layers(options.tech_lef)
    settings = read_config(options.config)
    grids, stripes = read_pdn(options.pdn)
    report = Report()

    # slice instances
    slices = {name: entry for name, entry in components.items() if entry[0] == "rrc_slice"}
    report.check(sorted(slices) == sorted(SLICES), "slice instances %s" % " ".join(sorted(slices)))
    if sorted(slices) != sorted(SLICES):
        print("%d checks failed" % report.failures)
        return 1
    boxes = {}
    for name, (master, status, x, y, orient) in sorted(slices.items()):
        orientation = DEF_ORIENTATIONS.get(orient, orient)
        boxes[name] = (x / units, y / units, x / units + size[0], y / units + size[1])
        report.check(orientation == SLICES[name][2] and status in ("FIXED", "FIRM"),
                     "%s at (%.3f, %.3f) in %s, %s" % (name, x / units, y / units, orientation, status))
    middle_x = (die[0] + die[2]) / 2
    for name, (column, level, orientation) in sorted(SLICES.items()):
        box = boxes[name]
        partner = [other for other, place in SLICES.items() if place[0] == column and other != name][0]
        is_left = box[2] <= middle_x + 1e-6
        is_upper = box[1] > boxes[partner][1]
        report.check(is_left == (column == "left") and is_upper == (level == "upper"),
                     "%s in the %s %s place" % (name, level, column))

    for name, box in sorted(boxes.items()):
        report.check(abs(box[1] / ROW_GRID - round(box[1] / ROW_GRID)) < 1e-6,
                     "%s at y = %.3f um on the %.2f um grid of the slice's rows" % (name, box[1], ROW_GRID))

    # spine and channels between upper and lower slices
    spine = boxes["u_slice2"][0] - boxes["u_slice0"][2]
    report.check(abs(spine - float(settings.get("SPINE_WIDTH", "nan"))) < 1e-3,
                 "spine %.3f um wide, the flow sets %s" % (spine, settings.get("SPINE_WIDTH")))
    for upper, lower in (("u_slice0", "u_slice1"), ("u_slice2", "u_slice3")):
        channel = boxes[upper][1] - boxes[lower][3]
        report.check(0 <= channel <= CHANNEL_LIMIT,
                     "channel between %s and %s %.3f um, limit %.0f" % (upper, lower, channel, CHANNEL_LIMIT))

    # slice pins on the top's tracks
    for name, (master, status, x, y, orient) in sorted(slices.items()):
        orientation = DEF_ORIENTATIONS.get(orient, orient)
        missed = []
        checked = 0
        for pin, use, layer, rect in slice_pins:
            direction = directions.get(layer)
            if direction not in ("HORIZONTAL", "VERTICAL"):
                continue
            placed = place_box(rect, orientation, (x / units, y / units), size)
            if placed is None:
                missed.append(pin)
                continue
            axis = "Y" if direction == "HORIZONTAL" else "X"
            centre = (placed[1] + placed[3]) / 2 if axis == "Y" else (placed[0] + placed[2]) / 2
            checked += 1
            if not on_track(round(centre * units), tracks.get((layer, axis), set())):
                missed.append("%s on %s" % (pin, layer))
        report.check(checked > 0 and not missed, "%s: %d of %d pin shapes on the top's tracks%s"
                     % (name, checked - len(missed), checked, (" (off: %s)" % ", ".join(missed[:4])) if missed else ""))

    # pin sides
    wrong = []
    placed_signals = 0
    for name, pin in sorted(pins.items()):
        if pin["use"] in ("POWER", "GROUND"):
            continue
        placed_signals += 1
        side = side_of(pin, die)
        wanted = expected_side(name)
        if wanted is None or side != wanted:
            wrong.append("%s on %s, wanted %s" % (name, side or "no edge", wanted or "no side"))
    report.check(placed_signals > 0 and not wrong, "%d of %d signal pins on their side%s"
                 % (placed_signals - len(wrong), placed_signals, (" (%s)" % "; ".join(wrong[:4])) if wrong else ""))
    clock = pins.get("clk")
    clock_y = (clock["box"][1] + clock["box"][3]) / 2 if clock else None
    report.check(clock_y is not None and boxes["u_slice3"][3] <= clock_y <= boxes["u_slice2"][1],
                 "clk beside the east channel%s" % ("" if clock_y is None else " at y = %.3f um" % clock_y))
    pin_layers = {layer for pin in pins.values() if pin["use"] not in ("POWER", "GROUND") for layer in pin["layers"]}
    report.check(bool(pin_layers) and all(layer_number(layer) is not None and layer_number(layer) <= 7 for layer in pin_layers),
                 "signal pins on %s" % " ".join(sorted(pin_layers)))

    # routing layers
    low, high = settings.get("MIN_ROUTING_LAYER"), settings.get("MAX_ROUTING_LAYER")
    report.check(high == SIGNAL_LAYERS[1] and layer_number(low) is not None and layer_number(low) >= 1,
                 "signal routing on %s to %s, allowed %s to %s" % (low, high, *SIGNAL_LAYERS))
    supply_pins = {layer for pin in pins.values() if pin["use"] in ("POWER", "GROUND") for layer in pin["layers"]}
    report.check(bool(supply_pins) and supply_pins <= SUPPLY_LAYERS, "supply pins on %s" % " ".join(sorted(supply_pins)))
    pin_grids = {name: options for name, options in grids.items() if "-pins" in options}
    pin_layer_settings = {options["-pins"].strip("{}") for options in pin_grids.values()}
    mesh = set().union(*(stripes.get(name, set()) for name in pin_grids)) if pin_grids else set()
    report.check(bool(pin_layer_settings) and pin_layer_settings <= SUPPLY_LAYERS and SUPPLY_LAYERS <= mesh,
                 "supply grid with pins on %s and straps on %s" % (" ".join(sorted(pin_layer_settings)), " ".join(sorted(mesh))))
    report.check(SUPPLY_LAYERS <= special and max((layer_number(layer) or 0 for layer in special), default=0) <= 9,
                 "supply wiring on %s" % (" ".join(sorted(special)) or "no layer"))

    # M6 kept free over each slice
    m6_grids = tracks.get(("M6", "Y"), set())
    m6_width = widths.get("M6", 0.0)
    blocked = [rect for layer, rect in obstructions if layer == "M6"]
    blocked += [rect for pin, use, layer, rect in slice_pins if layer == "M6"]
    report.check(bool(m6_grids) and m6_width > 0, "M6 tracks in the top's DEF, %.3f um wide" % m6_width)
    for name, (master, status, x, y, orient) in sorted(slices.items()):
        orientation = DEF_ORIENTATIONS.get(orient, orient)
        shapes = [place_box(rect, orientation, (x / units, y / units), size) for rect in blocked]
        low_y, high_y = boxes[name][1], boxes[name][3]
        total = 0
        free = 0
        for start, count, step in m6_grids:
            first = max(0, -(-(round(low_y * units) - start) // step))
            for index in range(first, count):
                track = (start + index * step) / units
                if track > high_y:
                    break
                total += 1
                if not any(shape[1] < track + m6_width / 2 and shape[3] > track - m6_width / 2 for shape in shapes):
                    free += 1
        report.check(total > 0 and free >= M6_FREE_SHARE * total,
                     "%s: %d of %d M6 tracks free for the top (%.1f%%), at least a third"
                     % (name, free, total, 100 * free / total if total else 0))

    # scan chains: one clock domain each, no synchronizer stage
    if options.chains:
        chains = {entry["chain"]: entry for entry in json.load(open(options.chains))["chains"]}
        report.check(sorted(chains) == sorted(CHAINS), "the top's own chains %s" % " ".join(map(str, sorted(chains))))
        for index, clock_name in sorted(CHAINS.items()):
            entry = chains.get(index)
            if not entry:
                continue
            flops = [flop.replace("\\", "") for flop in entry["flops"]]
            configuration = [flop for flop in flops if flop.startswith("u_registers.")]
            one_domain = len(configuration) == len(flops) if clock_name == "cfg_clk" else not configuration
            report.check(entry["clock"] == clock_name and one_domain,
                         "chain %d: %d flops clocked by %s, wanted %s alone" % (index, len(flops), entry["clock"], clock_name))
            stages = [flop for flop in flops if "sync_stage" in flop]
            report.check(not stages, "chain %d holds %d synchronizer stages" % (index, len(stages)))

    print("%d checks failed" % report.failures)
    return 1 if report.failures else 0


if __name__ == "__main__":
    sys.exit(main())
