#!/usr/bin/env python3
"""Hold every marker of the top's judged drc rules to an SRAM's M4 pin, placed through the slices."""

import argparse
import json
import re
import sys
from collections import Counter

# a marker touching a shape within a tenth of the 1 nm grid
EPSILON = 1e-4
LISTED = 20


class InputError(Exception):
    pass


def read_text(path):
    try:
        with open(path) as handle:
            return handle.read()
    except OSError as error:
        raise InputError("cannot read %s (%s)" % (path, error.strerror))


def unescape(name):
    return name.replace("\\", "")


def numbers(words, count, path, number, line):
    try:
        if len(words) != count:
            raise ValueError
        return tuple(float(word) for word in words)
    except ValueError:
        raise InputError("%s:%d: cannot read: %s" % (path, number, line.strip()[:120]))


# sram view
def read_macros(path):
    macros = {}
    macro = pin = layer = None
    in_port = in_properties = False
    for number, line in enumerate(read_text(path).splitlines(), 1):
        words = line.replace(";", " ; ").split()
        if not words:
            continue
        keyword = words[0]
        if in_properties or keyword == "PROPERTYDEFINITIONS":
            in_properties = words != ["END", "PROPERTYDEFINITIONS"]
        elif keyword == "MACRO":
            macro = {"size": None, "origin": (0.0, 0.0), "shapes": []}
            macros[words[1]] = macro
        elif macro is None:
            continue
        elif keyword == "SIZE" and pin is None:
            macro["size"] = numbers(words[1:4:2] if words[2:3] == ["BY"] else [], 2, path, number, line)
        elif keyword == "ORIGIN" and pin is None:
            macro["origin"] = numbers(words[1:3], 2, path, number, line)
        elif keyword == "PIN":
            pin = words[1]
        elif keyword == "PORT" and pin:
            in_port = True
            layer = None
        elif in_port and keyword == "LAYER":
            layer = words[1]
        elif in_port and keyword == "RECT":
            if layer != "M4":
                continue
            values = words[3:] if words[1:2] == ["MASK"] else words[1:]
            x0, y0, x1, y1 = numbers(values[:4] if values[4:] == [";"] else [], 4, path, number, line)
            macro["shapes"].append((pin, (min(x0, x1), min(y0, y1), max(x0, x1), max(y0, y1))))
        elif in_port and keyword == "END":
            in_port = False
        elif in_port and layer == "M4":
            # a polygon or a via on M4 would be a pin shape this check does not place
            raise InputError("%s:%d: cannot read the port: %s" % (path, number, line.strip()))
        elif keyword == "END" and len(words) > 1 and words[1] == pin:
            pin = None
    for name, macro in macros.items():
        if macro["size"] is None:
            raise InputError("%s: macro %s has no size" % (path, name))
    return macros


# placed views
def read_def(path):
    text = read_text(path)
    design = re.search(r"^\s*DESIGN\s+(\S+)\s*;", text, re.M)
    units = re.search(r"^\s*UNITS\s+DISTANCE\s+MICRONS\s+(\d+)\s*;", text, re.M)
    if not design or not units:
        raise InputError("%s: no DESIGN or UNITS line" % path)
    units = int(units.group(1))
    die = re.search(r"^\s*DIEAREA\s+(.*?);", text, re.M | re.S)
    if die:
        points = re.findall(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)", die.group(1))
        if len(points) != 2:
            raise InputError("%s: the die area is not a rectangle: DIEAREA %s" % (path, " ".join(die.group(1).split())))
        xs = [int(x) / units for x, y in points]
        ys = [int(y) / units for x, y in points]
        die = (min(xs), min(ys), max(xs), max(ys))
    section = re.search(r"^\s*COMPONENTS\s+(\d+)\s*;(.*?)^\s*END\s+COMPONENTS", text, re.M | re.S)
    if not section:
        raise InputError("%s: no COMPONENTS section" % path)
    components = []
    for entry in section.group(2).split(";"):
        entry = " ".join(entry.split())
        if not entry:
            continue
        match = re.match(r"- (\S+) (\S+)\b(.*)$", entry)
        if not match:
            raise InputError("%s: cannot read the component: %s" % (path, entry[:120]))
        name, master, rest = match.groups()
        place = re.search(r"\+ (PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (N|S|E|W|FN|FS|FE|FW)\b", rest)
        location = (int(place.group(2)) / units, int(place.group(3)) / units, place.group(4)) if place else None
        if not place and re.search(r"\+ (PLACED|FIXED|COVER)\b", rest):
            raise InputError("%s: cannot read the placement: %s" % (path, entry[:120]))
        components.append((unescape(name), master, location))
    if len(components) != int(section.group(1)):
        raise InputError("%s: COMPONENTS %s, read %d" % (path, section.group(1), len(components)))
    return design.group(1), die, components


