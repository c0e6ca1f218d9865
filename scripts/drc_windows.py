#!/usr/bin/env python3
"""Count the distinct drc windows that several sign-off drc draws covered.

The sign-off drc runs its deck on a sample of the die's windows of about 10 um
and keeps each window's input as drc/windowN.gds, flattened, with every shape
that touches the window. The windows divide the die evenly: as many columns and
rows as 10 um squares would need (24 by 40 on the block, 9.97 by 9.77 um). A
window is located by the square of that grid that holds the centres of most of
its small shapes (both sides under 2 um), which is the window itself.

Usage: drc_windows.py [--size UM] [--jobs N] DRC_FOLDER...

Prints, for each folder, the number of windows found and how many of them are
new, then the distinct windows of all folders against the die's. Exits 1 if a
folder holds no window, or a window cannot be read or located.
"""
import argparse
import collections
import functools
import glob
import itertools
import math
import multiprocessing
import os
import re
import sys

import klayout.db as db


def locate(path, size):
    layout = db.Layout()
    layout.read(path)
    top = layout.top_cell()
    die = top.dbbox()
    grid = (math.ceil(die.width() / size - 1e-6), math.ceil(die.height() / size - 1e-6))
    width = die.width() / grid[0]
    height = die.height() / grid[1]
    counts = collections.Counter()
    for index in layout.layer_indexes():
        for shape in top.shapes(index).each():
            box = shape.dbbox()
            if box.width() >= 2 or box.height() >= 2:
                continue
            centre = box.center()
            counts[(int((centre.x - die.left) // width), int((centre.y - die.bottom) // height))] += 1
    if not counts:
        raise ValueError(f"{path}: no small shape to locate the window by")
    (square, count), = counts.most_common(1)
    share = count / sum(counts.values())
    if share < 0.5:
        raise ValueError(f"{path}: the fullest 10 um square holds only {share:.0%} of the shapes")
    return square, grid


def safe_locate(path, size):
    try:
        return (*locate(path, size), None)
    except (ValueError, RuntimeError) as error:
        return None, None, str(error)


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--size", type=float, default=10.0, help="window size in um (10)")
    parser.add_argument("--jobs", type=int, default=1, help="windows read at once (1)")
    parser.add_argument("--def", dest="def_file", help="the layout's DEF, to list the windows never drawn")
    parser.add_argument("--lef", action="append", default=[], help="LEF with the sizes of the DEF's macros")
    parser.add_argument("folders", nargs="+", help="drc folders of sign-off runs")
    args = parser.parse_args()

    every = sorted({path for folder in args.folders for path in glob.glob(os.path.join(folder, "window*.gds"))})
    with multiprocessing.Pool(args.jobs) as pool:
        located = dict(zip(every, pool.map(functools.partial(safe_locate, size=args.size), every)))

    seen = set()
    grid = None
    status = 0
    for folder in args.folders:
        paths = sorted(glob.glob(os.path.join(folder, "window*.gds")))
        if not paths:
            print(f"{folder}: no window*.gds")
            status = 1
            continue
        squares = set()
        for path in paths:
            square, die, error = located[path]
            if error:
                print(f"cannot locate: {error}")
                status = 1
                continue
            if grid not in (None, die):
                print(f"{path}: die of {die} windows, not {grid}")
                status = 1
            grid = die
            squares.add(square)
        new = squares - seen
        seen |= squares
        print(f"{folder}: {len(paths)} windows, {len(squares)} distinct, {len(new)} not in an earlier folder")
    if grid is not None:
        total = grid[0] * grid[1]
        print(f"distinct windows of all draws: {len(seen)} of {total} ({100.0 * len(seen) / total:.1f}%)")
    if args.def_file and grid is not None:
        try:
            list_missing(args.def_file, args.lef, grid, seen)
        except (OSError, ValueError) as error:
            print(f"cannot list the windows never drawn: {error}")
            status = 1
    if status:
        print("DRC WINDOWS INCOMPLETE")
    return status


def macro_sizes(lefs):
    sizes = {}
    for lef in lefs:
        name = None
        for line in open(lef):
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                name = words[1]
            elif name and len(words) >= 4 and words[0] == "SIZE":
                sizes[name] = (float(words[1]), float(words[3]))
    return sizes


def list_missing(def_file, lefs, grid, seen):
    text = open(def_file).read()
    units = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
    die = re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)
    if not units or not die:
        raise ValueError(f"{def_file}: no UNITS or DIEAREA")
    scale = float(units[1])
    left, bottom, right, top = (int(value) / scale for value in die.groups())
    width = (right - left) / grid[0]
    height = (top - bottom) / grid[1]
    sizes = macro_sizes(lefs)
    section = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.S | re.M)
    if not section:
        raise ValueError(f"{def_file}: no COMPONENTS")
    cells = collections.defaultdict(collections.Counter)
    covers = collections.defaultdict(list)
    pattern = r"^\s*- (\S+) (\S+)(?: \+ \w+)* \+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\w+)"
    for name, master, x, y, orient in re.findall(pattern, section[1], re.M):
        x, y = int(x) / scale, int(y) / scale
        square = (int((x - left) // width), int((y - bottom) // height))
        if master in sizes:
            w, h = sizes[master] if orient in ("N", "S", "FN", "FS") else sizes[master][::-1]
            for column in range(int((x - left) // width), int((x + w - left - 1e-6) // width) + 1):
                for row in range(int((y - bottom) // height), int((y + h - bottom - 1e-6) // height) + 1):
                    covers[(column, row)].append(name)
        else:
            kind = "tap" if master.startswith("TAP") else "fill" if master.startswith(("FILL", "DECAP")) else "logic"
            cells[square][kind] += 1
    missing = sorted(set(itertools.product(range(grid[0]), range(grid[1]))) - seen, key=lambda square: square[::-1])
    print(f"windows never drawn: {len(missing)}")
    for square in missing:
        held = ", ".join(f"{count} {kind}" for kind, count in sorted(cells[square].items())) or "no cell origin"
        macros = sorted(set(covers[square]))
        under = f", under {', '.join(macros[:3])}{' and more' if len(macros) > 3 else ''}" if macros else ""
        print(f"  column {square[0]} row {square[1]}: {held}{under}")


if __name__ == "__main__":
    sys.exit(main())
