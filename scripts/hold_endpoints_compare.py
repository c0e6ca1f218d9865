#!/usr/bin/env python3
"""Hold (or setup) slack lost per endpoint between the trial routes of the last repair and the extraction, by path class."""
import argparse
import re
import statistics
import sys

parser = argparse.ArgumentParser(description=__doc__)
parser.add_argument('--routes', required=True)
parser.add_argument('--extracted', required=True)
parser.add_argument('--margin', type=float, required=True, help='the margin of the repair, ps')
parser.add_argument('--check', default='hold at FF', help='the check and corner, for the heading')
parser.add_argument('--near', type=float, default=7.0, help='ps above the margin that count as repaired to it')
args = parser.parse_args()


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
