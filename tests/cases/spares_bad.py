#!/usr/bin/env python3
"""Write bad copies of a routed DEF with spare clusters, and of its chain record, for scripts/check_spares.py."""

import argparse
import json
import os
import re
import sys

CLUSTER = "01"


def fail(text):
    sys.exit("spares_bad: %s" % text)


def net_span(text, name):
    start = text.find("\n    - %s " % name, text.index("\nNETS "))
    if start < 0:
        fail("no net %s" % name)
    return start + 1, text.index(";", start) + 1


def take_pin(text, net, pin):
    start, end = net_span(text, net)
    statement = text[start:end]
    shorter, count = re.subn(r"\s*\( %s \)" % re.escape(pin), "", statement, count=1)
    if count != 1:
        fail("no pin %s on net %s" % (pin, net))
    return text[:start] + shorter + text[end:]


def add_pin(text, net, pin):
    start, end = net_span(text, net)
    head = start + len("    - %s" % net)
    return text[:head] + " ( %s )" % pin + text[head:]


def recount(text, section, change):
    match = re.search(r"^%s (\d+) ;" % section, text, re.M)
    return text[:match.start(1)] + str(int(match.group(1)) + change) + text[match.end(1):]


def first_net(text, use):
    nets = text[text.index("\nNETS "):]
    for match in re.finditer(r"^    - (\S+) ([^;]*?)\+ USE (\w+)", nets, re.M):
        if match.group(3) == use and not match.group(1).startswith("spare_") and "PIN" not in match.group(2):
            return match.group(1)
    fail("no net of use %s" % use)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--chains", required=True)
    parser.add_argument("--out", required=True)
    options = parser.parse_args()
    os.makedirs(options.out, exist_ok=True)
    text = open(options.def_file).read()
    tie = "spare_%s_tie" % CLUSTER
    net_span(text, tie)

    cases = {
        "open_input.def": "spare_%s_07 A1 taken off %s" % (CLUSTER, tie),
        "removed_cluster.def": "cluster %s and %s removed" % (CLUSTER, tie),
        "output_drives.def": "spare_%s_00 Y on logic net %s" % (CLUSTER, first_net(text, "SIGNAL")),
        "clock_net.def": "spare_%s_12 CLK moved from %s to clock net %s" % (CLUSTER, tie, first_net(text, "CLOCK")),
        "scan_chain.json": "spare_%s_12 appended to chain 0" % CLUSTER,
    }

    def write(case, content):
        with open(os.path.join(options.out, case), "w") as out:
            out.write(content)
        print("%s: %s" % (case, cases[case]))

    # a spare with an open input
    write("open_input.def", take_pin(text, tie, "spare_%s_07 A1" % CLUSTER))

    # a removed cluster
    removed, count = re.subn(r"^    - spare_%s_\d\d [^;]*;\n" % CLUSTER, "", text, flags=re.M)
    if count == 0:
        fail("no cells of cluster %s" % CLUSTER)
    start, end = net_span(removed, tie)
    removed = recount(removed[:start] + removed[end:].lstrip("\n"), "NETS", -1)
    write("removed_cluster.def", recount(removed, "COMPONENTS", -count))

    # a spare output on a logic net
    write("output_drives.def", add_pin(text, first_net(text, "SIGNAL"), "spare_%s_00 Y" % CLUSTER))

    # a spare flop clocked
    clocked = take_pin(text, tie, "spare_%s_12 CLK" % CLUSTER)
    write("clock_net.def", add_pin(clocked, first_net(text, "CLOCK"), "spare_%s_12 CLK" % CLUSTER))

    # a spare on a scan chain
    record = json.load(open(options.chains))
    chain = record["chains"][0]
    chain["flops"].append("spare_%s_12" % CLUSTER)
    chain["length"] += 1
    chain["inversions"] += 1
    write("scan_chain.json", json.dumps(record, indent=1) + "\n")


if __name__ == "__main__":
    main()
