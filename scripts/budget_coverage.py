#!/usr/bin/env python3
"""Coverage of the slice port budgets in each copy, from the flat budget reports of make budgets-top.

For each copy and port group, the -max coverage is the budget's -max less the
copy's need at SS, and the -min coverage is the copy's allow less the budget's
-min, the smaller of SS and FF. The budget record's rule asks for 10 ps of
each. Prints a reStructuredText list-table, one column for each build given,
so that two builds can stand side by side.
"""
import argparse
import re
import sys

LINE = re.compile(r'^budget (slow|fast) (u_slice\d) (\S+) (input|output)\s+need_max\s+(-?[\d.]+)\s+allow_min\s+(-?[\d.]+)\s')


def budgets(text):
    table = {}
    for item in text:
        group, direction, maximum, minimum = item.split(':')
        table[(group, direction)] = (float(maximum), float(minimum))
    return table


def read(folder):
    rows = {}
    for corner in ('slow', 'fast'):
        path = f'{folder}/budgets_{corner}.rpt'
        try:
            lines = [line for line in open(path) if line.startswith('budget ')]
        except OSError as error:
            sys.exit(f'BUDGET COVERAGE FAIL: {error}')
        if not lines:
            sys.exit(f'BUDGET COVERAGE FAIL: {path} holds no budget line')
        for line in lines:
            match = LINE.match(line)
            if not match:
                sys.exit(f'BUDGET COVERAGE FAIL: unreadable line in {path}: {line.strip()}')
            _, copy, group, direction, need, allow = match.groups()
            rows.setdefault((group, direction, copy), {})[corner] = (float(need), float(allow))
    return rows


parser = argparse.ArgumentParser(description=__doc__)
parser.add_argument('--budget', nargs='+', required=True, metavar='GROUP:DIRECTION:MAX:MIN',
                    help="each group's budget from the slice's constraints, in ps")
parser.add_argument('--build', nargs='+', required=True, metavar='LABEL=FOLDER',
                    help='folders of budgets_slow.rpt and budgets_fast.rpt, one column pair each')
parser.add_argument('--rule', type=float, default=10.0)
parser.add_argument('--fail', action='store_true',
                    help='exit 1 if a cell of the last build is under the rule, as a check')
args = parser.parse_args()
limits = budgets(args.budget)
builds = []
for item in args.build:
    label, folder = item.split('=', 1)
    builds.append((label, read(folder)))

keys = sorted(builds[0][1], key=lambda key: (list(limits).index(key[:2]) if key[:2] in limits else 99, key[2]))
print('.. list-table::')
print('   :header-rows: 1')
print()
print('   * - Group and copy')
for label, _ in builds:
    print(f'     - {label}, -max (ps)')
    print(f'     - {label}, -min (ps)')
short = []
for key in keys:
    if key[:2] not in limits:
        sys.exit(f'BUDGET COVERAGE FAIL: no budget given for {key[0]} {key[1]}')
    maximum, minimum = limits[key[:2]]
    print(f'   * - ``{key[0]}`` {key[1]}s, {key[2]}')
    for label, rows in builds:
        if key not in rows or set(rows[key]) != {'slow', 'fast'}:
            sys.exit(f'BUDGET COVERAGE FAIL: {label} lacks {" ".join(key)} at a corner')
        cover_max = maximum - rows[key]['slow'][0]
        cover_min = min(rows[key][corner][1] for corner in ('slow', 'fast')) - minimum
        print(f'     - {cover_max:.1f}')
        print(f'     - {cover_min:.1f}')
        for name, value in (('-max', cover_max), ('-min', cover_min)):
            if value < args.rule:
                short.append(f'{label} {key[0]} {key[1]} {key[2]} {name} covered by {value:.1f} ps')
print()
for line in short:
    print(f'under the {args.rule:g} ps rule: {line}', file=sys.stderr)
if args.fail:
    last = [line for line in short if line.startswith(f'{builds[-1][0]} ')]
    if last:
        sys.exit(f'BUDGET COVERAGE FAIL: {len(last)} of {len(keys) * 2} cells under the {args.rule:g} ps rule')
    print(f'BUDGET COVERAGE PASS: {len(keys) * 2} cells, each covered by {args.rule:g} ps or more', file=sys.stderr)
