#!/usr/bin/env python3
import collections
import re
import sys

# an instance of a flat netlist: master, then a name that may be escaped and
# begins with the path of its unit
instance = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(")

cells = collections.Counter()
flops = collections.Counter()
for line in open(sys.argv[1]):
    match = instance.match(line)
    if not match or match.group(1) in ("module", "input", "output", "inout", "wire", "assign"):
        continue
    master, name = match.groups()
    if master == "rrc_slice":
        continue
    path = name.lstrip("\\").split(".")
    unit = path[0] if len(path) > 1 and path[0].startswith("u_") else "(top)"
    cells[unit] += 1
    if master.startswith(("DFF", "SDF")):
        flops[unit] += 1

print(f"{'unit':22} {'cells':>7} {'flops':>7}")
for unit in sorted(cells):
    print(f"{unit:22} {cells[unit]:7} {flops[unit]:7}")
print(f"{'total':22} {sum(cells.values()):7} {sum(flops.values()):7}")