# orientation
def transform(point, orient, size):
    x, y = point
    width, height = size
    return {
        "N": (x, y),
        "S": (width - x, height - y),
        "FN": (width - x, y),
        "FS": (x, height - y),
        "W": (height - y, x),
        "E": (y, width - x),
        "FW": (y, x),
        "FE": (height - y, width - x),
    }[orient]


def place(box, location, size):
    x, y, orient = location
    x0, y0 = transform(box[:2], orient, size)
    x1, y1 = transform(box[2:], orient, size)
    return (x + min(x0, x1), y + min(y0, y1), x + max(x0, x1), y + max(y0, y1))


def touches(first, second):
    return (first[0] <= second[2] + EPSILON and second[0] <= first[2] + EPSILON
            and first[1] <= second[3] + EPSILON and second[1] <= first[3] + EPSILON)


def distance(first, second):
    dx = max(0.0, first[0] - second[2], second[0] - first[2])
    dy = max(0.0, first[1] - second[3], second[1] - first[3])
    return (dx * dx + dy * dy) ** 0.5


# sign-off results
def read_violations(path):
    markers = []
    for number, line in enumerate(read_text(path).splitlines(), 1):
        words = line.split()
        if not words:
            continue
        x0, y0, x1, y1 = numbers(words[1:], 4, path, number, line)
        markers.append((words[0], (min(x0, x1), min(y0, y1), max(x0, x1), max(y0, y1))))
    return markers


