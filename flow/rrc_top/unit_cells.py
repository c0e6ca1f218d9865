#!/usr/bin/env python3
import argparse
import collections
import re

parser = argparse.ArgumentParser()
parser.add_argument("netlist")
parser.add_argument("--lef", action="append", default=[])
args = parser.parse_args()

# cell areas from the outlines in the LEF
areas = {}
for path in args.lef:
    macro = None
    for line in open(path):
        words = line.split()
        if words[:1] == ["MACRO"]:
            macro = words[1]
        elif words[:1] == ["SIZE"] and macro:
            areas[macro] = float(words[1]) * float(words[3])

# an instance of a flat netlist: master, then a name that may be escaped and
# begins with the path of its unit
instance = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(")

cells = collections.Counter()
flops = collections.Counter()
area = collections.Counter()
for line in open(args.netlist):
    match = instance.match(line)
    if not match or match.group(1) in ("module", "input", "output", "inout", "wire", "assign"):
        continue
    master, name = match.groups()
    if master == "rrc_slice":
        continue
    path = name.lstrip("\\").split(".")
    unit = path[0] if len(path) > 1 and path[0].startswith("u_") else "(top)"
    cells[unit] += 1
    area[unit] += areas.get(master, 0.0)
    if master.startswith(("DFF", "SDF")):
        flops[unit] += 1

print(f"{'unit':22} {'cells':>7} {'flops':>7} {'area_um2':>9}")
for unit in sorted(cells):
    print(f"{unit:22} {cells[unit]:7} {flops[unit]:7} {area[unit]:9.1f}")
print(f"{'total':22} {sum(cells.values()):7} {sum(flops.values()):7} {sum(area.values()):9.1f}")
