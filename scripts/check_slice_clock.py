#!/usr/bin/env python3
"""Compare the slice insertion delay that the routed top was balanced on with
the routed slice's own measurement."""
import argparse
import re
import sys

LINE = re.compile(r'^(slow|fast)\s+(\S+)\s+(\S+)(\s.*)?$')


def read(path, label):
    table = {}
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        sys.exit(f'SLICE CLOCK FAIL: cannot read the {label} file: {error}')
    for line in lines:
        if not line.strip() or line.startswith('#'):
            continue
        match = LINE.match(line)
        if not match:
            sys.exit(f'SLICE CLOCK FAIL: unreadable line in {path}: {line}')
        try:
            table[(match[1], float(match[2]))] = float(match[3])
        except ValueError:
            sys.exit(f'SLICE CLOCK FAIL: unreadable number in {path}: {line}')
    if not table:
        sys.exit(f'SLICE CLOCK FAIL: {path} holds no measurement')
    return table


parser = argparse.ArgumentParser(description=__doc__)
parser.add_argument('--assumed', required=True, help="the top's record of what its balance read")
parser.add_argument('--measured', required=True, help="the slice's clock_insertion.txt")
parser.add_argument('--tolerance', type=float, required=True, help='ps')
args = parser.parse_args()

assumed = read(args.assumed, 'assumed')
measured = read(args.measured, 'measured')
failed = False
for key in sorted(set(assumed) | set(measured)):
    corner, slew = key
    if key not in assumed or key not in measured:
        print(f'{corner} at {slew:g} ps slew: only in the {"measured" if key in measured else "assumed"} file')
        failed = True
        continue
    difference = assumed[key] - measured[key]
    verdict = 'ok' if abs(difference) <= args.tolerance else 'over'
    failed |= verdict == 'over'
    print(f'{corner} at {slew:g} ps slew: assumed {assumed[key]:.2f} ps, measured {measured[key]:.2f} ps, '
          f'{difference:+.2f} ps, {verdict}')
if failed:
    print(f'SLICE CLOCK FAIL: the top was balanced on a slice insertion more than {args.tolerance:g} ps '
          'from the routed slice, or on other slews')
    sys.exit(1)
print(f'SLICE CLOCK PASS: within {args.tolerance:g} ps')