def read_report(path):
    try:
        report = json.loads(read_text(path))
    except ValueError as error:
        raise InputError("%s: not JSON (%s)" % (path, error))
    drc = report.get("checks", {}).get("drc") if isinstance(report, dict) else None
    if not isinstance(drc, dict):
        raise InputError("%s: no drc check" % path)
    judged = {}
    for item in drc.get("items", []):
        name = item.get("name", "")
        if not name.startswith("rule/"):
            continue
        count = re.match(r"(\d+) of ", item.get("text", ""))
        if item.get("status") != "pass" and not count:
            raise InputError("%s: cannot read the marker count of %s: %s" % (path, name, item.get("text", "")[:120]))
        judged[name[len("rule/"):]] = int(count.group(1)) if count else 0
    notes = " ".join(drc.get("notes", []))
    windows = re.search(r"ran on (\d+) of the die's (\d+) windows", notes)
    if not windows:
        raise InputError("%s: no note of the drc windows that ran" % path)
    stock = re.search(r"(\d+) markers lie in (\d+) rules? that stock blocks break too", notes)
    stock = (int(stock.group(1)), int(stock.group(2))) if stock else None
    return drc.get("status"), judged, (int(windows.group(1)), int(windows.group(2))), stock


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--violations", required=True)
    parser.add_argument("--report", required=True)
    parser.add_argument("--top-def", required=True)
    parser.add_argument("--slice-def", required=True)
    parser.add_argument("--sram-lef", required=True)
    options = parser.parse_args()

    try:
        macros = read_macros(options.sram_lef)
        slice_name, slice_die, slice_components = read_def(options.slice_def)
        top_name, _, top_components = read_def(options.top_def)
        status, judged, windows, stock = read_report(options.report)
        markers = read_violations(options.violations)
    except InputError as error:
        print("FAIL %s" % error)
        print("DRC MARKERS FAIL: inputs not read")
        return 1

    failures = []

    # sram pins in the slice
    srams = [(name, master, location) for name, master, location in slice_components if master in macros]
    slice_shapes = []
    for name, master, location in srams:
        macro = macros[master]
        if location is None:
            failures.append("SRAM %s in %s is not placed" % (name, slice_name))
            continue
        origin_x, origin_y = macro["origin"]
        for pin, box in macro["shapes"]:
            local = (box[0] + origin_x, box[1] + origin_y, box[2] + origin_x, box[3] + origin_y)
            slice_shapes.append((name, pin, place(local, location, macro["size"])))
    print("%d SRAMs (%s) in %s, %d M4 pin shapes" % (len(srams), ", ".join(sorted(set(master for _, master, _ in srams))),
                                                     slice_name, len(slice_shapes)))

    # slices in the top
    if slice_die is None:
        failures.append("%s has no die area" % options.slice_def)
        slice_die = (0.0, 0.0, 0.0, 0.0)
    slice_size = (slice_die[2] - slice_die[0], slice_die[3] - slice_die[1])
    slices = [(name, location) for name, master, location in top_components if master == slice_name]
    groups = []
    for name, location in slices:
        if location is None:
            failures.append("slice %s in %s is not placed" % (name, top_name))
            continue
        print("%s %s at (%.3f, %.3f) %s" % (name, slice_name, location[0], location[1], location[2]))
        for sram, pin, box in slice_shapes:
            local = (box[0] - slice_die[0], box[1] - slice_die[1], box[2] - slice_die[0], box[3] - slice_die[1])
            groups.append(("%s/%s" % (name, sram), pin, place(local, location, slice_size)))
    print("%d slices in %s, %d SRAM M4 pin shapes placed in the top" % (len(slices), top_name, len(groups)))
    if not srams:
        failures.append("no SRAM of %s found in %s" % (options.sram_lef, options.slice_def))
    if not slices:
        failures.append("no instance of %s found in %s" % (slice_name, options.top_def))

    # shapes grouped by sram, with their bounds
    by_sram = {}
    for sram, pin, box in groups:
        by_sram.setdefault(sram, []).append((pin, box))
    bounds = {sram: (min(box[0] for _, box in shapes), min(box[1] for _, box in shapes),
                     max(box[2] for _, box in shapes), max(box[3] for _, box in shapes))
              for sram, shapes in by_sram.items()}

    # markers of the judged rules
    counts = Counter(rule for rule, _ in markers)
    for rule, expected in sorted(judged.items()):
        if counts[rule] != expected:
            failures.append("rule %s: the report has %d markers, %s holds %d" % (rule, expected, options.violations, counts[rule]))
    on_pins = Counter()
    by_slice = Counter()
    elsewhere = []
    for rule, marker in markers:
        if rule not in judged:
            continue
        hit = None
        for sram, bound in bounds.items():
            if touches(marker, bound):
                hit = next((pin for pin, box in by_sram[sram] if touches(marker, box)), None)
                if hit:
                    by_slice[sram.split("/")[0]] += 1
                    break
        if hit:
            on_pins[(rule, hit)] += 1
        else:
            elsewhere.append((rule, marker))

    # stock rules
    stock_counts = {rule: count for rule, count in counts.items() if rule not in judged}
    stock_total = sum(stock_counts.values())
    print("stock markers not judged: %d in %d rules" % (stock_total, len(stock_counts)))
    if stock is None and stock_total:
        failures.append("%d markers in rules that the report neither judges nor counts as stock" % stock_total)
    elif stock and stock != (stock_total, len(stock_counts)):
        failures.append("the report counts %d stock markers in %d rules, %s holds %d in %d"
                        % (stock[0], stock[1], options.violations, stock_total, len(stock_counts)))

    # figures
    print("drc status %s, the deck ran on %d of %d windows" % (status, windows[0], windows[1]))
    for rule in sorted(judged):
        pins = ", ".join("%s %d" % (pin, count) for (name, pin), count in sorted(on_pins.items()) if name == rule)
        missed = sum(1 for name, _ in elsewhere if name == rule)
        print("rule %s: %d markers, %d on SRAM M4 pins (%s), %d elsewhere"
              % (rule, counts[rule], counts[rule] - missed, pins or "none", missed))
    if by_slice:
        print("on SRAM M4 pins by slice: %s" % ", ".join("%s %d" % item for item in sorted(by_slice.items())))

    # markers off the pins, with the nearest pin shapes
    for rule, marker in elsewhere[:LISTED]:
        nearest = sorted((distance(marker, box), sram, pin, box) for sram, pin, box in groups)[:2]
        near = "; ".join("%s/%s (%.3f, %.3f) (%.3f, %.3f) %.3f um away" % ((sram, pin) + box + (gap,))
                         for gap, sram, pin, box in nearest)
        inside = [name for name, location in slices if location and touches(marker, place(
            (0.0, 0.0) + slice_size, location, slice_size))]
        print("FAIL %s marker at (%.3f, %.3f) (%.3f, %.3f) in %s lies on no SRAM M4 pin; nearest %s"
              % ((rule,) + marker + (", ".join(inside) or top_name, near or "none")))
    if len(elsewhere) > LISTED:
        print("FAIL %d more markers lie on no SRAM M4 pin" % (len(elsewhere) - LISTED))
    for failure in failures:
        print("FAIL %s" % failure)

    judged_total = sum(counts[rule] for rule in judged)
    summary = "%d of %d judged markers on SRAM M4 pins, %d elsewhere; deck ran on %d of %d windows" % (
        judged_total - len(elsewhere), judged_total, len(elsewhere), windows[0], windows[1])
    if failures or elsewhere:
        print("DRC MARKERS FAIL: %s" % summary)
        return 1
    print("DRC MARKERS PASS: %s" % summary)
    return 0


if __name__ == "__main__":
    sys.exit(main())
