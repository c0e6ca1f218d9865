#!/usr/bin/env python3
"""Hold a placed slice and its flow settings to the floorplan and scan targets."""

import argparse
import json
import re
import sys

UTILIZATION = 0.52
UTILIZATION_TOLERANCE = 0.02
CHANNEL_RANGE = (4.0, 6.0)
M6_FREE_SHARE = 1 / 3
LOWER_GROUPS = ("seq_", "app_", "cmb_", "cnt_")
UPPER_GROUPS = ("cap_", "pri_")
ROUTING_LAYERS = ("M2", "M6")


def read_config(path):
    settings = {}
    for line in open(path):
        match = re.match(r"\s*export\s+(\w+)\s*\??=\s*(.*?)\s*$", line)
        if match:
            settings[match.group(1)] = match.group(2)
    return settings


def read_lef_sizes(paths):
    sizes = {}
    pins = {}
    for path in paths:
        macro = None
        pin = None
        for line in open(path):
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                macro = words[1]
            elif words[0] == "SIZE" and macro:
                sizes[macro] = (float(words[1]), float(words[3]))
            elif words[0] == "PIN" and macro:
                pin = words[1]
            elif words[0] == "USE" and pin and words[1].rstrip(";") != "SIGNAL":
                pin = None
            elif words[0] == "RECT" and pin and macro:
                pins.setdefault(macro, []).append(float(words[1]))
            elif words[0] == "END" and len(words) > 1 and words[1] == pin:
                pin = None
    return sizes, pins


def statements(text, section):
    match = re.search(r"^%s\s+\d+\s*;(.*?)^END %s" % (section, section), text, re.S | re.M)
    if not match:
        return []
    return [" ".join(part.split()) for part in match.group(1).split(";") if part.strip().startswith("-")]


def unescape(name):
    return name.replace("\\", "")


