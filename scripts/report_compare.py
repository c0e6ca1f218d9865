#!/usr/bin/env python3
"""Sign-off figures of two releases side by side, as rows of a reStructuredText list-table."""
import argparse
import json
import sys

ROWS = [
    ('Standard-cell area, spares included (um2)', 'cell_area_um2', 1, 1),
    ('Setup slack, func at SS, TT, FF (ps)', ('setup_slack_func_SS_ns', 'setup_slack_func_TT_ns', 'setup_slack_func_FF_ns'),
     1000, 1),
    ('Hold slack, func at SS, TT, FF (ps)', ('hold_slack_func_SS_ns', 'hold_slack_func_TT_ns', 'hold_slack_func_FF_ns'),
     1000, 1),
    ('Setup slack, shift at SS, TT, FF (ps)', ('setup_slack_shift_SS_ns', 'setup_slack_shift_TT_ns',
                                               'setup_slack_shift_FF_ns'), 1000, 1),
    ('Hold slack, shift at SS, TT, FF (ps)', ('hold_slack_shift_SS_ns', 'hold_slack_shift_TT_ns',
                                              'hold_slack_shift_FF_ns'), 1000, 1),
    ('Leakage at TT (mW, macros included)', 'leakage_power_mw', 1, 4),
    ('Power on test=workload, TT (mW)', 'power_mw', 1, 2),
    ('Clock network power, TT (mW)', 'clock_power_mw', 1, 3),
    ('Wire length (um)', 'wire_length_um', 1, 0),
    ('Vias', 'vias', 1, 0),
    ('Static drop, worst rail (%)', 'ir_drop_pct', 1, 2),
]


def figures(path):
    try:
        report = json.load(open(path))
    except (OSError, ValueError) as error:
        sys.exit(f'REPORT COMPARE FAIL: cannot read {path}: {error}')
    if 'figures' not in report:
        sys.exit(f'REPORT COMPARE FAIL: {path} has no figures')
    return report['figures']


def cell(values, keys, scale, digits):
    keys = keys if isinstance(keys, tuple) else (keys,)
    parts = []
    for key in keys:
        if key not in values:
            sys.exit(f'REPORT COMPARE FAIL: no figure {key}')
        number = values[key] * scale
        text = f'{number:,.{digits}f}'
        parts.append(('+' + text) if scale == 1000 and number >= 0 else text)
    return ', '.join(parts)


parser = argparse.ArgumentParser(description=__doc__)
parser.add_argument('reports', nargs='+', help='report.json files, one column each, in order')
args = parser.parse_args()
columns = [figures(path) for path in args.reports]
for label, keys, scale, digits in ROWS:
    print(f'   * - {label}')
    for values in columns:
        print(f'     - {cell(values, keys, scale, digits)}')
