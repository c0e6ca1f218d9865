#!/usr/bin/env python3
"""Prepare and judge the scan shift simulation of a slice or top netlist."""

import argparse
import json
import os
import re
import sys

from check_spares import Unreadable, is_spare, read_plan

SLICE_CHAINS = 4
SLICES = 4
TOP_OWN_CHAINS = 5
TOP_CHAINS = SLICES * SLICE_CHAINS + TOP_OWN_CHAINS
THRESHOLD_FLAVOURS = ("R", "L", "SL")


def fail(text):
    print("SCAN SHIFT FAIL: %s" % text)
    sys.exit(1)


def plain(name):
    return name.replace("\\", "").strip()


# cell models
# The kit's models are for RVT cells only and repeat their primitives in every
# file. The copy keeps each primitive once and gives every module a twin for
# each threshold flavour, which differ in timing only.
def write_cell_models(model_files, out_path):
    primitives = {}
    modules = []
    for path in model_files:
        text = open(path).read()
        for match in re.finditer(r"^primitive\s+(\w+).*?^endprimitive", text, re.S | re.M):
            primitives.setdefault(match.group(1), match.group(0))
        for match in re.finditer(r"^module\s+(\w+).*?^endmodule", text, re.S | re.M):
            modules.append((match.group(1), match.group(0)))
    if not modules:
        fail("no cell models in %s" % " ".join(model_files))
    names = set()
    with open(out_path, "w") as out:
        out.write("`timescale 1ns/1ps\n")
        for body in primitives.values():
            out.write(body + "\n\n")
        for name, body in modules:
            match = re.match(r"(\w+)_ASAP7_75t_R$", name)
            if not match:
                out.write("`celldefine\n%s\n`endcelldefine\n\n" % body)
                names.add(name)
                continue
            for flavour in THRESHOLD_FLAVOURS:
                twin = "%s_ASAP7_75t_%s" % (match.group(1), flavour)
                out.write("`celldefine\n%s\n`endcelldefine\n\n" % body.replace(name, twin, 1))
                names.add(twin)
    return names