def read_def(path):
    text = open(path).read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [int(value) / units for value in re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups()]
    components = {}
    for entry in statements(text, "COMPONENTS"):
        match = re.match(r"- (\S+) (\S+) .*?\+ (PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\S+)", entry)
        if match:
            name, master, status, x, y, orient = match.groups()
            components[unescape(name)] = (master, status, int(x) / units, int(y) / units, orient)
    pins = {}
    for entry in statements(text, "PINS"):
        name = unescape(entry.split()[1])
        use = re.search(r"\+ USE (\w+)", entry)
        layer = re.search(r"\+ LAYER (\w+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", entry)
        place = re.search(r"\+ (?:FIXED|PLACED) \( (-?\d+) (-?\d+) \) (\w+)", entry)
        pins[name] = {
            "use": use.group(1) if use else "SIGNAL",
            "layer": layer.group(1) if layer else None,
            "x": int(place.group(1)) / units if place else None,
            "y": int(place.group(2)) / units if place else None,
        }
    rows = []
    for match in re.finditer(r"^ROW \S+ \S+ (-?\d+) (-?\d+) \S+ DO (\d+) BY (\d+) STEP (\d+) (\d+)", text, re.M):
        x, y, count, lines, step_x, step_y = (int(value) for value in match.groups())
        rows.append((x / units, y / units, (x + count * step_x) / units))
    blockages = []
    for match in re.finditer(r"- LAYER (\w+)[^;]*?RECT \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text):
        layer = match.group(1)
        box = [int(value) / units for value in match.groups()[1:]]
        blockages.append((layer, box))
    nets = {}
    for entry in statements(text, "NETS"):
        name = unescape(entry.split()[1])
        for inst, pin in re.findall(r"\( (\S+) (\S+) \)", entry):
            nets[(unescape(inst), pin)] = name
    special_layers = set(re.findall(r"\+ (?:ROUTED|FIXED|SHIELD) (\w+)", text.split("SPECIALNETS")[1])) if "SPECIALNETS" in text else set()
    special_layers |= set(re.findall(r"NEW (\w+)", text.split("SPECIALNETS")[1])) if "SPECIALNETS" in text else set()
    return units, die, components, pins, rows, blockages, nets, special_layers


def netlist_area(path, sizes):
    area = 0.0
    for match in re.finditer(r"^\s+(\w+)\s+(\\\S+|\w+)\s*\(", open(path).read(), re.M):
        master = match.group(1)
        if master in sizes and not master.startswith("fakeram"):
            width, height = sizes[master]
            area += width * height
    return area


class Report:
    def __init__(self):
        self.failures = 0

    def check(self, passed, text):
        print("%s %s" % ("PASS" if passed else "FAIL", text))
        if not passed:
            self.failures += 1


def layer_number(name):
    return int(name[1:]) if name and name[0] == "M" and name[1:].isdigit() else None


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--synth", required=True)
    parser.add_argument("--config", required=True)
    parser.add_argument("--chains", required=True)
    parser.add_argument("--lef", action="append", required=True)
    options = parser.parse_args()

    settings = read_config(options.config)
    sizes, lef_pins = read_lef_sizes(options.lef)
    units, die, components, pins, rows, blockages, nets, special_layers = read_def(options.def_file)
    core = [float(value) for value in settings["CORE_AREA"].split()]
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    report = Report()

    # outline and starting utilization
    macros = {name: entry for name, entry in components.items() if entry[0].startswith("fakeram")}
    macro_area = sum(sizes[entry[0]][0] * sizes[entry[0]][1] for entry in macros.values())
    cell_area = netlist_area(options.synth, sizes)
    utilization = (cell_area + macro_area) / core_area
    report.check(abs(utilization - UTILIZATION) <= UTILIZATION_TOLERANCE,
                 "starting utilization %.1f%% (%.0f um2 of cells, %.0f um2 of macros, core %.2f x %.2f um), target %.0f%% +- %.0f"
                 % (100 * utilization, cell_area, macro_area, core[2] - core[0], core[3] - core[1],
                    100 * UTILIZATION, 100 * UTILIZATION_TOLERANCE))
    aspect = (core[3] - core[1]) / (core[2] - core[0])
    report.check(1.5 <= aspect <= 1.7, "core aspect %.2f tall to 1 wide" % aspect)

    # macros
    report.check(len(macros) == 12, "%d macros" % len(macros))
    columns = sorted({entry[2] for entry in macros.values()})
    levels = sorted({entry[3] for entry in macros.values()})
    report.check(len(columns) == 3 and len(levels) == 4, "macros in %d columns and %d rows" % (len(columns), len(levels)))
    report.check(bool(columns) and abs(columns[0] - core[0]) < 1e-6, "first column flush with the west core edge")
    for name, (master, status, x, y, orient) in sorted(macros.items()):
        match = re.search(r"g_store\[(\d+)\]\.g_bank\[(\d+)\]", name)
        store, bank = (int(match.group(1)), int(match.group(2))) if match else (-1, -1)
        report.check(orient == "FN" and status == "FIXED", "%s %s %s" % (name, orient, status))
        report.check(bank < len(columns) and x == columns[bank] and store < len(levels) and y == levels[store],
                     "%s in column %d and row %d" % (name, bank, store))
    width = sizes["fakeram_256x64"][0]
    pin_x = lef_pins.get("fakeram_256x64", [0.0])
    report.check(max(pin_x) < width / 2, "macro pins on the edge that mirroring turns to the east")
    for left, right in zip(columns, columns[1:]):
        channel = right - left - width
        report.check(CHANNEL_RANGE[0] <= channel <= CHANNEL_RANGE[1], "pin channel of %.2f um" % channel)

    # keep-outs and taps
    halo_x = float(settings["MACRO_ROWS_HALO_X"])
    halo_y = float(settings["MACRO_ROWS_HALO_Y"])
    height = sizes["fakeram_256x64"][1]
    row_height = 0.27
    intruding = 0
    for master, status, x, y, orient in macros.values():
        for row_x, row_y, row_end in rows:
            if row_y < y + height + halo_y - 1e-6 and row_y + row_height > y - halo_y + 1e-6 \
                    and row_x < x + width + halo_x - 1e-6 and row_end > x - halo_x + 1e-6:
                intruding += 1
    report.check(intruding == 0, "%d rows inside the macro keep-outs of %.2f x %.2f um" % (intruding, halo_x, halo_y))
    taps = [entry for entry in components.values() if entry[0].startswith("TAPCELL")]
    tapped = set()
    tap_at = {}
    for master, status, x, y, orient in taps:
        tap_at.setdefault(round(y, 3), []).append(x)
    for index, (row_x, row_y, row_end) in enumerate(rows):
        if any(row_x - 1e-6 <= x < row_end for x in tap_at.get(round(row_y, 3), [])):
            tapped.add(index)
    report.check(len(tapped) == len(rows), "%d of %d rows have a tap" % (len(tapped), len(rows)))

    # pins
    signal_pins = {name: pin for name, pin in pins.items() if pin["use"] not in ("POWER", "GROUND")}
    middle = (die[1] + die[3]) / 2
    east = [name for name, pin in signal_pins.items() if pin["x"] is not None and abs(pin["x"] - die[2]) < 0.1]
    report.check(len(east) == len(signal_pins), "%d of %d signal pins on the east edge" % (len(east), len(signal_pins)))
    layers = sorted({pin["layer"] for pin in signal_pins.values()})
    report.check(all(layer in ("M4", "M6") for layer in layers), "signal pins on %s" % " ".join(layers))
    lower = [name for name in signal_pins if name.startswith(LOWER_GROUPS) and signal_pins[name]["y"] >= middle]
    upper = [name for name in signal_pins if name.startswith(UPPER_GROUPS) and signal_pins[name]["y"] <= middle]
    report.check(not lower, "decoder-side pins in the lower half%s" % (": " + " ".join(lower[:4]) if lower else ""))
    report.check(not upper, "detector-side pins in the upper half%s" % (": " + " ".join(upper[:4]) if upper else ""))
    clock = signal_pins.get("clk")
    report.check(clock is not None and abs(clock["y"] - middle) <= 0.01 * (die[3] - die[1]),
                 "clk at %.2f um, the middle of the edge is %.2f um" % (clock["y"] if clock else -1, middle))
    supply = {pin["layer"] for pin in pins.values() if pin["use"] in ("POWER", "GROUND")}
    report.check(supply == {"M6"}, "supply pins on %s" % " ".join(sorted(supply)))

    # routing layers and the M6 bands
    low, high = settings.get("MIN_ROUTING_LAYER"), settings.get("MAX_ROUTING_LAYER")
    report.check((low, high) == ROUTING_LAYERS, "signal routing on %s to %s" % (low, high))
    report.check(all(layer_number(layer) is not None and layer_number(layer) <= 6 for layer in special_layers),
                 "supply wiring on %s" % " ".join(sorted(special_layers)))
    band_height = sum(box[3] - box[1] for layer, box in blockages
                      if layer == "M6" and box[0] <= core[0] and box[2] >= core[2])
    share = band_height / (core[3] - core[1])
    report.check(abs(share - M6_FREE_SHARE) < 0.01, "%.1f%% of the M6 tracks kept free for the top" % (100 * share))

    # scan chains
    chains = json.load(open(options.chains))["chains"]
    domains = settings["SCAN_DOMAINS"].split()
    expected = sum(int(count) for count in domains[1::3])
    report.check(len(chains) == expected, "%d scan chains" % len(chains))
    lengths = [chain["length"] for chain in chains]
    report.check(bool(lengths) and max(lengths) - min(lengths) <= 1, "chain lengths %s" % " ".join(str(n) for n in lengths))
    scanned = {name for name, entry in components.items() if entry[0].startswith("SDFH")}
    chained = [unescape(flop) for chain in chains for flop in chain["flops"]]
    report.check(set(chained) == scanned and len(chained) == len(scanned),
                 "%d of %d scan flops in exactly one chain" % (len(set(chained) & scanned), len(scanned)))
    # Repair may put buffers or pairs of inverters into a link, so a link is
    # followed through them, and it must not invert.
    repeaters = {}
    for (inst, pin), net in nets.items():
        master = components.get(inst, ("",))[0]
        if master.startswith(("BUF", "INV")) and pin == "A":
            output = nets.get((inst, "Y"))
            if output:
                repeaters.setdefault(net, []).append((output, master.startswith("INV")))

    def reached(net):
        found = {}
        waiting = [(net, False)]
        while waiting:
            current, inverted = waiting.pop()
            if (current, inverted) in found:
                continue
            found[(current, inverted)] = True
            for output, inverts in repeaters.get(current, []):
                waiting.append((output, inverted != inverts))
        return {current for current, inverted in found if not inverted}

    broken = 0
    for chain in chains:
        source = nets.get(("PIN", chain["scan_in"]))
        for flop in map(unescape, chain["flops"]):
            if source is None or nets.get((flop, "SI")) not in reached(source):
                broken += 1
            source = nets.get((flop, "QN"))
        if source is None or nets.get(("PIN", chain["scan_out"])) not in reached(source):
            broken += 1
        report.check(chain["inversions"] == chain["length"], "chain %d records %d inversions" % (chain["chain"], chain["inversions"]))
    report.check(broken == 0, "%d broken links in the chains" % broken)

    print("%d checks failed" % report.failures)
    return 1 if report.failures else 0


if __name__ == "__main__":
    sys.exit(main())
