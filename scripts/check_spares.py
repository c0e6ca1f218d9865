#!/usr/bin/env python3
"""Hold the spare cell clusters of a routed level to the plan: contents, ties, open outputs, scan, clock and reach."""

import argparse
import collections
import csv
import gzip
import json
import math
import pathlib
import re
import sys

SPARE_NAME = re.compile(r"spare_(\d{2})_(\d{2})$")
TIE_NET = re.compile(r"spare_(\d{2})_tie$")
NOT_LOGIC = ("FILLER", "DECAP", "TAPCELL", "fakeram")
SLICE_MASTER = "rrc_slice"
ROTATED = ("E", "W", "FE", "FW")
PLAN_FILE = pathlib.Path(__file__).resolve().parent.parent / "flow" / "spares.mk"


class Unreadable(Exception):
    pass


# plan
def plan_masters(cells, ties, suffix):
    masters = []
    for entry in cells.split() + ties.split():
        cell, _, count = entry.partition(":")
        if not cell or not count.isdigit():
            raise Unreadable("plan entry '%s' is not cell:count" % entry)
        masters += [cell + suffix] * int(count)
    return masters


def read_plan(path=PLAN_FILE):
    try:
        text = open(path).read()
    except OSError as error:
        raise Unreadable(str(error))
    settings = {}
    for line in text.replace("\\\n", " ").splitlines():
        match = re.match(r"\s*export\s+(\w+)\s*[?:]?=\s*(.*?)\s*$", line)
        if match:
            settings[match.group(1)] = match.group(2)
    try:
        return plan_masters(settings["SPARE_CELLS"], settings["SPARE_TIES"], settings["SPARE_CELL_SUFFIX"])
    except KeyError as error:
        raise Unreadable("%s sets no %s" % (path, error))


def is_spare(name, master, masters):
    match = SPARE_NAME.match(name)
    return bool(match) and int(match.group(2)) < len(masters) and masters[int(match.group(2))] == master


# inputs
def unescape(name):
    return name.replace("\\", "")


def section(text, name, path):
    match = re.search(r"^%s\s+(\d+)\s*;(.*?)^END %s\s*$" % (name, name), text, re.S | re.M)
    if not match:
        raise Unreadable("%s has no %s section" % (path, name))
    body = match.group(2)
    parts = [part.strip() for part in body.split(";")]
    if parts and parts[-1] == "":
        parts.pop()
    for part in parts:
        if not part.startswith("-"):
            raise Unreadable("%s, %s: cannot read '%s'" % (path, name, " ".join(part.split())[:120]))
    if len(parts) != int(match.group(1)):
        raise Unreadable("%s, %s: %s entries declared, %d read" % (path, name, match.group(1), len(parts)))
    return parts


def read_def(path):
    try:
        text = open(path).read()
    except OSError as error:
        raise Unreadable(str(error))
    design = re.search(r"^DESIGN (\S+) ;", text, re.M)
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M)
    if not design or not units:
        raise Unreadable("%s has no DESIGN or UNITS line" % path)
    units = int(units.group(1))

    rows = []
    for line in re.findall(r"^ROW .*$", text, re.M):
        match = re.match(r"ROW \S+ \S+ (-?\d+) (-?\d+) \S+ DO (\d+) BY (\d+) STEP (\d+) (\d+) ;$", line)
        if not match:
            raise Unreadable("%s: cannot read '%s'" % (path, line))
        x, y, count, lines, step_x, step_y = (int(value) for value in match.groups())
        rows.append((x / units, x / units + count * step_x / units))
    if not rows:
        raise Unreadable("%s has no rows" % path)

    components = {}
    for entry in section(text, "COMPONENTS", path):
        words = entry.split()
        place = re.search(r"\+ (PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (N|S|E|W|FN|FS|FE|FW)\b", entry)
        if len(words) < 3 or (not place and "+ UNPLACED" not in entry):
            raise Unreadable("%s, COMPONENTS: cannot read '%s'" % (path, " ".join(words)[:120]))
        name = unescape(words[1])
        if place:
            status, x, y, orient = place.groups()
            components[name] = (words[2], status, int(x) / units, int(y) / units, orient)
        else:
            components[name] = (words[2], "UNPLACED", None, None, None)

    section(text, "PINS", path)
    nets = {}
    uses = {}
    for entry in section(text, "NETS", path):
        head = re.match(r"-\s+(\S+)((?:\s+\(\s*\S+\s+\S+\s*\))*)\s*(\+.*)?$", entry, re.S)
        if not head:
            raise Unreadable("%s, NETS: cannot read '%s'" % (path, " ".join(entry.split())[:120]))
        name = unescape(head.group(1))
        nets[name] = [(unescape(inst), pin) for inst, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head.group(2))]
        use = re.search(r"\+ USE (\w+)", head.group(3) or "")
        uses[name] = use.group(1) if use else "SIGNAL"
    return design.group(1), rows, components, nets, uses


