#!/usr/bin/env python3
"""Prepare and judge the four-state reset simulation of the RTL or a netlist."""

import argparse
import json
import os
import re
import sys

from scan_shift import read_module, stub_models, write_cell_models

REQUIRED = {
    "rrc_top": ["det_llr_ready", "det_prior_valid", "dec_llr_valid", "dec_app_ready", "axi_awready", "axi_wready",
                "axi_bvalid", "axi_bresp", "axi_arready", "axi_rvalid", "axi_rresp"],
    "rrc_slice": ["cmb_valid", "pri_valid"],
}
RESPONSES = ("axi_bresp", "axi_rresp")


def fail(text):
    print("XCHECK FAIL: %s" % text)
    sys.exit(1)


def rtl_outputs(path, module):
    text = open(path).read()
    header = re.search(r"^module\s+%s\b(.*?)\);" % module, text, re.S | re.M)
    if not header:
        fail("%s has no module %s" % (path, module))
    outputs = {}
    for width, name in re.findall(r"^\s*output\s+(?:logic|wire)?\s*(\[[^\]]+\])?\s*(\w+)", header.group(1), re.M):
        outputs[name] = width
    return outputs


def netlist_outputs(path, module):
    ports, masters = read_module(path, module)
    return {name: width for name, (direction, width) in ports.items() if direction == "output"}


def prepare(options):
    os.makedirs(options.out, exist_ok=True)
    root = os.path.abspath(".")
    files = []
    if options.level == "rtl":
        module = "rrc_top"
        design = json.load(open(options.design))
        outputs = rtl_outputs(os.path.join(root, "rtl/rrc_top.sv"), module)
        files += [os.path.join(root, path) for path in design["files"]]
        files += [os.path.abspath(options.cell_behaviour), os.path.abspath(options.macro_model)]
    else:
        module = "rrc_top" if options.level == "top" else "rrc_slice"
        if not options.slice_netlist or (module == "rrc_top" and not options.netlist):
            fail("a netlist run needs the slice netlist, and the top netlist for the top")
        netlists = [(options.slice_netlist, "rrc_slice")]
        if module == "rrc_top":
            netlists.insert(0, (options.netlist, "rrc_top"))
        outputs = netlist_outputs(netlists[0][0], module)
        cells = os.path.join(options.out, "cells.v")
        known = write_cell_models(options.cell_model, cells) | {"rrc_slice", "fakeram_256x64"}
        stubs = os.path.join(options.out, "stubs.v")
        stub_models(netlists, known, stubs)
        files += [os.path.join(root, "rtl/rrc_pkg.sv"), cells, stubs, os.path.abspath(options.macro_model)]
        files += [os.path.abspath(path) for path, name in netlists]

    # outputs to watch
    watched = sorted(name for name, width in outputs.items() if not width or name in RESPONSES)
    missing = [name for name in REQUIRED[module] if name not in watched]
    if missing:
        fail("%s has no output %s" % (module, " ".join(missing)))
    with open(os.path.join(options.out, "xcheck_watch.svh"), "w") as out:
        for name in watched:
            out.write('if ($isunknown(%s)) unknown("%s", $sformatf("%%b", %s));\n' % (name, name, name))

    level = os.path.join(options.out, "xcheck_level.sv")
    with open(level, "w") as out:
        if module == "rrc_slice":
            out.write("`define XCHECK_SLICE\n")
    files = [level] + files + [os.path.abspath(options.bench)]
    with open(os.path.join(options.out, "files.f"), "w") as out:
        out.write("\n".join(files) + "\n")
    print("%s: watching %s" % (module, " ".join(watched)))


def judge(options):
    lines = open(options.log, errors="replace").read().splitlines()
    for line in lines:
        if "XCHECK" in line or "error" in line.lower():
            print(line)
    summary = [line for line in lines if re.match(r"XCHECK checked [1-9]\d* cycles", line)]
    passed = any(line.strip() == "XCHECK PASS" for line in lines)
    if options.status != 0 or not passed or not summary:
        print("XCHECK FAIL: simulator status %d, log %s" % (options.status, options.log))
        return 1
    return 0


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)
    setup = commands.add_parser("prepare")
    setup.add_argument("--level", choices=("rtl", "slice", "top"), required=True)
    setup.add_argument("--design", default="design.json")
    setup.add_argument("--netlist")
    setup.add_argument("--slice-netlist")
    setup.add_argument("--cell-model", action="append", default=[])
    setup.add_argument("--cell-behaviour", default="sim/asap7_cells.sv")
    setup.add_argument("--macro-model", required=True)
    setup.add_argument("--bench", required=True)
    setup.add_argument("--out", required=True)
    verdict = commands.add_parser("judge")
    verdict.add_argument("--log", required=True)
    verdict.add_argument("--status", type=int, required=True)
    options = parser.parse_args()
    if options.command == "prepare":
        prepare(options)
        return 0
    return judge(options)


if __name__ == "__main__":
    sys.exit(main())
