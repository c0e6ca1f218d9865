#!/usr/bin/env python3
import argparse
import json
import re
import sys

CHANNEL_MAX = 12.0
GRID_Y = 8.64
ROUTING_LAYERS = ("M2", "M7")
PLACES = {
    "u_slice0": ("left", "upper", "N"),
    "u_slice1": ("left", "lower", "N"),
    "u_slice2": ("right", "upper", "FN"),
    "u_slice3": ("right", "lower", "FN"),
}
SIDES = (
    ("det_", "north"),
    ("dec_", "south"),
    ("axi_", "west"),
    ("cfg_", "west"),
    ("clk", "east"),
    ("rst_n", "east"),
    ("scan_", "east"),
)
CHAINS = {16: "clk", 17: "clk", 18: "clk", 19: "clk", 20: "cfg_clk"}


def read_config(path):
    settings = {}
    for line in open(path):
        match = re.match(r"\s*export\s+(\w+)\s*\??:?=\s*(.*?)\s*$", line)
        if match:
            settings[match.group(1)] = match.group(2)
    return settings


def slice_size(path):
    text = open(path).read()
    size = re.search(r"MACRO rrc_slice\b.*?SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", text, re.S)
    return float(size.group(1)), float(size.group(2))


parser = argparse.ArgumentParser()
parser.add_argument("--def", dest="def_path", required=True)
parser.add_argument("--config", required=True)
parser.add_argument("--lef", required=True)
parser.add_argument("--chains", required=True)
args = parser.parse_args()

text = open(args.def_path).read()
units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
die = [int(value) / units for value in re.search(r"DIEAREA \( (\d+) (\d+) \) \( (\d+) (\d+) \)", text).groups()]
settings = read_config(args.config)
width, height = slice_size(args.lef)
failures = []

# slices: orientation and quadrant
slices = {}
for name, x, y, orientation in re.findall(r"- (u_slice\d) rrc_slice \+ \w+ \( (-?\d+) (-?\d+) \) (\w+)", text):
    slices[name] = (int(x) / units, int(y) / units, orientation)
if sorted(slices) != sorted(PLACES):
    failures.append(f"slices found: {sorted(slices)}")
else:
    left = min(place[0] for place in slices.values())
    lower = min(place[1] for place in slices.values())
    for name, (column, row, orientation) in PLACES.items():
        x, y, placed = slices[name]
        if placed != orientation:
            failures.append(f"{name} is {placed}, not {orientation}")
        if (x == left) != (column == "left") or (y == lower) != (row == "lower"):
            failures.append(f"{name} is not the {row} {column} slice")
        if abs(y / GRID_Y - round(y / GRID_Y)) > 1e-6:
            failures.append(f"{name} at y = {y} is off the {GRID_Y} um grid")

    # spine and channel
    spine = slices["u_slice2"][0] - (slices["u_slice0"][0] + width)
    channel = slices["u_slice0"][1] - (slices["u_slice1"][1] + height)
    if abs(spine - float(settings["SPINE_WIDTH"])) > 1e-3:
        failures.append(f"spine {spine:.3f} um, the flow sets {settings['SPINE_WIDTH']}")
    if channel > CHANNEL_MAX:
        failures.append(f"channel {channel:.3f} um, over {CHANNEL_MAX}")
    print(f"spine {spine:.3f} um, channel {channel:.3f} um, die {die[2]:.3f} x {die[3]:.3f} um")

# pins on their edges
edges = {"west": 0.0, "south": 0.0, "east": die[2], "north": die[3]}
pins = re.findall(r"- (\S+) \+ NET \S+ \+ DIRECTION \w+ \+ USE SIGNAL\s+\+ PORT\s+\+ LAYER (\w+) [^+]*\+ \w+ \( (-?\d+) (-?\d+) \)",
                  text)
misplaced = []
for name, layer, x, y in pins:
    x, y = int(x) / units, int(y) / units
    side = next((side for prefix, side in SIDES if name.startswith(prefix)), None)
    position = {"west": x, "east": x, "south": y, "north": y}[side] if side else None
    if side is None or abs(position - edges[side]) > 0.5:
        misplaced.append(name)
if misplaced:
    failures.append(f"{len(misplaced)} pins off their edge: {', '.join(misplaced[:5])}")
clock = [(int(y) / units) for name, layer, x, y in pins if name == "clk"]
if slices and clock:
    bottom = slices["u_slice3"][1] + height
    if not bottom <= clock[0] <= slices["u_slice2"][1]:
        failures.append(f"clk at y = {clock[0]} is not beside the right channel")
print(f"{len(pins)} signal pins checked against their edges")

# routing layers
layers = (settings.get("MIN_ROUTING_LAYER"), settings.get("MAX_ROUTING_LAYER"))
if layers != ROUTING_LAYERS:
    failures.append(f"routing layers {layers}, not {ROUTING_LAYERS}")

# chains: one clock each, and no synchronizer stage
chains = {entry["chain"]: entry for entry in json.load(open(args.chains))["chains"]}
if sorted(chains) != sorted(CHAINS):
    failures.append(f"chains {sorted(chains)}, not {sorted(CHAINS)}")
for index, clock_name in CHAINS.items():
    entry = chains.get(index)
    if not entry:
        continue
    flops = [flop.replace("\\", "") for flop in entry["flops"]]
    if entry["clock"] != clock_name:
        failures.append(f"chain {index} is clocked by {entry['clock']}, not {clock_name}")
    configuration = [flop for flop in flops if flop.startswith("u_registers.")]
    if (clock_name == "cfg_clk") != (len(configuration) == len(flops)) or (clock_name == "clk" and configuration):
        failures.append(f"chain {index} mixes clock domains")
    if any("sync_stage" in flop for flop in flops):
        failures.append(f"chain {index} holds a synchronizer stage")
    print(f"chain {index} ({entry['clock']}): {len(flops)} flops")

if failures:
    for failure in failures:
        print("FAIL", failure)
    sys.exit(1)
print("floorplan and scan of rrc_top as planned")
