#!/usr/bin/env python3
"""Share of the placed logic cells that take one threshold flavour, from a DEF."""

import argparse
import re
import sys

PHYSICAL = ("TAPCELL", "FILLER", "DECAP")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--flavour", required=True, help="name suffix of the flavour, such as SL")
    parser.add_argument("--max", type=float, required=True, help="largest share in percent")
    options = parser.parse_args()

    text = open(options.def_path).read()
    section = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.S | re.M)
    if not section:
        sys.exit("FAIL: %s has no components" % options.def_path)
    counts = {}
    spares = 0
    for name, master in re.findall(r"^\s*-\s+(\S+)\s+(\S+)", section.group(1), re.M):
        match = re.match(r"(\w+?)_ASAP7_75t_(\w+)$", master)
        if not match or match.group(1).startswith(PHYSICAL):
            continue

        # the share is one of the function's cells, so spares are counted apart
        if re.match(r"spare_\d\d_\d\d$", name):
            spares += 1
            continue
        counts[match.group(2)] = counts.get(match.group(2), 0) + 1

    total = sum(counts.values())
    if total == 0:
        sys.exit("FAIL: no logic cells in %s" % options.def_path)
    share = 100.0 * counts.get(options.flavour, 0) / total
    flavours = ", ".join("%s %d" % (name, count) for name, count in sorted(counts.items()))
    print("%d logic cells (%s) and %d spare cells: %s %.1f%%, limit %g%%"
          % (total, flavours, spares, options.flavour, share, options.max))
    if share > options.max:
        print("FAIL: %s share %.1f%% over %g%%" % (options.flavour, share, options.max))
        sys.exit(1)


if __name__ == "__main__":
    main()
