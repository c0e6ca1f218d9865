#!/usr/bin/env python3
"""Hold (or setup) slack lost per endpoint between the trial routes of the last repair and the extraction, by path class."""
import argparse
import json
import re
import statistics
import sys

parser = argparse.ArgumentParser(description=__doc__)
parser.add_argument('--routes', required=True)
parser.add_argument('--extracted', required=True)
parser.add_argument('--margin', type=float, required=True, help='the margin of the repair, ps')
parser.add_argument('--check', default='hold at FF', help='the check and corner, for the heading')
parser.add_argument('--near', type=float, default=7.0, help='ps above the margin that count as repaired to it')
parser.add_argument('--window', type=float, default=60.0, help='ps above the margin of the endpoints taken by class')
parser.add_argument('--chains', help='scan chain record, whose chains give the clock of each register')
args = parser.parse_args()

clocks = {}
if args.chains:
    try:
        chains = json.load(open(args.chains))['chains']
    except (OSError, ValueError, KeyError) as error:
        sys.exit(f'MARGIN FAIL: cannot read the scan chains in {args.chains}: {error}')
    for chain in chains:
        for flop in chain['flops']:
            clocks[flop.replace('\\', '')] = chain['clock']
    if not clocks:
        sys.exit(f'MARGIN FAIL: {args.chains} lists no register')


def read(path):
    table = {}
    for line in open(path):
        fields = line.split()
        if len(fields) != 3:
            sys.exit(f'MARGIN FAIL: unreadable line in {path}: {line.strip()}')
        table[fields[0]] = (fields[1], float(fields[2]))
    if not table:
        sys.exit(f'MARGIN FAIL: {path} holds no endpoint')
    return table


def path_class(endpoint, startpoint):
    slice_pin = re.match(r'(u_slice\d)/([a-z]+_)', startpoint)
    if slice_pin:
        return f'slice output {slice_pin[1]} {slice_pin[2]}'
    slice_pin = re.match(r'(u_slice\d)/([a-z]+_)', endpoint)
    if slice_pin:
        return f'slice input {slice_pin[1]} {slice_pin[2]}'
    if '/' not in startpoint:
        return 'input ' + re.sub(r'\[.*', '', startpoint)
    if endpoint.endswith('/SI'):
        return 'scan shift'
    if '/' not in endpoint:
        return 'output'
    return 'top register'


routes = read(args.routes)
extracted = read(args.extracted)
classes = {}
for endpoint, (startpoint, slack) in routes.items():
    if endpoint not in extracted:
        continue
    classes.setdefault(path_class(endpoint, startpoint), []).append(
        (extracted[endpoint][1] - slack, slack, extracted[endpoint][1], endpoint))

limit = args.margin + args.near
print(f'{args.check}, routes of the last repair against the extraction, margin {args.margin:g} ps')
print(f'{"class":32s} {"endpoints":>9s} {"near":>5s} {"worst loss near":>15s} {"worst loss":>10s} '
      f'{"mean":>6s} {"worst extracted":>15s}')
worst_near = None
for name in sorted(classes):
    rows = classes[name]
    near = [row for row in rows if row[1] < limit]
    near_loss = min(near)[0] if near else float('nan')
    if near and (worst_near is None or min(near)[0] < worst_near[0]):
        worst_near = min(near)
    print(f'{name:32s} {len(rows):9d} {len(near):5d} {near_loss:+15.1f} {min(rows)[0]:+10.1f} '
          f'{statistics.mean(row[0] for row in rows):+6.1f} {min(row[2] for row in rows):+15.1f}')
if worst_near:
    print(f'worst loss within {args.near:g} ps of the margin: {worst_near[0]:+.1f} ps at {worst_near[3]} '
          f'({worst_near[1]:+.1f} on the routes, {worst_near[2]:+.1f} extracted)')


# routes less extraction by path class, over the endpoints within the window
def port_group(name):
    words = re.sub(r'\[.*', '', name).split('_')
    return '_'.join(words[:2 if len(words) > 2 else 1]) + '_'


def register_clock(pin):
    return clocks.get(pin.rsplit('/', 1)[0]) if '/' in pin else None


def detailed_class(endpoint, startpoint):
    if endpoint.endswith('/SI'):
        return 'scan shift'
    if '/' not in startpoint:
        return 'input ' + port_group(startpoint)
    slice_pin = re.match(r'u_slice\d/([a-z]+_)', startpoint)
    if slice_pin:
        return 'slice output ' + slice_pin[1]
    slice_pin = re.match(r'u_slice\d/([a-z]+_)', endpoint)
    if slice_pin:
        return 'slice input ' + slice_pin[1]
    if '/' not in endpoint:
        return 'output ' + port_group(endpoint)
    launch = register_clock(startpoint)
    capture = register_clock(endpoint)
    if launch and capture and launch != capture:
        return f'{launch} to {capture}'
    if launch and capture:
        return f'register to register {launch}'
    return 'register to register' + (', no chain' if clocks else '')


bound = args.margin + args.window
differences = {}
unpaired = 0
for endpoint in set(routes) | set(extracted):
    inside = [table[endpoint][1] <= bound for table in (routes, extracted) if endpoint in table]
    if not any(inside):
        continue
    if endpoint not in routes or endpoint not in extracted:
        unpaired += 1
        continue
    startpoint, slack = routes[endpoint]
    differences.setdefault(detailed_class(endpoint, startpoint), []).append(slack - extracted[endpoint][1])

print(f'\n{args.check}, routes less extraction (ps) at the endpoints within {args.window:g} ps of the margin '
      'on the routes or the extraction')
print(f'{"class":32s} {"endpoints":>9s} {"mean":>6s} {"std":>5s} {"min":>6s} {"max":>6s}')
for name in sorted(differences):
    values = differences[name]
    deviation = statistics.stdev(values) if len(values) > 1 else 0.0
    print(f'{name:32s} {len(values):9d} {statistics.mean(values):+6.1f} {deviation:5.1f} {min(values):+6.1f} {max(values):+6.1f}')
everything = [value for values in differences.values() for value in values]
if everything:
    deviation = statistics.stdev(everything) if len(everything) > 1 else 0.0
    print(f'{"all":32s} {len(everything):9d} {statistics.mean(everything):+6.1f} {deviation:5.1f} '
          f'{min(everything):+6.1f} {max(everything):+6.1f}')
if unpaired:
    print(f'{unpaired} endpoints within the window are listed on one side only and left out')
