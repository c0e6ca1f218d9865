#!/usr/bin/env python3
"""Report of the top's hold cells by path class, and of their worst paths on other readings."""
import argparse
import bisect
import csv
import re
import sys
from collections import Counter, defaultdict
from pathlib import Path

TIMING_FIELDS = ['slack', 'start', 'end', 'launch_pin', 'launch_early', 'launch_late', 'launch_slew',
                 'capture_pin', 'capture_early', 'capture_late', 'capture_slew']
READINGS = ['signoff', 'flat', 'estimate', 'flow_spef']


class Failure(Exception):
    pass


def table(path, keys=None):
    if not path.is_file():
        raise Failure(f'{path} is missing')
    with path.open() as stream:
        rows = list(csv.reader(stream, delimiter='\t'))
    if not rows:
        raise Failure(f'{path} is empty')
    header = rows[0]
    records = []
    for number, row in enumerate(rows[1:], 2):
        # a row that stops early has its timing columns empty or names a reason
        if len(row) > len(header):
            raise Failure(f'{path} line {number} has {len(row)} fields for {len(header)} columns')
        records.append(dict(zip(header, row + [''] * (len(header) - len(row)))))
    for key in keys or []:
        if key not in header:
            raise Failure(f'{path} has no column {key}')
    return records


def by_class(records):
    found = {}
    for record in records:
        key = (record['class'], record['group'])
        if key in found:
            raise Failure(f'class {key} appears twice')
        found[key] = record
    return found


def number(text):
    try:
        return float(text)
    except ValueError:
        return None


def clock_tree_tables(view):
    """min_clock_tree_path and max_clock_tree_path of the clk pin, as (index, values)."""
    text = view.read_text()
    templates = {}
    for match in re.finditer(r'lu_table_template\((\w+)\)\s*\{(.*?)\}', text, re.S):
        index = re.search(r'index_1\("([^"]*)"\)', match.group(2))
        if index:
            templates[match.group(1)] = [float(value) for value in index.group(1).split(',')]
    found = {}
    for kind in ('min', 'max'):
        match = re.search(r'timing_type\s*:\s*%s_clock_tree_path\s*;\s*cell_rise\((\w+)\)\s*\{\s*values\("([^"]*)"\)'
                          % kind, text)
        if not match or match.group(1) not in templates:
            raise Failure(f'{view} has no {kind}_clock_tree_path table on its clock pin')
        found[kind] = (templates[match.group(1)], [float(value) for value in match.group(2).split(',')])
    return found


def lookup(table_pair, slew):
    index, values = table_pair
    if slew <= index[0]:
        return values[0]
    if slew >= index[-1]:
        return values[-1]
    upper = bisect.bisect_right(index, slew)
    lower = upper - 1
    share = (slew - index[lower]) / (index[upper] - index[lower])
    return values[lower] + share * (values[upper] - values[lower])


def cell_kind(action):
    if action == 'removed':
        return 'removed'
    if action.startswith('sized back'):
        return 'sized back'
    if 'after the tree' in action:
        return 'kept, after the tree'
    if 'before the tree' in action:
        return 'kept, before the tree'
    return 'kept, ' + action.removeprefix('kept, ')


def arrival_text(record, side, trees):
    pin = record[f'{side}_pin']
    early = record[f'{side}_early' if side == 'launch' else f'{side}_late']
    if not pin:
        return '-'
    text = f'{early} at {pin}'
    if trees and re.fullmatch(r'u_slice[0-3]/clk', pin):
        slew = number(record[f'{side}_slew'])
        pin_time = number(early)
        if slew is not None and pin_time is not None:
            low = pin_time + lookup(trees['min'], slew)
            high = pin_time + lookup(trees['max'], slew)
            text += f' (view: registers {low:.1f} to {high:.1f})'
    return text


