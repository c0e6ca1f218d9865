#!/usr/bin/env python3
"""Print the slice's [power] feed points: where the top's M7 straps cross its M6 supply straps."""
import argparse
import re
import sys


def straps(def_path, layer):
    """M6 stripes of each supply net, as (net, y, x_low, x_high) in um."""
    found = []
    units = 1000
    net = None
    in_special = False
    with open(def_path) as handle:
        for line in handle:
            words = line.split()
            if words[:2] == ["UNITS", "DISTANCE"]:
                units = int(words[3])
            if words[:1] == ["SPECIALNETS"]:
                in_special = True
                continue
            if words[:2] == ["END", "SPECIALNETS"]:
                break
            if not in_special:
                continue
            if words[:1] == ["-"]:
                net = words[1]
            for match in re.finditer(rf"{layer} \d+ \+ SHAPE STRIPE \( (\d+) (\d+) \) \( (\d+|\*) (\d+|\*) \)", line):
                x0, y0, x1, y1 = match.groups()
                x1 = x0 if x1 == "*" else x1
                y1 = y0 if y1 == "*" else y1
                if y0 == y1:
                    low, high = sorted((int(x0), int(x1)))
                    found.append((net, int(y0) / units, low / units, high / units))
    return found


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--layer", default="M6")
    parser.add_argument("--pitch", type=float, required=True)
    parser.add_argument("--feed", action="append", required=True, help="NET=X, the first crossing from the left edge")
    args = parser.parse_args()

    feeds = dict((name, float(value)) for name, value in (item.split("=") for item in args.feed))
    stripes = straps(args.def_path, args.layer)
    print(f"# written by scripts/power_sources.py from the routed slice, pitch {args.pitch} um")
    for net, first in feeds.items():
        rows = sorted({y for name, y, _, _ in stripes if name == net})
        if not rows:
            sys.exit(f"no {args.layer} stripes of {net} in {args.def_path}")
        print(f"sources.{net} = [")
        for y in rows:
            low = min(x0 for name, row, x0, _ in stripes if name == net and row == y)
            high = max(x1 for name, row, _, x1 in stripes if name == net and row == y)
            points = []
            x = first
            while x <= high:
                if x >= low:
                    points.append(f'["{args.layer}", {x:.3f}, {y:.3f}]')
                x += args.pitch
            print("  " + ", ".join(points) + ",")
        print("]")


if __name__ == "__main__":
    main()
