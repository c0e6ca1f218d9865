#!/usr/bin/env python3
"""Write a copy of a block's timing view whose setup or hold arcs on one port group are made optimistic."""

import argparse
import re
import sys

PIN = re.compile(r'\s*pin\s*\(\s*"?([^")]+)"?\s*\)\s*\{')
TIMING = re.compile(r"\s*timing\s*\(\s*\)\s*\{")
DIRECTION = re.compile(r"\s*direction\s*:\s*(\w+)\s*;")
TYPE = re.compile(r"\s*timing_type\s*:\s*(\w+)\s*;")
TABLE = re.compile(r"\s*(rise|fall)_constraint\s*\(")
NUMBER = re.compile(r"-?\d+(?:\.\d*)?(?:[eE][-+]?\d+)?")


def fail(text):
    sys.exit("optimistic_view: %s" % text)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--lib", required=True, help="timing view to copy")
    parser.add_argument("--prefix", required=True, help="port group, the start of its pin names")
    parser.add_argument("--check", choices=["setup", "hold"], required=True)
    parser.add_argument("--by", type=float, required=True, help="ps taken off every value of the arcs")
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    try:
        lines = open(arguments.lib).read().split("\n")
    except OSError as error:
        fail("%s: %s" % (arguments.lib, error.strerror))

    pin = None
    timing_type = None
    in_table = False
    edited = {}
    group_pins = set()
    inputs = set()

    def shift(match):
        return "%g" % (float(match.group(0)) - arguments.by)

    for index, line in enumerate(lines):
        if match := PIN.match(line):
            pin = match.group(1)
            if pin.startswith(arguments.prefix):
                group_pins.add(pin)
        elif (match := DIRECTION.match(line)) and pin in group_pins and match.group(1) == "input":
            inputs.add(pin)
        elif TIMING.match(line):
            timing_type = None
        elif match := TYPE.match(line):
            timing_type = match.group(1)
        elif TABLE.match(line):
            in_table = True
            if timing_type is None:
                fail("line %d: a constraint table before its timing_type" % (index + 1))
        elif in_table and line.strip() == "}":
            in_table = False
        elif in_table and '"' in line and pin in group_pins and timing_type.startswith(arguments.check + "_"):
            head, quoted, tail = line.partition('"')
            values, close, rest = tail.rpartition('"')
            lines[index] = head + quoted + NUMBER.sub(shift, values) + close + rest
            edited[pin] = edited.get(pin, 0) + 1

    if not inputs:
        fail("no input of %s starts with %s" % (arguments.lib, arguments.prefix))
    missing = sorted(inputs - set(edited))
    if missing:
        fail("no %s arc on %s" % (arguments.check, ", ".join(missing[:5])))
    with open(arguments.out, "w") as stream:
        stream.write("\n".join(lines))
    print("%s: %s arcs of %d %s pins %g ps optimistic" % (arguments.out, arguments.check, len(edited),
                                                            arguments.prefix, arguments.by))


if __name__ == "__main__":
    main()