def classes(arguments):
    folder = Path(arguments.dir)
    cells = table(folder / 'cells.tsv', ['cell', 'master', 'class', 'group', 'start', 'end'])
    counts = {row['kind']: int(row['cells']) for row in table(folder / 'counts.tsv', ['kind', 'cells'])}
    names = Counter(cell['cell'] for cell in cells)
    twice = [name for name, count in names.items() if count > 1]
    if twice:
        raise Failure(f'cells listed twice: {" ".join(twice[:5])}')
    if counts.get('hold') != len(cells):
        raise Failure(f'the database holds {counts.get("hold")} hold cells and the listing {len(cells)}')

    actions = {}
    for mode in arguments.modes:
        listed = {row['cell']: row['action'] for row in table(folder / f'actions_{mode}.tsv', ['cell', 'action'])}
        missing = [name for name in names if name not in listed]
        if missing or len(listed) != len(names):
            raise Failure(f'the {mode} session took out a different set of cells ({len(listed)} against {len(names)})')
        if actions and listed != actions:
            raise Failure(f'the {mode} session treated cells differently from the first mode')
        actions = listed

    timing = {}
    for mode in arguments.modes:
        for state in ('before', 'after'):
            timing[mode, state] = by_class(table(folder / f'time_{mode}_{state}_estimate.tsv', ['class', 'group'] + TIMING_FIELDS))
    trees = clock_tree_tables(Path(arguments.slice_view))

    groups = defaultdict(list)
    for cell in cells:
        groups[(cell['class'], cell['group'])].append(cell)
    keys = sorted(set(groups) | set(timing[arguments.modes[0], 'before']), key=lambda key: (key[0] == 'none', key))
    for key in groups:
        if key[0] == 'none':
            continue
        for session, found in timing.items():
            if key not in found:
                raise Failure(f'class {key} has cells but no row in the {session[0]} {session[1]} timing')

    kinds = sorted({cell_kind(action) for action in actions.values()})
    lines = [f'hold cells of {arguments.top_db}',
             f'hold cells {len(cells)}, spare HB cells apart {counts.get("spare", 0)}',
             f'parasitics: global route estimate; classes from the repair view (scan_en free, clk inputs '
             f'{arguments.lead} ps earlier); slacks against the constraints as written, repair margin '
             f'{arguments.margin} ps ({arguments.margin + arguments.lead} ps on the clk inputs)',
             'cells by treatment before repair: ' + ', '.join(
                 f'{kind} {sum(cell_kind(action) == kind for action in actions.values())}' for kind in kinds)]
    for reference in sorted(folder.glob('references_*_estimate.tsv')):
        for row in table(reference, ['clock', 'pin', 'early_arrival']):
            lines.append(f'reference {reference.stem.removeprefix("references_")} {row["clock"]} {row["pin"]} '
                         f'{row["early_arrival"]} ps')
    lines.append('')
    header = ['class', 'group', 'cells'] + kinds
    for mode in arguments.modes:
        header += [f'{mode} before', f'{mode} after']
    header += ['endpoints', 'below 0', 'below aim', 'worst before, start', 'end', 'launch, early (ps)',
               'capture, late (ps)']
    lines.append('\t'.join(header))
    untimed = []
    for key in keys:
        members = groups.get(key, [])
        row = [key[0], key[1], str(len(members))]
        row += [str(sum(cell_kind(actions[cell['cell']]) == kind for cell in members)) for kind in kinds]
        worst = None
        for mode in arguments.modes:
            before = timing[mode, 'before'].get(key, {})
            after = timing[mode, 'after'].get(key, {})
            row += [before.get('slack', '-'), after.get('slack', '-')]
            if number(before.get('slack', '')) is not None and (
                    worst is None or number(before['slack']) < number(worst['slack'])):
                worst = before
        if key[0] == 'none':
            row += ['-', '-', '-', members[0]['start'] if members else '-', members[0]['end'] if members else '-',
                    '-', '-']
        elif worst is None:
            row += ['-'] * 7
            if members:
                untimed.append(key)
        else:
            row += [worst['endpoints'], worst['below_0'], worst['below_target'], worst['start'], worst['end'],
                    arrival_text(worst, 'launch', trees), arrival_text(worst, 'capture', trees)]
        lines.append('\t'.join(row))
    lines.append('')
    for key in untimed:
        lines.append(f'not timed in {" or ".join(arguments.modes)}: {key[0]} {key[1]} ({len(groups[key])} cells)')
    for cell in groups.get(('none', 'no hold check'), []):
        lines.append(f'no class: {cell["cell"]} {cell["master"]} on {cell["start"]} to {cell["end"]}')
    report = folder / 'hold_classes.rpt'
    report.write_text('\n'.join(lines) + '\n')
    print('\n'.join(lines))
    print(f'HOLD CLASSES DONE: {len(cells)} cells in {sum(1 for key in groups if key[0] != "none")} classes, '
          f'{len(groups.get(("none", "no hold check"), []))} without a class, {report}')


