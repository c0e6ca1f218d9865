#!/usr/bin/env python3
import argparse
import csv
import json
import math
import re
import sys
from pathlib import Path

VOLTAGE_COLUMNS = ["Instance", "Terminal", "Layer", "X location", "Y location", "Voltage"]
ITEM_PATTERN = re.compile(
    r"^([0-9.]+) % \(at most ([0-9.]+)\), ([0-9.]+) mV at (\S+) \(([-0-9.]+), ([-0-9.]+)\)$")
SOURCE_PATTERN = re.compile(r'\[list "(\w+)" \[list "(-?\d+)" "(-?\d+)" "(-?\d+)" "(-?\d+)"\]\]')


class InputError(Exception):
    pass


def need(path):
    if not path.is_file():
        raise InputError(f"{path}: missing")
    return path


def decimals(text):
    return len(text.split(".")[1]) if "." in text else 0


def agrees(printed, value):
    return abs(float(printed) - value) <= 0.5 * 10 ** -decimals(printed) + 1e-9


def read_report(run):
    path = need(run / "report.json")
    try:
        report = json.loads(path.read_text())
        items = report["checks"]["ir"]["items"]
    except (json.JSONDecodeError, KeyError, TypeError) as error:
        raise InputError(f"{path}: no ir check with items ({error})")

    figures = {}
    for item in items:
        name = item.get("name", "")
        if not name.startswith("drop/"):
            continue
        match = ITEM_PATTERN.match(item.get("text", ""))
        if not match:
            raise InputError(f"{path}: ir item {name} does not parse: {item.get('text')!r}")
        percent, limit, millivolts, instance, x, y = match.groups()
        figures[name[5:]] = {"status": item.get("status"), "percent": percent, "limit": limit,
                             "millivolts": millivolts, "instance": instance, "x": float(x), "y": float(y)}
    if not figures:
        raise InputError(f"{path}: the ir check has no drop/NET item")
    return figures


def read_log(path):
    text = need(path).read_text()
    values = {}
    for key in ("Supply voltage", "Worstcase IR drop", "Percentage drop"):
        match = re.search(rf"^{key}\s*:\s*(\S+)", text, re.M)
        if not match:
            raise InputError(f"{path}: no '{key}' line in the IR report")
        values[key] = match.group(1)
    return values


def read_solver_script(path):
    text = need(path).read_text()
    match = re.search(r'^set ::so::volts "([0-9.eE+-]+)"', text, re.M)
    if not match:
        raise InputError(f"{path}: no supply voltage (::so::volts)")
    volts = float(match.group(1))

    line = next((line for line in text.splitlines() if line.startswith("set ::so::sources ")), None)
    if line is None:
        raise InputError(f"{path}: no feed points (::so::sources)")
    sources = [(layer, *map(int, box)) for layer, *box in SOURCE_PATTERN.findall(line)]
    if not sources or len(sources) != len(re.findall(r'\[list "[^"0-9-]', line)):
        raise InputError(f"{path}: feed point list does not parse")
    return volts, sources


SAME_NODE_VOLTS = 2e-6


def read_voltages(path):
    nodes = {}
    pins = {}
    with need(path).open(newline="") as handle:
        reader = csv.reader(handle)
        header = next(reader, None)
        if header is None:
            raise InputError(f"{path}: empty")
        missing = [name for name in VOLTAGE_COLUMNS if name not in header]
        if missing:
            raise InputError(f"{path}: missing column(s) {', '.join(missing)}")
        index = {name: header.index(name) for name in VOLTAGE_COLUMNS}

        for number, row in enumerate(reader, start=2):
            if len(row) != len(header):
                raise InputError(f"{path}:{number}: {len(row)} fields, header has {len(header)}")
            try:
                x = float(row[index["X location"]])
                y = float(row[index["Y location"]])
                volts = float(row[index["Voltage"]])
            except ValueError:
                raise InputError(f"{path}:{number}: does not parse: {','.join(row)}")
            instance = row[index["Instance"]].replace("\\", "")
            key = (row[index["Layer"]], x, y)
            nodes.setdefault(key, [volts, []])[1].append(instance)

            # Two abutting pins can sit on one place as two nodes of the
            # solver, which differ only in the last digit printed.
            if abs(nodes[key][0] - volts) > SAME_NODE_VOLTS:
                raise InputError(f"{path}:{number}: node {key} has two voltages")
            pins[instance] = (x, y)
    if not nodes:
        raise InputError(f"{path}: no pin voltages")
    return nodes, pins


