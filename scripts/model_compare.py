#!/usr/bin/env python3
"""Tabulate a timing view's port slacks against flat timing, view minus flat in ps."""

import argparse
import re
import sys

LEVELS = {
    "slice": {
        "title": "slice port timing of rrc_top",
        "verdict": "SLICE PORT TIMING",
        "view": "model",
        "copies": ["u_slice0", "u_slice1", "u_slice2", "u_slice3"],
        "groups": [
            ("seq_", "input"), ("cap_", "input"), ("pri_", "input"), ("pri_", "output"), ("cmb_", "output"),
            ("app_", "input"), ("wgt_", "input"), ("cnt_", "output"), ("rst_n", "input"), ("scan_", "input"),
            ("scan_", "output"),
        ],
        "unchecked": set(),
    },
    "top": {
        "title": "block port timing of rrc_top",
        "verdict": "BLOCK PORT TIMING",
        "view": "block",
        "copies": ["rrc_top"],
        "groups": [
            ("det_llr_", "input"), ("det_llr_", "output"), ("det_prior_", "input"), ("det_prior_", "output"),
            ("dec_llr_", "input"), ("dec_llr_", "output"), ("dec_app_", "input"), ("dec_app_", "output"),
            ("axi_", "input"), ("axi_", "output"), ("scan_", "input"), ("scan_", "output"), ("rst_n", "input"),
            ("cfg_rst_n", "input"),
        ],
        # the block's constraints drop the hold check of both resets
        "unchecked": {("rst_n", "input", "hold"), ("cfg_rst_n", "input", "hold")},
    },
}
CHECKS = ["setup", "hold"]

VALUE = r"(-?\d+\.\d+|none)"
GROUP = re.compile(rf"group (\S+) +(\S+) +(input|output) +setup +{VALUE} hold +{VALUE}$")
PIN = re.compile(rf"pin (\S+) +(\S+) +(input|output) +(\S+) setup {VALUE} hold {VALUE}$")
PLAIN = re.compile(r"(netlists|parasitics|libraries|constraints) \S+|reference \w+ \S+ early -?\d+\.\d+ late -?\d+\.\d+$")
TOTALS = re.compile(rf"worst setup {VALUE} hold {VALUE}$")
UNANNOTATED = re.compile(r"drivers without parasitics (\d+)\b")


class ReportError(Exception):
    pass


def number(text):
    return None if text == "none" else float(text)