def read_lef_sizes(paths):
    sizes = {}
    for path in paths:
        macro = None
        try:
            lines = open(path).read().splitlines()
        except OSError as error:
            raise Unreadable(str(error))
        for line in lines:
            words = line.split()
            if words[:1] == ["MACRO"] and len(words) > 1:
                macro = words[1]
            elif words[:1] == ["SIZE"] and macro:
                if len(words) < 4 or words[2] != "BY":
                    raise Unreadable("%s: cannot read '%s'" % (path, line.strip()))
                sizes[macro] = (float(words[1]), float(words[3]))
            elif words[:1] == ["END"] and len(words) > 1 and words[1] == macro:
                macro = None
    return sizes


def read_liberty_pins(paths):
    directions = {}
    clocks = {}
    token = re.compile(r"\b(cell|pin|pg_pin|bus)\s*\(\s*\"?([^)\"]*)\"?\s*\)|\bdirection\s*:\s*\"?(\w+)|\bclock\s*:\s*\"?true")
    for path in paths:
        try:
            text = (gzip.open(path, "rt") if path.endswith(".gz") else open(path)).read()
        except (OSError, EOFError) as error:
            raise Unreadable("%s: %s" % (path, error))
        cell = None
        pin = None
        found = 0
        for match in token.finditer(text):
            kind, name, direction = match.groups()
            if kind == "cell":
                cell, pin = name.strip(), None
                found += 1
            elif kind == "pin" and cell:
                pin = name.strip()
            elif kind in ("pg_pin", "bus"):
                pin = None
            elif direction and cell and pin:
                directions.setdefault(cell, {})[pin] = direction
            elif kind is None and direction is None and cell and pin:
                clocks.setdefault(cell, set()).add(pin)
        if not found:
            raise Unreadable("%s holds no cell" % path)
    return directions, clocks


def read_clock_ports(path):
    try:
        text = open(path).read()
    except OSError as error:
        raise Unreadable(str(error))
    ports = []
    for line in text.splitlines():
        if line.strip().startswith("create_clock"):
            match = re.search(r"\[get_ports\s+\{?\s*([^\]\}]+?)\s*\}?\s*\]", line)
            if not match:
                raise Unreadable("%s: cannot read '%s'" % (path, line.strip()))
            ports += match.group(1).split()
    if not ports:
        raise Unreadable("%s creates no clock on a port" % path)
    return ports


def read_chains(path):
    try:
        chains = json.load(open(path))["chains"]
        return [(chain["chain"], [unescape(flop) for flop in chain["flops"]]) for chain in chains]
    except (OSError, ValueError, KeyError, TypeError) as error:
        raise Unreadable("%s: %s" % (path, error))


# geometry
def cell_box(entry, sizes):
    master, status, x, y, orient = entry
    width, height = sizes[master]
    if orient in ROTATED:
        width, height = height, width
    return (x, y, x + width, y + height)


def union(boxes):
    return (min(box[0] for box in boxes), min(box[1] for box in boxes),
            max(box[2] for box in boxes), max(box[3] for box in boxes))


def distance(x, y, box):
    return math.hypot(max(box[0] - x, 0.0, x - box[2]), max(box[1] - y, 0.0, y - box[3]))