def read_def(path):
    units = None
    components = {}
    statement = []
    section = False
    with need(path).open() as handle:
        for number, line in enumerate(handle, start=1):
            words = line.split()
            if not words:
                continue
            if words[0] == "UNITS":
                if words[1:3] != ["DISTANCE", "MICRONS"] or len(words) < 4 or not words[3].isdigit():
                    raise InputError(f"{path}:{number}: UNITS line does not parse")
                units = int(words[3])
            elif words[0] == "COMPONENTS":
                section = True
            elif words[:2] == ["END", "COMPONENTS"]:
                break
            elif section:
                statement += words
                if statement[-1] != ";":
                    continue
                if statement[0] != "-" or len(statement) < 3:
                    raise InputError(f"{path}:{number}: component does not parse")
                name, cell = statement[1], statement[2]
                place = None
                for status in ("PLACED", "FIXED", "COVER"):
                    if status in statement:
                        at = statement.index(status)
                        try:
                            place = (int(statement[at + 2]), int(statement[at + 3]))
                        except (IndexError, ValueError):
                            raise InputError(f"{path}:{number}: placement of {name} does not parse")
                components[name] = {"cell": cell, "place": place, "physical": "DIST" in statement}
                statement = []
    if units is None:
        raise InputError(f"{path}: no UNITS DISTANCE MICRONS line")
    if not components:
        raise InputError(f"{path}: no COMPONENTS section")
    return units, components


def nearest_instance(point, pins, components):
    best = None
    for name, (x, y) in pins.items():
        component = components.get(name)
        if component is None or component["physical"]:
            continue
        distance = math.hypot(x - point[0], y - point[1])
        if best is None or distance < best[0]:
            best = (distance, name, component["cell"])
    return best


def nearest_feed(point, sources, units):
    best = None
    for layer, x0, y0, x1, y1 in sources:
        x = (x0 + x1) / 2 / units
        y = (y0 + y1) / 2 / units
        distance = math.hypot(x - point[0], y - point[1])
        if best is None or distance < best[0]:
            best = (distance, layer, x, y)
    return best


def worst_points(nodes, reference, ground, count, apart):
    ranked = sorted(nodes.items(), key=lambda item: item[1][0] - reference if ground else reference - item[1][0],
                    reverse=True)
    chosen = []
    for (layer, x, y), (volts, instances) in ranked:
        if any(math.hypot(x - other[1], y - other[2]) < apart for other, _ in chosen):
            continue
        chosen.append(((layer, x, y), (volts, instances)))
        if len(chosen) == count:
            break
    return chosen


