#!/usr/bin/env python3
"""Print the top's [power] feed points: the bumps on the supply straps of the routed top."""
import argparse
import re
import sys


def read_def(def_path, layer):
    """Units, die and the supply stripes on one layer, as {net: [(x, width, y_low, y_high)]} in DEF units."""
    units = None
    die = None
    stripes = {}
    net = None
    in_special = False
    with open(def_path) as handle:
        for line in handle:
            words = line.split()
            if words[:2] == ["UNITS", "DISTANCE"]:
                units = int(words[3])
            elif words[:1] == ["DIEAREA"]:
                die = [int(word) for word in words if re.fullmatch(r"-?\d+", word)]
            elif words[:1] == ["SPECIALNETS"]:
                in_special = True
                continue
            elif words[:2] == ["END", "SPECIALNETS"]:
                break
            if not in_special:
                continue
            if words[:1] == ["-"]:
                net = words[1]
            pattern = rf"{layer} (\d+) \+ SHAPE STRIPE \( (-?\d+) (-?\d+) \) \( (-?\d+|\*) (-?\d+|\*) \)"
            for match in re.finditer(pattern, line):
                width, x0, y0, x1, y1 = match.groups()
                x1 = x0 if x1 == "*" else x1
                y1 = y0 if y1 == "*" else y1
                if x0 != x1:
                    sys.exit(f"{def_path}: a stripe of {net} on {layer} runs in x at y {int(y0) / (units or 1000)}, "
                             "where the bumps need vertical straps")
                low, high = sorted((int(y0), int(y1)))
                stripes.setdefault(net, []).append((int(x0), int(width), low, high))
    if units is None or die is None or len(die) != 4:
        sys.exit(f"{def_path}: no UNITS DISTANCE or DIEAREA")
    return units, die, stripes


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--layer", default="M9")
    parser.add_argument("--pitch", type=float, required=True, help="bump pitch of one net in x and y, um")
    parser.add_argument("--pad", type=float, required=True, help="bump pad size, um")
    parser.add_argument("--feeds", type=int, required=True, help="feed points along the strap under a pad")
    parser.add_argument("--nets", nargs=2, default=["VDD", "VSS"], help="the net of the first bump, then the other")
    args = parser.parse_args()

    units, die, stripes = read_def(args.def_path, args.layer)
    pitch = round(args.pitch * units)
    pad = round(args.pad * units)
    if pitch <= 0 or pad <= 0 or args.feeds < 1:
        sys.exit("the pitch, the pad and the number of feeds must be positive")
    if pad > pitch // 2:
        sys.exit(f"a {args.pad:g} um pad does not fit between the bumps of the other net at a {args.pitch:g} um pitch")

    # strap pitch
    # Both nets must have the same straps, so that a half pitch puts the second
    # net's bumps between those of the first in x as in y.
    strap_pitch = None
    for net in args.nets:
        if net not in stripes:
            sys.exit(f"{args.def_path}: no {args.layer} stripes of {net}")
        stripes[net].sort()
        xs = [x for x, _, _, _ in stripes[net]]
        gaps = {b - a for a, b in zip(xs, xs[1:])}
        if len(gaps) != 1 or (strap_pitch is not None and gaps != {strap_pitch}):
            sys.exit(f"{args.def_path}: the {args.layer} stripes of {net} are not on one pitch ({sorted(gaps)})")
        strap_pitch = gaps.pop()
    step, rest = divmod(pitch, strap_pitch)
    if rest or step % 2:
        sys.exit(f"a bump pitch of {args.pitch:g} um misses the {args.layer} straps, "
                 f"which lie {strap_pitch / units} um apart: it must be an even multiple of that")

    # bumps and feed points
    # The first net's bumps start on its first strap, half a pitch above the
    # die's lower edge, and the second net's are half a pitch further in x and y.
    # A bump is kept only where its whole pad lies on the strap.
    feeds = [round(pad * (2 * index + 1) / (2 * args.feeds)) - pad // 2 for index in range(args.feeds)]
    lines = [f"# written by signoff/bumps.py from the routed top, bump pitch {args.pitch:g} um, "
             f"pad {args.pad:g} um, {args.feeds} feeds a bump"]
    for order, net in enumerate(args.nets):
        columns = stripes[net][order * step // 2::step]
        first = die[1] + pitch // 2 + order * pitch // 2
        rows = {}
        for x, _, low, high in columns:
            centre = first
            while centre + pad // 2 <= high:
                if centre - pad // 2 >= low:
                    rows.setdefault(centre, []).extend((x, centre + offset) for offset in feeds)
                centre += pitch
        if not rows:
            sys.exit(f"no {args.pad:g} um pad fits on the {args.layer} straps of {net}")
        lines.append(f"sources.{net} = [")
        for centre in sorted(rows):
            points = [f'["{args.layer}", {x / units:.3f}, {y / units:.3f}]' for x, y in rows[centre]]
            lines.append("  " + ", ".join(points) + ",")
        lines.append("]")
    print("\n".join(lines))


if __name__ == "__main__":
    main()