def readings(arguments):
    folder = Path(arguments.dir)
    lines = []
    for mode in arguments.modes:
        paths = by_class(table(folder / f'time_{mode}_after_signoff.tsv', ['class', 'group'] + TIMING_FIELDS))
        found = {reading: by_class(table(folder / f'reading_{mode}_{reading}.tsv', ['class', 'group'] + TIMING_FIELDS))
                 for reading in READINGS}
        for reading, rows in found.items():
            missing = set(paths) - set(rows)
            if missing:
                raise Failure(f'reading {reading} in {mode} lacks {sorted(missing)[:3]}')
        lines.append(f'mode {mode}, worst hold path of each class on sign-off parasitics of the top (slices as views)')
        lines.append('\t'.join(['class', 'group', 'start', 'end'] + READINGS +
                               ['view - flat', 'estimate - signoff', 'flow_spef - signoff',
                                'launch view/flat', 'capture view/flat', 'launch estimate', 'capture estimate']))
        for key in sorted(paths):
            path = paths[key]
            if number(path['slack']) is None:
                continue
            slacks = [number(found[reading][key]['slack']) for reading in READINGS]
            text = ['-' if value is None else f'{value:.1f}' for value in slacks]

            def difference(first, second):
                a, b = slacks[READINGS.index(first)], slacks[READINGS.index(second)]
                return '-' if a is None or b is None else f'{a - b:+.1f}'

            view, flat, estimate = found['signoff'][key], found['flat'][key], found['estimate'][key]
            lines.append('\t'.join(list(key) + [path['start'], path['end']] + text + [
                difference('signoff', 'flat'), difference('estimate', 'signoff'), difference('flow_spef', 'signoff'),
                f'{view["launch_early"]}/{flat["launch_early"]}', f'{view["capture_late"]}/{flat["capture_late"]}',
                estimate['launch_early'], estimate['capture_late']]))
        for reading in READINGS:
            for row in table(folder / f'references_{mode}_{reading}.tsv', ['clock', 'pin', 'early_arrival']):
                lines.append(f'reference {mode} {reading} {row["clock"]} {row["pin"]} {row["early_arrival"]} ps')
        lines.append('')
    report = folder / 'hold_readings.rpt'
    report.write_text('\n'.join(lines) + '\n')
    print('\n'.join(lines))
    print(f'HOLD READINGS DONE: {report}')


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest='command', required=True)
    command = commands.add_parser('classes')
    command.add_argument('--dir', required=True)
    command.add_argument('--modes', nargs='+', required=True)
    command.add_argument('--margin', type=int, required=True)
    command.add_argument('--lead', type=int, required=True)
    command.add_argument('--slice-view', required=True)
    command.add_argument('--top-db', required=True)
    command = commands.add_parser('readings')
    command.add_argument('--dir', required=True)
    command.add_argument('--modes', nargs='+', required=True)
    arguments = parser.parse_args()
    try:
        {'classes': classes, 'readings': readings}[arguments.command](arguments)
    except Failure as failure:
        print(f'HOLD {arguments.command.upper()} FAIL: {failure}')
        sys.exit(1)


if __name__ == '__main__':
    main()
