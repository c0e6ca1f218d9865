#!/usr/bin/env python3
import argparse
import re


def slice_size(lef_path, macro):
    text = open(lef_path).read()
    block = re.search(r"MACRO\s+%s\b(.*?)END\s+%s\b" % (macro, macro), text, re.S)
    if not block:
        raise SystemExit(f"{lef_path}: no macro {macro}")
    size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", block.group(1))
    return float(size.group(1)), float(size.group(2))


parser = argparse.ArgumentParser()
parser.add_argument("lef")
parser.add_argument("--macro", default="rrc_slice")
parser.add_argument("--spine", type=float, required=True)
parser.add_argument("--channel", type=float, required=True)
parser.add_argument("--north", type=float, required=True)
parser.add_argument("--south", type=float, required=True)
parser.add_argument("--margin", type=float, nargs=2, required=True, metavar=("X", "Y"))
parser.add_argument("--print", choices=["die", "core"], required=True)
args = parser.parse_args()

width, height = slice_size(args.lef, args.macro)
margin_x, margin_y = args.margin

# two slice columns around the spine, two slice rows between the strips
core_width = 2 * width + args.spine
core_height = args.south + 2 * height + args.channel + args.north

core = (margin_x, margin_y, margin_x + core_width, margin_y + core_height)
die = (0.0, 0.0, core_width + 2 * margin_x, core_height + 2 * margin_y)
print(" ".join(f"{value:.3f}" for value in (die if args.print == "die" else core)))
