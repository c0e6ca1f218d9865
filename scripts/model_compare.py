#!/usr/bin/env python3
"""Tabulate the slice timing view's port slacks against flat timing, model minus flat in ps."""

import argparse
import re
import sys

SLICES = ["u_slice0", "u_slice1", "u_slice2", "u_slice3"]
GROUPS = [
    ("seq_", "input"), ("cap_", "input"), ("pri_", "input"), ("pri_", "output"), ("cmb_", "output"),
    ("app_", "input"), ("wgt_", "input"), ("cnt_", "output"), ("rst_n", "input"), ("scan_", "input"),
    ("scan_", "output"),
]
CHECKS = ["setup", "hold"]

HEADER = re.compile(r"slice port timing of rrc_top, view (\w+), mode (\w+), corner (\w+)$")
VALUE = r"(-?\d+\.\d+|none)"
GROUP = re.compile(rf"group (\S+) +(\S+) +(input|output) +setup +{VALUE} hold +{VALUE}$")
PIN = re.compile(rf"pin (\S+) +(\S+) +(input|output) +(\S+) setup {VALUE} hold {VALUE}$")
PLAIN = re.compile(r"(netlists|parasitics|libraries|constraints) \S+")
TOTALS = re.compile(rf"worst setup {VALUE} hold {VALUE}$")
UNANNOTATED = re.compile(r"drivers without parasitics (\d+)\b")
VERDICT = re.compile(r"SLICE PORT TIMING (PASS|FAIL)$")


class ReportError(Exception):
    pass


def number(text):
    return None if text == "none" else float(text)


def read_report(path, view, mode, corner):
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        raise ReportError(f"{path}: {error.strerror}")
    if not lines or not HEADER.match(lines[0]):
        raise ReportError(f"{path}: no report header")
    if HEADER.match(lines[0]).groups() != (view, mode, corner):
        raise ReportError(f"{path}: header names {lines[0]!r}, not view {view}, mode {mode}, corner {corner}")
    groups = {}
    pins = {}
    verdict = None
    for number_of_line, line in enumerate(lines[1:], 2):
        where = f"{path}:{number_of_line}"
        if match := GROUP.match(line):
            slice_name, group, direction, setup, hold = match.groups()
            key = (group, direction, slice_name)
            if key in groups:
                raise ReportError(f"{where}: group {key} twice")
            groups[key] = {"setup": number(setup), "hold": number(hold)}
        elif match := PIN.match(line):
            slice_name, group, direction, pin, setup, hold = match.groups()
            pins[pin] = {"key": (group, direction, slice_name), "setup": number(setup), "hold": number(hold)}
        elif TOTALS.match(line):
            pass
        elif match := UNANNOTATED.match(line):
            if int(match.group(1)):
                raise ReportError(f"{where}: {line}")
        elif match := VERDICT.match(line):
            verdict = match.group(1)
        elif line.startswith("FAIL:"):
            raise ReportError(f"{where}: {line}")
        elif not PLAIN.match(line):
            raise ReportError(f"{where}: unparsed line {line!r}")
    if verdict != "PASS":
        raise ReportError(f"{path}: the timing run did not pass")
    for group, direction in GROUPS:
        for slice_name in SLICES:
            key = (group, direction, slice_name)
            if key not in groups:
                raise ReportError(f"{path}: no figures for {slice_name} {group} {direction}")
            for check in CHECKS:
                if groups[key][check] is None:
                    raise ReportError(f"{path}: no {check} path through {slice_name} {group} {direction}")
    extra = set(groups) - {(group, direction, slice_name) for group, direction in GROUPS for slice_name in SLICES}
    if extra:
        raise ReportError(f"{path}: groups outside the comparison: {sorted(extra)}")
    return groups, pins


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--dir", required=True, help="folder of the timing reports")
    parser.add_argument("--modes", nargs="+", default=["func", "shift"])
    parser.add_argument("--corners", nargs="+", default=["slow", "fast"])
    parser.add_argument("--tolerance", type=float, required=True,
                        help="largest optimism of the timing view that passes, in ps")
    parser.add_argument("--out", required=True, help="table to write")
    parser.add_argument("--worst-pins", type=int, default=10)
    arguments = parser.parse_args()

    sessions = [(mode, corner) for mode in arguments.modes for corner in arguments.corners]
    differences = {}
    pin_differences = []
    one_sided = []
    try:
        for mode, corner in sessions:
            model, model_pins = read_report(f"{arguments.dir}/model_{mode}_{corner}.rpt", "model", mode, corner)
            flat, flat_pins = read_report(f"{arguments.dir}/flat_{mode}_{corner}.rpt", "flat", mode, corner)
            for key in model:
                for check in CHECKS:
                    differences[key + (mode, corner, check)] = model[key][check] - flat[key][check]
            if set(model_pins) != set(flat_pins):
                raise ReportError(f"{mode} {corner}: the views report different slice pins")
            for pin, figures in model_pins.items():
                for check in CHECKS:
                    model_slack = figures[check]
                    flat_slack = flat_pins[pin][check]
                    if (model_slack is None) != (flat_slack is None):
                        one_sided.append(f"{mode} {corner} {check} {pin}: model {model_slack}, flat {flat_slack}")
                    elif model_slack is not None:
                        pin_differences.append((model_slack - flat_slack, mode, corner, check, pin,
                                                model_slack, flat_slack))
    except ReportError as error:
        print(f"MODEL TIMING FAIL: {error}")
        return 1

    columns = [(mode, corner, check) for mode, corner in sessions for check in CHECKS]
    text = ["slice timing view against flat timing, model minus flat slack in ps (positive: the view is optimistic)",
            f"reports in {arguments.dir}, tolerance {arguments.tolerance:.1f} ps", ""]
    text.append(f"{'group':<14} {'copy':<9}" + "".join(f" {mode + ' ' + corner + ' ' + check:>17}"
                                                    for mode, corner, check in columns))
    for group, direction in GROUPS:
        for slice_name in SLICES:
            row = f"{group + ' ' + direction[:3]:<14} {slice_name:<9}"
            row += "".join(f" {differences[(group, direction, slice_name) + column]:17.1f}" for column in columns)
            text.append(row)

    text += ["", "largest optimism of the view"]
    for column in columns:
        worst = max(differences[(group, direction, slice_name) + column]
                    for group, direction in GROUPS for slice_name in SLICES)
        text.append(f"{' '.join(column):<18} {worst:7.1f} ps")

    pin_differences.sort(reverse=True)
    text += ["", "pins with the largest optimism (model, flat slack in ps)"]
    for difference, mode, corner, check, pin, model_slack, flat_slack in pin_differences[:arguments.worst_pins]:
        text.append(f"{mode} {corner} {check:<5} {pin:<26} {difference:6.1f}  ({model_slack:.1f}, {flat_slack:.1f})")

    failures = [f"{group} {direction} {slice_name} {mode} {corner} {check}: {value:+.1f} ps"
                for (group, direction, slice_name, mode, corner, check), value in differences.items()
                if value > arguments.tolerance]
    text.append("")
    for line in one_sided:
        text.append(f"FAIL: timed in one view only: {line}")
    for line in failures:
        text.append(f"FAIL: view optimistic by more than {arguments.tolerance:.1f} ps: {line}")
    verdict = "MODEL TIMING FAIL" if failures or one_sided else "MODEL TIMING PASS"
    text.append(verdict)
    with open(arguments.out, "w") as stream:
        stream.write("\n".join(text) + "\n")
    print("\n".join(text))
    return 1 if failures or one_sided else 0


if __name__ == "__main__":
    sys.exit(main())