def overlaps(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


def keep_out_boxes(blocks, core_x):
    # the channel beside each block on its nearer side, and between blocks stacked in one column
    boxes = []
    for box in blocks:
        if box[0] - core_x[0] < core_x[1] - box[2]:
            boxes.append((core_x[0], box[1], box[2], box[3]))
        else:
            boxes.append((box[0], box[1], core_x[1], box[3]))
        for above in blocks:
            if above[1] >= box[3] and above[2] > box[0] and above[0] < box[2]:
                boxes.append((max(box[0], above[0]), box[3], min(box[2], above[2]), above[1]))
    return boxes


def away(gap, cluster):
    return "no full cluster" if cluster is None else "%.1f um from cluster %s" % (gap, cluster)


class Report:
    def __init__(self):
        self.reasons = []

    def check(self, passed, text, reason=None):
        print("%s %s" % ("PASS" if passed else "FAIL", text))
        if not passed:
            self.reasons.append(reason or text)


def sample(items, count=4):
    items = list(items)
    return " ".join(items[:count]) + (" ..." if len(items) > count else "")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--liberty", action="append", required=True)
    parser.add_argument("--chains", required=True)
    parser.add_argument("--sdc", required=True, help="constraints whose create_clock ports root the clock tree")
    parser.add_argument("--cells", required=True, help="SPARE_CELLS, cell:count")
    parser.add_argument("--ties", required=True, help="SPARE_TIES, cell:count, the first drives the tie net")
    parser.add_argument("--suffix", required=True)
    parser.add_argument("--clusters", type=int, required=True, help="fewest clusters")
    parser.add_argument("--reach-limit", type=float, required=True, help="um from a logic cell to a full cluster")
    parser.add_argument("--keep-out-master", default="")
    parser.add_argument("--list", help="CSV of the spares, written when every check passes")
    options = parser.parse_args()

    try:
        masters = plan_masters(options.cells, options.ties, options.suffix)
        tie_index = len(plan_masters(options.cells, "", options.suffix))
        design, rows, components, nets, uses = read_def(options.def_file)
        sizes = read_lef_sizes(options.lef)
        directions, clock_pins = read_liberty_pins(options.liberty)
        ports = read_clock_ports(options.sdc)
        chains = read_chains(options.chains)
        unknown = sorted({entry[0] for entry in components.values()} - set(sizes))
        if unknown:
            raise Unreadable("no LEF size for %s" % sample(unknown))
        unplaced = sorted(name for name, entry in components.items() if entry[1] == "UNPLACED")
        if unplaced:
            raise Unreadable("unplaced components %s" % sample(unplaced))
        missing = sorted(set(masters) - set(directions))
        if missing:
            raise Unreadable("no Liberty pins for the plan's %s" % sample(missing))
        if not 0 < tie_index < len(masters):
            raise Unreadable("the plan gives no tie cell")
    except Unreadable as error:
        print("SPARES FAIL: unreadable input, %s" % error)
        return 2

    report = Report()
    planned = collections.Counter(masters)
    print("spares of %s in %s" % (design, options.def_file))
    print("plan: %d cells a cluster (%s), tie net driven by %s, at least %d clusters, reach %.0f um"
          % (len(masters), ", ".join("%s x%d" % (master[:-len(options.suffix)] if options.suffix else master, count)
                                     for master, count in planned.items()),
             masters[tie_index], options.clusters, options.reach_limit))

    # clusters and their contents
    pins_of = collections.defaultdict(list)
    for net, connections in nets.items():
        for connection in connections:
            pins_of[connection].append(net)
    spares = {}
    strangers = []
    for name, entry in components.items():
        match = SPARE_NAME.match(name)
        if match:
            spares[name] = (match.group(1), int(match.group(2)))
        elif name.startswith("spare"):
            strangers.append(name)
    report.check(not strangers, "%d components named like spares outside the pattern spare_<cluster>_<n>%s"
                 % (len(strangers), (": " + sample(sorted(strangers))) if strangers else ""), "unknown spare names")
    clusters = collections.defaultdict(dict)
    for name, (cluster, index) in spares.items():
        clusters[cluster][index] = name
    numbers = sorted(int(cluster) for cluster in clusters)
    expected = ["%02d" % number for number in range(numbers[-1] + 1)] if numbers else []
    absent = [cluster for cluster in expected if cluster not in clusters]
    report.check(len(clusters) >= options.clusters,
                 "%d clusters, at least %d planned" % (len(clusters), options.clusters), "too few clusters")
    report.check(bool(clusters) and not absent, "clusters numbered 00 to %s%s"
                 % (expected[-1] if expected else "none", (", missing " + " ".join(absent)) if absent else ""),
                 "cluster %s missing" % " ".join(absent) if absent else "no cluster")

    found = collections.Counter(components[name][0] for name in spares)
    print("cells by type, found and planned for %d clusters:" % len(expected))
    for master in sorted(set(planned) | set(found)):
        print("  %-22s %4d %4d" % (master, found[master], planned[master] * len(expected)))
    wrong = []
    full = []
    for cluster in expected:
        cells = clusters.get(cluster, {})
        faults = ["%02d missing" % index for index in range(len(masters)) if index not in cells]
        faults += ["%02d extra" % index for index in cells if index >= len(masters)]
        faults += ["%02d is %s" % (index, components[name][0]) for index, name in sorted(cells.items())
                   if index < len(masters) and components[name][0] != masters[index]]
        if faults:
            wrong.append("%s (%s)" % (cluster, ", ".join(faults[:3])))
        else:
            full.append(cluster)
    print("cells by cluster, found and planned:")
    for cluster in expected:
        cells = clusters.get(cluster, {})
        where = ""
        if cells:
            box = union([cell_box(components[name], sizes) for name in cells.values()])
            where = "  (%.3f, %.3f) to (%.3f, %.3f) um" % box
        print("  %s %4d %4d%s" % (cluster, len(cells), len(masters), where))
    report.check(bool(expected) and not wrong, "%d of %d clusters hold exactly the plan's %d cells%s"
                 % (len(full), len(expected), len(masters), (": " + "; ".join(wrong[:4])) if wrong else ""),
                 "cluster contents")
    loose = sorted(name for name in spares if components[name][1] != "FIXED")
    report.check(not loose, "%d of %d spares FIXED%s" % (len(spares) - len(loose), len(spares),
                 (", not: " + sample(loose)) if loose else ""), "spares not FIXED")

    # ties and open outputs
    untied = []
    inputs = 0
    driven = []
    busy = []
    outputs = 0
    for name, (cluster, index) in sorted(spares.items()):
        master = components[name][0]
        tie = "spare_%s_tie" % cluster
        for pin, direction in sorted(directions.get(master, {}).items()):
            on = pins_of.get((name, pin), [])
            if direction not in ("input", "output", "inout"):
                continue
            if direction == "input":
                inputs += 1
                if on != [tie]:
                    untied.append("%s/%s on %s" % (name, pin, " ".join(on) or "no net"))
            elif index == tie_index:
                if on != [tie]:
                    driven.append("%s/%s on %s" % (name, pin, " ".join(on) or "no net"))
            else:
                outputs += 1
                if any(nets[net] != [(name, pin)] for net in on):
                    busy.append("%s/%s on %s" % (name, pin, " ".join(on)))
    report.check(not untied, "%d of %d spare inputs on their cluster's tie net%s"
                 % (inputs - len(untied), inputs, (", not: " + sample(untied)) if untied else ""), "inputs not tied")
    report.check(not driven, "%d clusters with the tie net driven by their %s%s"
                 % (len(expected), masters[tie_index], (", not: " + sample(driven)) if driven else ""),
                 "tie net not driven")
    report.check(not busy, "%d of %d spare outputs open%s" % (outputs - len(busy), outputs,
                 (", not: " + sample(busy)) if busy else ""), "outputs not open")

    strays = []
    for net, connections in sorted(nets.items()):
        match = TIE_NET.match(net)
        if not match:
            if net.startswith("spare"):
                strays.append("net %s" % net)
            continue
        for inst, pin in connections:
            if spares.get(inst, (None,))[0] != match.group(1):
                strays.append("%s/%s on %s" % (inst, pin, net))
    absent_ties = ["spare_%s_tie" % cluster for cluster in expected if "spare_%s_tie" % cluster not in nets]
    report.check(not strays and not absent_ties, "%d tie nets hold their own cluster's pins alone%s%s"
                 % (len(expected) - len(absent_ties), (", missing: " + sample(absent_ties)) if absent_ties else "",
                    (", foreign: " + sample(strays)) if strays else ""), "tie nets")

    # scan chains
    chained = [(number, flop) for number, flops in chains for flop in flops if flop in spares or SPARE_NAME.match(flop)]
    report.check(not chained, "%d spares named in %d scan chains of %s%s"
                 % (len(chained), len(chains), options.chains,
                    (": " + sample("%s in chain %s" % (flop, number) for number, flop in chained)) if chained else ""),
                 "spares on scan chains")

    # clock tree
    # The tree is every net marked USE CLOCK and every net that a clock port
    # reaches through buffers, inverters and the clock pin of clock gates.
    marked = {net for net, use in uses.items() if use == "CLOCK"}
    roots = {net for net, connections in nets.items() for inst, pin in connections if inst == "PIN" and pin in ports}
    absent_ports = sorted(set(ports) - {pin for net in roots for inst, pin in nets[net] if inst == "PIN"})
    reached = set()
    waiting = list(roots)
    while waiting:
        net = waiting.pop()
        if net in reached:
            continue
        reached.add(net)
        for inst, pin in nets[net]:
            master = components.get(inst, ("",))[0]
            pins = directions.get(master, {})
            if pins.get(pin) != "input":
                continue
            if master.startswith(("BUF", "INV")) or (master.startswith("ICG") and pin in clock_pins.get(master, ())):
                for other, direction in pins.items():
                    if direction == "output":
                        waiting += pins_of.get((inst, other), [])
    tree = marked | reached
    clocked = sorted("%s/%s on %s" % (inst, pin, net) for net in tree for inst, pin in nets[net] if inst in spares)
    report.check(not absent_ports, "clock ports %s in the DEF%s" % (" ".join(ports),
                 (", missing " + " ".join(absent_ports)) if absent_ports else ""), "clock port missing")
    report.check(not clocked, "%d spare pins on the clock tree of %d nets (%d marked USE CLOCK, %d reached from %s)%s"
                 % (len(clocked), len(tree), len(marked), len(reached), " ".join(ports),
                    (": " + sample(clocked)) if clocked else ""), "spares on the clock tree")

    # keep-out beside the named blocks
    core_x = (min(row[0] for row in rows), max(row[1] for row in rows))
    keep_out = []
    if options.keep_out_master:
        blocks = [cell_box(entry, sizes) for entry in components.values() if entry[0] == options.keep_out_master]
        report.check(bool(blocks), "%d blocks of %s for the keep-out, core from x = %.3f to %.3f um"
                     % (len(blocks), options.keep_out_master, core_x[0], core_x[1]), "no keep-out block")
        keep_out = keep_out_boxes(blocks, core_x)
    boxes = {cluster: union([cell_box(components[name], sizes) for name in clusters[cluster].values()])
             for cluster in clusters}
    inside = sorted(cluster for cluster, box in boxes.items() if any(overlaps(box, area) for area in keep_out))
    if options.keep_out_master:
        report.check(not inside, "%d clusters in the keep-out of %d boxes%s"
                     % (len(inside), len(keep_out), (": " + " ".join(inside)) if inside else ""), "clusters in the keep-out")

    # reach from every logic cell
    logic = []
    for name, entry in components.items():
        if name in spares or entry[0].startswith(NOT_LOGIC) or entry[0] in (SLICE_MASTER, options.keep_out_master):
            continue
        box = cell_box(entry, sizes)
        logic.append((name, entry[0], (box[0] + box[2]) / 2, (box[1] + box[3]) / 2))
    targets = [(cluster, boxes[cluster]) for cluster in full]
    measured = []
    remote = []
    for name, master, x, y in logic:
        gap, cluster = min(((distance(x, y, box), cluster) for cluster, box in targets), default=(math.inf, None))
        entry = (gap, name, master, x, y, cluster)
        if any(area[0] <= x < area[2] and area[1] <= y < area[3] for area in keep_out):
            remote.append(entry)
        else:
            measured.append(entry)
    far = sorted((entry for entry in measured if entry[0] > options.reach_limit), reverse=True)
    if measured:
        gap, name, master, x, y, cluster = max(measured)
        report.check(not far, "farthest of %d logic cells %s (%s) at (%.3f, %.3f) um, %s, limit %.0f um%s"
                     % (len(measured), name, master, x, y, away(gap, cluster), options.reach_limit,
                        (", %d cells beyond it" % len(far)) if far else ""), "logic cells beyond the reach")
    else:
        report.check(False, "no logic cells to measure the reach from", "no logic cells")
    if not options.keep_out_master:
        print("keep-out: none at this level")
    else:
        largest = max(remote)[0] if remote else 0.0
        print("keep-out: %d logic cells left out of the reach, the farthest %.1f um from a full cluster"
              % (len(remote), largest))
        for gap, name, master, x, y, cluster in sorted(remote, reverse=True):
            print("  keep-out cell %s (%s) at (%.3f, %.3f) um, %s" % (name, master, x, y, away(gap, cluster)))

    # spare list
    if options.list and not report.reasons:
        with open(options.list, "w", newline="") as out:
            writer = csv.writer(out)
            writer.writerow(["instance", "cell", "x_um", "y_um", "orientation", "cluster"])
            for name, (cluster, index) in sorted(spares.items()):
                master, status, x, y, orient = components[name]
                writer.writerow([name, master, "%.3f" % x, "%.3f" % y, orient, cluster])
        print("spare list: %d cells in %s" % (len(spares), options.list))

    if report.reasons:
        print("SPARES FAIL: %s" % "; ".join(report.reasons))
        return 1
    print("SPARES PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