def read_report(path, level, view, mode, corner):
    header = re.compile(rf"{level['title']}, view (\w+), mode (\w+), corner (\w+)$")
    verdict_line = re.compile(rf"{level['verdict']} (PASS|FAIL)$")
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        raise ReportError(f"{path}: {error.strerror}")
    if not lines or not header.match(lines[0]):
        raise ReportError(f"{path}: no report header")
    if header.match(lines[0]).groups() != (view, mode, corner):
        raise ReportError(f"{path}: header names {lines[0]!r}, not view {view}, mode {mode}, corner {corner}")
    groups = {}
    pins = {}
    verdict = None
    for number_of_line, line in enumerate(lines[1:], 2):
        where = f"{path}:{number_of_line}"
        if match := GROUP.match(line):
            copy, group, direction, setup, hold = match.groups()
            key = (group, direction, copy)
            if key in groups:
                raise ReportError(f"{where}: group {key} twice")
            groups[key] = {"setup": number(setup), "hold": number(hold)}
        elif match := PIN.match(line):
            copy, group, direction, pin, setup, hold = match.groups()
            pins[pin] = {"key": (group, direction, copy), "setup": number(setup), "hold": number(hold)}
        elif TOTALS.match(line):
            pass
        elif match := UNANNOTATED.match(line):
            if int(match.group(1)):
                raise ReportError(f"{where}: {line}")
        elif match := verdict_line.match(line):
            verdict = match.group(1)
        elif line.startswith("FAIL:"):
            raise ReportError(f"{where}: {line}")
        elif not PLAIN.match(line):
            raise ReportError(f"{where}: unparsed line {line!r}")
    if verdict != "PASS":
        raise ReportError(f"{path}: the timing run did not pass")
    expected = {(group, direction, copy) for group, direction in level["groups"] for copy in level["copies"]}
    for key in sorted(expected):
        if key not in groups:
            raise ReportError(f"{path}: no figures for {key[2]} {key[0]} {key[1]}")
        for check in CHECKS:
            unchecked = key[:2] + (check,) in level["unchecked"]
            if groups[key][check] is None and not unchecked:
                raise ReportError(f"{path}: no {check} path through {key[2]} {key[0]} {key[1]}")
            if groups[key][check] is not None and unchecked:
                raise ReportError(f"{path}: a {check} path through {key[2]} {key[0]} {key[1]}, which the "
                                  f"constraints leave unchecked")
    extra = set(groups) - expected
    if extra:
        raise ReportError(f"{path}: groups outside the comparison: {sorted(extra)}")
    return groups, pins


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--dir", required=True, help="folder of the timing reports")
    parser.add_argument("--level", choices=sorted(LEVELS), default="slice")
    parser.add_argument("--modes", nargs="+", default=["func", "shift"])
    parser.add_argument("--corners", nargs="+", default=["slow", "fast"])
    parser.add_argument("--tolerance", type=float, required=True,
                        help="largest optimism of the timing view that passes, in ps")
    parser.add_argument("--listed", nargs="*", default=[], metavar="GROUP:DIRECTION:CHECK[:BOUND]",
                        help="group checks that are reported apart, each with its reason in the make file: "
                             "without a bound not judged, with one judged against that bound in ps and "
                             "reported as a listed miss wherever they exceed the tolerance")
    parser.add_argument("--out", required=True, help="table to write")
    parser.add_argument("--worst-pins", type=int, default=10)
    arguments = parser.parse_args()
    level = LEVELS[arguments.level]
    view = level["view"]

    listed = set()
    bounds = {}
    for item in arguments.listed:
        parts = tuple(item.split(":"))
        if len(parts) == 4:
            try:
                bound = float(parts[3])
            except ValueError:
                print(f"MODEL TIMING FAIL: {item} has no bound in ps")
                return 1
            parts = parts[:3]
            bounds[parts] = bound
        if len(parts) != 3 or parts[:2] not in level["groups"] or parts[2] not in CHECKS:
            print(f"MODEL TIMING FAIL: {item} names no group check of the {arguments.level}")
            return 1
        listed.add(parts)

    sessions = [(mode, corner) for mode in arguments.modes for corner in arguments.corners]
    differences = {}
    pin_differences = []
    one_sided = []
    try:
        for mode, corner in sessions:
            model, model_pins = read_report(f"{arguments.dir}/{view}_{mode}_{corner}.rpt", level, view, mode, corner)
            flat, flat_pins = read_report(f"{arguments.dir}/flat_{mode}_{corner}.rpt", level, "flat", mode, corner)
            for key in model:
                for check in CHECKS:
                    if model[key][check] is None or flat[key][check] is None:
                        if (model[key][check] is None) != (flat[key][check] is None):
                            raise ReportError(f"{mode} {corner}: {check} of {' '.join(key)} timed in one view only")
                        differences[key + (mode, corner, check)] = None
                    else:
                        differences[key + (mode, corner, check)] = model[key][check] - flat[key][check]
            if set(model_pins) != set(flat_pins):
                raise ReportError(f"{mode} {corner}: the views report different pins")
            for pin, figures in model_pins.items():
                if figures["key"][:2] + ("setup",) in listed or figures["key"][:2] + ("hold",) in listed:
                    continue
                for check in CHECKS:
                    model_slack = figures[check]
                    flat_slack = flat_pins[pin][check]
                    if (model_slack is None) != (flat_slack is None):
                        one_sided.append(f"{mode} {corner} {check} {pin}: {view} {model_slack}, flat {flat_slack}")
                    elif model_slack is not None:
                        pin_differences.append((model_slack - flat_slack, mode, corner, check, pin,
                                                model_slack, flat_slack))
    except ReportError as error:
        print(f"MODEL TIMING FAIL: {error}")
        return 1

    def shown(value, width):
        return f"{'-':>{width}}" if value is None else f"{value:{width}.1f}"

    columns = [(mode, corner, check) for mode, corner in sessions for check in CHECKS]
    text = [f"{arguments.level} timing view against flat timing, {view} minus flat slack in ps "
            "(positive: the view is optimistic)",
            f"reports in {arguments.dir}, tolerance {arguments.tolerance:.1f} ps", ""]
    text.append(f"{'group':<16} {'copy':<9}" + "".join(f" {mode + ' ' + corner + ' ' + check:>19}"
                                                    for mode, corner, check in columns))
    for group, direction in level["groups"]:
        for copy in level["copies"]:
            row = f"{group + ' ' + direction[:3]:<16} {copy:<9}"
            row += "".join(f" {shown(differences[(group, direction, copy) + column], 19)}" for column in columns)
            text.append(row)

    text += ["", "largest optimism of the view, listed checks apart"]
    for column in columns:
        judged = [(differences[(group, direction, copy) + column], group, direction, copy)
                  for group, direction in level["groups"] for copy in level["copies"]
                  if (group, direction, column[2]) not in listed
                  and differences[(group, direction, copy) + column] is not None]
        worst, group, direction, copy = max(judged)
        where = f"{group} {direction[:3]}" + (f" {copy}" if len(level["copies"]) > 1 else "")
        text.append(f"{' '.join(column):<20} {worst:7.1f} ps  {where}")

    pin_differences.sort(reverse=True)
    text += ["", "pins with the largest optimism (view, flat slack in ps)"]
    for difference, mode, corner, check, pin, model_slack, flat_slack in pin_differences[:arguments.worst_pins]:
        text.append(f"{mode} {corner} {check:<5} {pin:<26} {difference:6.1f}  ({model_slack:.1f}, {flat_slack:.1f})")

    failures = []
    misses = []
    text.append("")
    for (group, direction, copy, mode, corner, check), value in differences.items():
        if value is None:
            continue
        figure = f"{group} {direction} {copy} {mode} {corner} {check}: {value:+.1f} ps"
        key = (group, direction, check)
        if key in bounds:
            if value > bounds[key]:
                failures.append(f"{figure}, over its listed bound of {bounds[key]:.1f} ps")
            elif value > arguments.tolerance:
                misses.append(f"{figure} (listed bound {bounds[key]:.1f} ps)")
        elif key in listed:
            text.append(f"listed, not judged: {figure}")
        elif value > arguments.tolerance:
            failures.append(figure)
    for line in misses:
        text.append(f"LISTED MISS: view optimistic by more than {arguments.tolerance:.1f} ps: {line}")
    for line in one_sided:
        text.append(f"FAIL: timed in one view only: {line}")
    for line in failures:
        text.append(f"FAIL: view optimistic by more than {arguments.tolerance:.1f} ps: {line}")
    if failures or one_sided:
        verdict = "MODEL TIMING FAIL"
    elif misses:
        verdict = f"MODEL TIMING PASS, with {len(misses)} listed misses over the {arguments.tolerance:.1f} ps limit"
    else:
        verdict = "MODEL TIMING PASS"
    text.append(verdict)
    with open(arguments.out, "w") as stream:
        stream.write("\n".join(text) + "\n")
    print("\n".join(text))
    return 1 if failures or one_sided else 0


if __name__ == "__main__":
    sys.exit(main())
