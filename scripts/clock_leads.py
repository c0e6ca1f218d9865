#!/usr/bin/env python3
"""Leads of the clock balance's trial routes over the extraction of the routed top, per tree and corner."""
import argparse
import re
import sys

parser = argparse.ArgumentParser(description=__doc__)
parser.add_argument('--cts-log', required=True)
parser.add_argument('--settings', required=True, help='the clock stage settings that name the leads')
parser.add_argument('--means', nargs='+', required=True, help='scripts/clock_means.tcl output, one per corner')
args = parser.parse_args()

leads = {}
for line in open(args.settings):
    match = re.match(r'export CLOCK_ROUTE_LEAD_(\w+) = (\S+) (\S+)', line)
    if match:
        leads[match[1].lower()] = (float(match[2]), float(match[3]))
if set(leads) != {'registers', 'slices', 'cfg'}:
    sys.exit(f'CLOCK LEADS FAIL: leads for {sorted(leads)} in {args.settings}')

trial = {}
number = r'(-?[\d.]+)'
for line in open(args.cts_log):
    match = re.match(rf'clk registers at {number} and {number} ps', line)
    if match:
        trial['registers'] = (float(match[1]), float(match[2]))
    match = re.match(rf'slices (u_slice\d), (u_slice\d): .* now {number} and {number} for', line)
    if match:
        trial[(match[1], match[2])] = (float(match[3]), float(match[4]))
    match = re.match(rf'cfg_clk: .* now {number} and {number} for', line)
    if match:
        trial['cfg'] = (float(match[1]), float(match[2]))
if len(trial) != 4:
    sys.exit(f'CLOCK LEADS FAIL: the balance figures in {args.cts_log} are incomplete: {sorted(map(str, trial))}')

final = {}
for path in args.means:
    for line in open(path):
        corner, tree, mean = line.split()
        final[(corner, tree)] = float(mean)

print('tree              corner  trial (lead added back)  extracted  lead used  lead measured')
for index, corner in enumerate(('slow', 'fast')):
    rows = [('registers', 'registers', [final[(corner, 'registers')]]), ('cfg', 'cfg', [final[(corner, 'cfg')]])]
    for key in trial:
        if isinstance(key, tuple):
            rows.append((' '.join(key), 'slices', [final[(corner, name)] for name in key]))
    for label, kind, values in rows:
        key = label if kind != 'slices' else tuple(label.split())
        raw = trial[key][index] + leads[kind][index]
        extracted = sum(values) / len(values)
        print(f'{label:17s} {corner:6s} {raw:10.1f} {extracted:22.1f} {leads[kind][index]:10.1f} '
              f'{raw - extracted:14.1f}')
