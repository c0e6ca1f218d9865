#!/usr/bin/env python3
import collections
import re
import sys

# modules of a netlist whose units are kept, and the cells and flops of each
module_start = re.compile(r"^\s*module\s+(\S+?)\s*\(")
instance = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(")

modules = collections.OrderedDict()
current = None
for line in open(sys.argv[1]):
    start = module_start.match(line)
    if start:
        current = modules.setdefault(start.group(1), [])
        continue
    if line.strip().startswith("endmodule"):
        current = None
        continue
    match = instance.match(line)
    if current is not None and match and match.group(1) not in ("input", "output", "wire", "assign", "inout"):
        current.append(match.groups())

top = sys.argv[2] if len(sys.argv) > 2 else list(modules)[-1]
rows = []
for master, name in modules[top]:
    if master in modules:
        cells = modules[master]
        rows.append((name, master, len(cells), sum(1 for cell, _ in cells if cell.startswith(("DFF", "SDF")))))
leaf = [(master, name) for master, name in modules[top] if master not in modules and master != "rrc_slice"]
rows.append(("(top glue)", top, len(leaf), sum(1 for cell, _ in leaf if cell.startswith(("DFF", "SDF")))))

print(f"{'instance':18} {'module':18} {'cells':>7} {'flops':>7}")
for name, master, cells, flops in rows:
    print(f"{name:18} {master:18} {cells:7} {flops:7}")
print(f"{'total':37} {sum(row[2] for row in rows):7} {sum(row[3] for row in rows):7}")