def report_net(run, net, figure, count, apart, design):
    ir = run / "ir"
    log = read_log(ir / f"{net}.log")
    volts, sources = read_solver_script(ir / f"{net}.tcl")
    nodes, pins = read_voltages(ir / f"{net}.voltage.csv")

    try:
        reference = float(log["Supply voltage"])
    except ValueError:
        raise InputError(f"{ir / (net + '.log')}: supply voltage {log['Supply voltage']!r} does not parse")
    ground = reference == 0.0
    points = worst_points(nodes, reference, ground, count, apart)

    # the worst node must give the check's figure
    (layer, x, y), (worst_volts, instances) = points[0]
    worst_drop = worst_volts - reference if ground else reference - worst_volts
    worst_percent = 100 * worst_drop / volts
    checks = [
        (agrees(figure["percent"], worst_percent), f"report {figure['percent']} %"),
        (agrees(figure["millivolts"], 1000 * worst_drop), f"report {figure['millivolts']} mV"),
        (agrees(log["Percentage drop"], worst_percent), f"log {log['Percentage drop']} %"),
        (abs(figure["x"] - x) < 0.001 and abs(figure["y"] - y) < 0.001,
         f"report place ({figure['x']}, {figure['y']})"),
        (figure["instance"] in instances, f"report instance {figure['instance']}"),
    ]
    for passed, what in checks:
        if not passed:
            raise InputError(f"{ir / (net + '.voltage.csv')}: worst node {worst_percent:.4f} % at "
                             f"({x}, {y}) does not give the {what}")

    lines = [f"{net}: {figure['percent']} % of {volts:g} V, {figure['millivolts']} mV "
          f"(limit {figure['limit']} %, {figure['status']}) at {figure['instance']} ({x:.3f}, {y:.3f})",
             f"  figure: report.json ir drop/{net}; ir/{net}.log gives {log['Percentage drop']} %, "
          f"{log['Worstcase IR drop']} V",
             f"  source: worst of {len(nodes)} pin nodes in ir/{net}.voltage.csv, against "
          f"{'0 V' if ground else f'{reference:g} V'}",
             f"  fed at {len(sources)} points on {', '.join(sorted({s[0] for s in sources}))} (ir/{net}.tcl)"]

    columns = ["rank", "drop_mV", "drop_pct", "x_um", "y_um", "layer"]
    if design:
        columns += ["instance", "cell", "pin_um", "feed_um", "feed_x_um", "feed_y_um"]
    else:
        columns += ["instances"]
    rows = []
    for rank, ((layer, x, y), (node_volts, instances)) in enumerate(points, start=1):
        drop = node_volts - reference if ground else reference - node_volts
        row = [str(rank), f"{1000 * drop:.3f}", f"{100 * drop / volts:.3f}", f"{x:.3f}", f"{y:.3f}", layer]
        if design:
            units, components = design
            instance = nearest_instance((x, y), pins, components)
            feed = nearest_feed((x, y), sources, units)
            if instance is None:
                row += ["-", "-", "-"]
            else:
                row += [instance[1], instance[2], f"{instance[0]:.3f}"]
            row += [f"{feed[0]:.2f}", f"{feed[2]:.3f}", f"{feed[3]:.3f}"]
        else:
            row.append(" ".join(instances[:3]) + (" ..." if len(instances) > 3 else ""))
        rows.append(row)

    widths = [max(len(columns[i]), *(len(row[i]) for row in rows)) for i in range(len(columns))]
    for row in [columns] + rows:
        lines.append("  " + "  ".join(cell.ljust(width) for cell, width in zip(row, widths)).rstrip())
    return lines


def main():
    parser = argparse.ArgumentParser(description="Worst static drop points of a sign-off run, per supply net.")
    parser.add_argument("run", type=Path, help="sign-off run folder (build/signoff/NAME)")
    parser.add_argument("--def", dest="design", type=Path, help="routed DEF, to name the nearest instance and feed")
    parser.add_argument("-n", "--count", type=int, default=10, help="points per net (default 10)")
    parser.add_argument("--apart", type=float, default=0.0,
                        help="skip a point closer than this to one already listed, in um (default 0)")
    parser.add_argument("--net", action="append", help="supply net (default: every drop item of the ir check)")
    args = parser.parse_args()
    if args.count < 1:
        parser.error("--count must be at least 1")

    try:
        figures = read_report(args.run)
        nets = args.net or sorted(figures)
        design = read_def(args.design) if args.design else None
        blocks = []
        for net in nets:
            if net not in figures:
                raise InputError(f"{args.run / 'report.json'}: no ir item drop/{net}")
            blocks.append("\n".join(report_net(args.run, net, figures[net], args.count, args.apart, design)))
    except InputError as error:
        print(f"ir_worst: error: {error}", file=sys.stderr)
        return 1

    print("\n\n".join(blocks))
    return 0


if __name__ == "__main__":
    sys.exit(main())