def read_module(path, module):
    text = open(path).read()
    match = re.search(r"^module\s+%s\s*\((.*?)\);(.*?)^endmodule" % re.escape(module), text, re.S | re.M)
    if not match:
        fail("%s has no module %s" % (path, module))
    ports = {}
    for direction, width, names in re.findall(r"^\s*(input|output|inout)\s*(\[\s*\d+\s*:\s*\d+\s*\])?\s*([^;]+);",
                                              match.group(2), re.M):
        for name in names.split(","):
            ports[plain(name)] = (direction, re.sub(r"\s", "", width) if width else "")
    masters = {}
    for master, name in re.findall(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\(", match.group(2), re.M):
        if master in ("input", "output", "inout", "wire", "assign", "module"):
            continue
        masters.setdefault(master, []).append(plain(name))
    return ports, masters


def stub_models(netlists, known, out_path):
    # Cells without a model are allowed only where they connect nothing, as
    # fill and tap cells do.
    missing = {}
    for path, module in netlists:
        text = open(path).read()
        body = re.search(r"^module\s+%s\b.*?^endmodule" % re.escape(module), text, re.S | re.M).group(0)
        for master, connections in re.findall(r"^\s*(\w+)\s+(?:\\\S+|\w+)\s*\((.*?)\);", body, re.S | re.M):
            if master in known or master in ("module",):
                continue
            missing.setdefault(master, set()).add(bool(connections.strip()))
    wired = sorted(master for master, kinds in missing.items() if True in kinds)
    if wired:
        fail("no simulation model for %s" % " ".join(wired))
    with open(out_path, "w") as out:
        for master in sorted(missing):
            out.write("module %s;\nendmodule\n\n" % master)
    return sorted(missing)


def read_chains(path, expected, level):
    chains = json.load(open(path))["chains"]
    numbers = sorted(chain["chain"] for chain in chains)
    if numbers != expected:
        fail("%s records chains %s, the specification gives %s for the %s"
             % (path, numbers, expected, level))
    for chain in chains:
        if chain["length"] <= 0 or len(chain["flops"]) != chain["length"]:
            fail("chain %d of %s has %d flops and records length %d"
                 % (chain["chain"], path, len(chain["flops"]), chain["length"]))
    return {chain["chain"]: chain for chain in chains}


def scan_flops(masters):
    return {name for master, names in masters.items() if master.startswith("SDF") for name in names}


# The spare flops are scan cells that stay off every chain, with all their
# inputs tied, so they are left out of the chained flops and counted apart. A
# flop counts as a spare only where its name and cell are those that the spare
# plan gives, and a chain that names one fails.
def spare_flops(masters):
    try:
        plan = read_plan()
    except Unreadable as error:
        fail("no spare plan: %s" % error)
    return {name for master, names in masters.items() if master.startswith("SDF") for name in names
            if is_spare(name, master, plan)}


def check_flops(chains, masters, netlist):
    chained = [plain(flop) for chain in chains.values() for flop in chain["flops"]]
    spares = spare_flops(masters)
    flops = scan_flops(masters) - spares
    if len(chained) != len(set(chained)):
        fail("a flop of %s is on more than one chain" % netlist)
    if spares & set(chained):
        fail("spare flops of %s on a chain: %s" % (netlist, " ".join(sorted(spares & set(chained))[:3])))
    if set(chained) != flops:
        off = sorted(flops - set(chained))
        unknown = sorted(set(chained) - flops)
        fail("%s has %d scan flops, the chains hold %d (%d off every chain, %d not in the netlist: %s)"
             % (netlist, len(flops), len(chained), len(off), len(unknown), " ".join((off + unknown)[:3])))
    return len(flops), len(spares)


def prepare(options):
    os.makedirs(options.out, exist_ok=True)
    if options.level == "slice":
        slice_chains = read_chains(options.chains, list(range(SLICE_CHAINS)), "slice")
        ports, masters = read_module(options.netlist, "rrc_slice")
        count, spares = check_flops(slice_chains, masters, options.netlist)
        table = [slice_chains[index] for index in range(SLICE_CHAINS)]
        netlists = [(options.netlist, "rrc_slice")]
        module = "rrc_slice"
        print("slice netlist: %d scan flops on %d chains, %d spare flops off them" % (count, len(table), spares))
    else:
        if not options.slice_netlist or not options.slice_chains:
            fail("the top needs the slice netlist and its chains")
        slice_chains = read_chains(options.slice_chains, list(range(SLICE_CHAINS)), "slice")
        top_chains = read_chains(options.chains, list(range(SLICES * SLICE_CHAINS, TOP_CHAINS)), "top")
        slice_ports, slice_masters = read_module(options.slice_netlist, "rrc_slice")
        ports, masters = read_module(options.netlist, "rrc_top")
        slice_count, slice_spares = check_flops(slice_chains, slice_masters, options.slice_netlist)
        top_count, top_spares = check_flops(top_chains, masters, options.netlist)
        instances = sorted(masters.get("rrc_slice", []))
        if instances != ["u_slice%d" % index for index in range(SLICES)]:
            fail("the top holds slice instances %s" % " ".join(instances))
        table = [slice_chains[index % SLICE_CHAINS] for index in range(SLICES * SLICE_CHAINS)]
        table += [top_chains[index] for index in range(SLICES * SLICE_CHAINS, TOP_CHAINS)]
        netlists = [(options.netlist, "rrc_top"), (options.slice_netlist, "rrc_slice")]
        module = "rrc_top"
        print("top netlist: %d scan flops on chains 16 to 20, slice netlist: %d on each slice's 4 chains"
              % (top_count, slice_count))
        print("spare flops off the chains: %d in the top netlist, %d in the slice netlist" % (top_spares, slice_spares))
    chains = len(table)
    if ports.get("scan_in", ("", ""))[1] != "[%d:0]" % (chains - 1) or ports.get("scan_out", ("", ""))[1] != "[%d:0]" % (chains - 1):
        fail("%s has scan ports %s and %s, not %d chains" % (module, ports.get("scan_in"), ports.get("scan_out"), chains))

    # chain table
    with open(os.path.join(options.out, "scan_chains_pkg.sv"), "w") as out:
        out.write("package scan_chains_pkg;\n")
        out.write("  localparam int CHAINS = %d;\n" % chains)
        out.write("  localparam int LENGTH [CHAINS] = '{%s};\n" % ", ".join(str(chain["length"]) for chain in table))
        out.write("  localparam logic INVERTS [CHAINS] = '{%s};\n"
                  % ", ".join("1'b%d" % (chain["inversions"] % 2) for chain in table))
        out.write("endpackage\n")

    # wrapper
    # Both clocks run at the shift period with their edges together, the
    # resets are held off and every other input is held at zero.
    connections = []
    for name, (direction, width) in sorted(ports.items()):
        if name in ("clk", "cfg_clk"):
            connections.append(".%s(clk)" % name)
        elif name in ("rst_n", "cfg_rst_n"):
            connections.append(".%s(reset_n)" % name)
        elif name in ("scan_en", "scan_in", "scan_out"):
            connections.append(".%s(%s)" % (name, name))
        elif direction == "input":
            connections.append(".%s('0)" % name)
        else:
            connections.append(".%s()" % name)
    with open(os.path.join(options.out, "scan_dut.sv"), "w") as out:
        out.write("module scan_dut (\n  input logic clk,\n  input logic reset_n,\n  input logic scan_en,\n")
        out.write("  input logic [%d:0] scan_in,\n  output logic [%d:0] scan_out\n);\n\n" % (chains - 1, chains - 1))
        out.write("  %s dut (\n    %s\n  );\n\nendmodule\n" % (module, ",\n    ".join(connections)))

    # models and file list
    cells = os.path.join(options.out, "cells.v")
    known = write_cell_models(options.cell_model, cells) | {"rrc_slice", "fakeram_256x64"}
    stubs = os.path.join(options.out, "stubs.v")
    stubbed = stub_models(netlists, known, stubs)
    if stubbed:
        print("empty models for cells that connect nothing: %s" % " ".join(stubbed))
    files = [cells, stubs, os.path.abspath(options.macro_model)] + [os.path.abspath(path) for path, module in netlists]
    files += [os.path.join(options.out, "scan_chains_pkg.sv"), os.path.join(options.out, "scan_dut.sv"),
              os.path.abspath(options.bench)]
    with open(os.path.join(options.out, "files.f"), "w") as out:
        out.write("\n".join(files) + "\n")
    with open(os.path.join(options.out, "chains"), "w") as out:
        out.write("%d\n" % chains)
    print("%d chains, %s" % (chains, ", ".join("%d stages" % chain["length"] for chain in table)))


def judge(options):
    expected = int(open(os.path.join(options.out, "chains")).read())
    lines = open(options.log, errors="replace").read().splitlines()
    for line in lines:
        if line.startswith("chain ") or "SCAN SHIFT" in line or "error" in line.lower():
            print(line)
    passed = [line for line in lines if line.strip() == "SCAN SHIFT PASS %d chains" % expected]
    compared = [line for line in lines if re.match(r"chain \d+: \d+ stages", line)]
    if options.status != 0 or not passed or len(compared) != expected:
        print("SCAN SHIFT FAIL: simulator status %d, %d of %d chains compared clean, log %s"
              % (options.status, len(compared), expected, options.log))
        return 1
    return 0


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)
    setup = commands.add_parser("prepare")
    setup.add_argument("--level", choices=("slice", "top"), required=True)
    setup.add_argument("--netlist", required=True)
    setup.add_argument("--chains", required=True)
    setup.add_argument("--slice-netlist")
    setup.add_argument("--slice-chains")
    setup.add_argument("--cell-model", action="append", required=True)
    setup.add_argument("--macro-model", required=True)
    setup.add_argument("--bench", required=True)
    setup.add_argument("--out", required=True)
    verdict = commands.add_parser("judge")
    verdict.add_argument("--log", required=True)
    verdict.add_argument("--status", type=int, required=True)
    verdict.add_argument("--out", required=True)
    options = parser.parse_args()
    if options.command == "prepare":
        prepare(options)
        return 0
    return judge(options)


if __name__ == "__main__":
    sys.exit(main())
