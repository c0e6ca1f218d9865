#!/usr/bin/env python3
"""Trial global routes and their estimate against the detailed routes and sign-off's extraction, by layer."""
import argparse
import collections
import os
import re
import sys

import numpy

LAYERS = ['M2', 'M3', 'M4', 'M5', 'M6', 'M7']
KINDS = ['clock', 'signal']


def fail(message):
    sys.exit(f'CORRELATION FAIL: {message}')


def plain(name):
    return name.replace('\\', '')


def lines(path):
    if not os.path.isfile(path):
        fail(f'{path} is missing')
    with open(path) as stream:
        yield from stream


def pairs(field, kind=float):
    if field == '-':
        return {}
    return {name: kind(value) for name, value in (item.split('=') for item in field.split(','))}


def read_nets(path):
    setup = {'layers': {}, 'vias': {}, 'macros': {}}
    nets = {}
    for line in lines(path):
        fields = line.split()
        if not fields:
            continue
        if fields[0] == 'gcell':
            setup['gcell'] = float(fields[1])
        elif fields[0] == 'die':
            setup['die'] = [float(value) for value in fields[1:5]]
        elif fields[0] == 'layer':
            setup['layers'][fields[1]] = (float(fields[2]) * 1000, float(fields[3]))
        elif fields[0] == 'via':
            setup['vias'][fields[1]] = float(fields[2]) * 1000
        elif fields[0] == 'macro':
            setup['macros'][fields[1]] = [float(value) for value in fields[2:6]]
        elif fields[0] == 'net' and len(fields) == 12:
            routes = {}
            for layer, value in pairs(fields[11], str).items():
                length, wires = value.split('/')
                routes[layer] = (float(length), int(wires))
            nets[plain(fields[1])] = {
                'kind': fields[2], 'rule': fields[3], 'driver': fields[4], 'pins': int(fields[5]),
                'box': [float(value) for value in fields[6:10]], 'stops': int(fields[10]), 'global': routes}
        else:
            fail(f'unreadable line in {path}: {line.strip()}')
    for key in ('gcell', 'die'):
        if key not in setup:
            fail(f'{path} has no {key} line')
    missing = [layer for layer in LAYERS if layer not in setup['layers']]
    if missing or not setup['macros'] or not nets:
        fail(f'{path} lacks layer values ({" ".join(missing)}), slice boxes or nets')
    return setup, nets


def read_detailed(path, nets):
    count = 0
    for line in lines(path):
        fields = line.split()
        if len(fields) != 4 or fields[0] != 'net':
            fail(f'unreadable line in {path}: {line.strip()}')
        net = nets.get(plain(fields[1]))
        if net is None:
            continue
        net['detailed'] = pairs(fields[2])
        net['cuts'] = pairs(fields[3], int)
        count += 1
    if not count:
        fail(f'{path} holds no net of the trial routes')


# the router's own report, which adds one gcell to every wire
def read_reported(path, nets):
    columns = None
    count = 0
    for line in lines(path):
        fields = line.split()
        if columns is None:
            columns = fields
            if 'net' not in columns or not all(f'{layer}_wl' in columns for layer in LAYERS):
                fail(f'{path} has no header with the net and its layers')
            continue
        if len(fields) != len(columns):
            fail(f'unreadable line in {path}: {line.strip()}')
        net = nets.get(plain(fields[columns.index('net')]))
        if net is None:
            continue
        net['reported'] = {layer: float(fields[columns.index(f'{layer}_wl')]) for layer in LAYERS}
        count += 1
    if not count:
        fail(f'{path} holds no net of the trial routes')


def read_spef(path, via_ohms=()):
    """Each net's total capacitance (fF), coupling share (fF), resistance and via resistance (ohm)."""
    names = {}
    nets = {}
    units = {'C': 1.0, 'R': 1.0}
    scale = {'FF': 1.0, 'PF': 1000.0, 'OHM': 1.0, 'KOHM': 1000.0}
    section = None
    net = None
    for line in lines(path):
        if line.startswith('*C_UNIT') or line.startswith('*R_UNIT'):
            _, value, unit = line.split()
            units[line[1]] = float(value) * scale[unit.upper()]
            continue
        if line.startswith('*NAME_MAP'):
            section = 'names'
            continue
        if section == 'names':
            fields = line.split(None, 1)
            if len(fields) == 2 and fields[0].startswith('*') and fields[0][1:].isdigit():
                names[fields[0]] = plain(fields[1].strip())
                continue
            if not fields:
                continue
            section = None
        if line.startswith('*D_NET'):
            _, name, total = line.split()
            net = nets[names.get(name, plain(name))] = {
                'C': float(total) * units['C'], 'coupling': 0.0, 'R': 0.0, 'via R': 0.0}
            section = None
        elif net is None:
            continue
        elif line.startswith('*CAP') or line.startswith('*RES') or line.startswith('*CONN'):
            section = line[1:4]
        elif line.startswith('*END'):
            net = None
        else:
            fields = line.split()
            if section == 'CAP' and len(fields) == 4:
                net['coupling'] += float(fields[3]) * units['C']
            elif section == 'RES' and len(fields) == 4:
                ohms = float(fields[3]) * units['R']
                net['R'] += ohms
                if any(abs(ohms - value) < 1e-3 for value in via_ohms):
                    net['via R'] += ohms
    if not nets:
        fail(f'{path} holds no net')
    return nets


def read_congestion(path):
    edges = []
    kind = None
    for line in lines(path):
        found = re.match(r'violation type: (\w+) congestion', line)
        if found:
            kind = found[1].lower()
        found = re.search(r'congestion:(\d+)', line)
        if found:
            over = int(found[1])
        found = re.search(r'bbox = \(([\d.]+), ([\d.]+)\) - \(([\d.]+), ([\d.]+)\)', line)
        if found:
            box = [float(value) for value in found.groups()]
            edges.append((kind, over, (box[0] + box[2]) / 2, (box[1] + box[3]) / 2))
    return edges


def share(parts, total):
    """Splits total over the keys of parts in proportion to their values."""
    weight = sum(parts.values())
    if weight <= 0:
        return {'M2': total}
    return {key: total * value / weight for key, value in parts.items()}


def ratio(top, bottom):
    return top / bottom if bottom else float('nan')


def floorplan(setup):
    boxes = list(setup['macros'].values())
    left = max(box[2] for box in boxes if box[0] < setup['die'][2] / 2)
    right = min(box[0] for box in boxes if box[0] >= setup['die'][2] / 2)
    bottom = min(box[1] for box in boxes)
    top = max(box[3] for box in boxes)
    lower = max(box[3] for box in boxes if box[1] < setup['die'][3] / 2)
    upper = min(box[1] for box in boxes if box[1] >= setup['die'][3] / 2)
    return {'spine': (left, right), 'south': bottom, 'north': top, 'channel': (lower, upper)}


def region(plan, x, y):
    if y < plan['south']:
        place = 'south strip'
    elif y > plan['north']:
        place = 'north strip'
    elif plan['channel'][0] < y < plan['channel'][1]:
        place = 'channel'
    else:
        place = 'slice rows'
    if plan['spine'][0] <= x <= plan['spine'][1]:
        return f'{place}, spine' if place != 'slice rows' else 'spine'
    return f'{place}, beside spine' if place != 'slice rows' else 'over a slice'


parser = argparse.ArgumentParser(description=__doc__)
parser.add_argument('--dir', required=True, help='output folder of scripts/route_correlation.tcl')
parser.add_argument('--spef', required=True, help="sign-off's extraction of the routed top")
parser.add_argument('--rc-out', help='file for the fitted set_layer_rc commands')
args = parser.parse_args()

setup, nets = read_nets(os.path.join(args.dir, 'nets.txt'))
read_detailed(os.path.join(args.dir, 'detailed.txt'), nets)
read_reported(os.path.join(args.dir, 'global.txt'), nets)
rc = setup['layers']
via_ohms = sorted(set(setup['vias'].values()))
estimate = read_spef(os.path.join(args.dir, 'estimate.spef'), via_ohms)
extraction = read_spef(args.spef)
congestion = read_congestion(os.path.join(args.dir, 'congestion.rpt'))
plan = floorplan(setup)

# nets found on all four sides
names = [name for name, net in nets.items() if 'detailed' in net and 'reported' in net
         and name in estimate and name in extraction]
if len(names) < 0.95 * len(nets):
    fail(f'only {len(names)} of {len(nets)} nets are found in the routes, the estimate and the extraction')
if sum(estimate[name]['C'] for name in names) <= 0 or sum(extraction[name]['C'] for name in names) <= 0:
    fail('the estimate or the extraction gives the nets no capacitance')

# split by layer
# The estimate and the extraction give each net's totals only. Each total is
# split over the layers in proportion to the wire that the layer values give
# the net's trial or detailed route, its vias and pin stubs included. A net
# within one gcell is put on M2, where the estimate draws its pin to pin wire.
for name in names:
    net = nets[name]
    trial = {layer: net['global'].get(layer, (0, 0))[0] for layer in LAYERS}
    drawn = {layer: net['detailed'].get(layer, 0.0) for layer in LAYERS}
    net['trial'] = trial
    net['drawn'] = drawn
    net['wires'] = sum(wires for _, wires in net['global'].values())
    net['est'] = estimate[name]
    net['ext'] = extraction[name]
    for side, lengths in (('est', trial), ('ext', drawn)):
        for part, column in (('C', 1), ('R', 0)):
            net[f'{side} {part}'] = share({layer: lengths[layer] * rc[layer][column] for layer in LAYERS},
                                          net[side][part])
    net['model C'] = sum(drawn[layer] * rc[layer][1] for layer in LAYERS)
    net['trial C'] = sum(trial[layer] * rc[layer][1] for layer in LAYERS)
    net['length'] = sum(drawn.values())
    box = net['box']
    net['region'] = region(plan, (box[0] + box[2]) / 2, (box[1] + box[3]) / 2)
    net['crosses'] = box[0] < plan['spine'][0] and box[2] > plan['spine'][1]

groups = {kind: [nets[name] for name in names if nets[name]['kind'] == kind] for kind in KINDS}
groups['all'] = [nets[name] for name in names]
print(f'{len(names)} nets ({len(groups["clock"])} clock) in the trial routes, the detailed routes, '
      f'the estimate and the extraction; gcell {setup["gcell"]:g} um')

# length by layer
for kind in KINDS + ['all']:
    rows = groups[kind]
    print(f'\nwire length of {"all" if kind == "all" else "the " + kind} nets, um')
    print(f'{"layer":6s} {"reported":>9s} {"global":>9s} {"detailed":>9s} {"rep/det":>7s} {"glob/det":>8s}')
    for layer in LAYERS + ['total']:
        pick = LAYERS if layer == 'total' else [layer]
        reported = sum(net['reported'][name] for net in rows for name in pick)
        trial = sum(net['trial'][name] for net in rows for name in pick)
        drawn = sum(net['drawn'][name] for net in rows for name in pick)
        print(f'{layer:6s} {reported:9.0f} {trial:9.0f} {drawn:9.0f} {ratio(reported, drawn):7.3f} {ratio(trial, drawn):8.3f}')
    wires = sum(net['wires'] for net in rows)
    print(f'{wires} wires on the trial routes, one gcell each: {wires * setup["gcell"]:.0f} um')
    gains = [sum(net['trial'].values()) - net['length'] for net in rows]
    long_nets = [net for net in rows if net['length'] >= 10]
    detours = [net for net in long_nets if sum(net['trial'].values()) > 1.2 * net['length']]
    print(f'trial routes longer than the detailed ones by {sum(gain for gain in gains if gain > 0):.0f} um on some nets, '
          f'shorter by {-sum(gain for gain in gains if gain < 0):.0f} um on others; {len(detours)} of {len(long_nets)} '
          f'nets of 10 um and more run over 20% longer, by {sum(sum(net["trial"].values()) - net["length"] for net in detours):.0f} um')

# capacitance and resistance by layer
for kind in KINDS + ['all']:
    rows = groups[kind]
    print(f'\ncapacitance (fF) and resistance (ohm) of {"all" if kind == "all" else "the " + kind} nets')
    print(f'{"layer":6s} {"est C":>8s} {"ext C":>8s} {"est/ext":>7s} {"det x rc":>8s} {"ext/rc":>6s} '
          f'{"est R":>9s} {"ext R":>9s} {"est/ext":>7s}')
    for layer in LAYERS:
        est_c = sum(net['est C'].get(layer, 0.0) for net in rows)
        ext_c = sum(net['ext C'].get(layer, 0.0) for net in rows)
        model = sum(net['drawn'][layer] * rc[layer][1] for net in rows)
        est_r = sum(net['est R'].get(layer, 0.0) for net in rows)
        ext_r = sum(net['ext R'].get(layer, 0.0) for net in rows)
        print(f'{layer:6s} {est_c:8.0f} {ext_c:8.0f} {ratio(est_c, ext_c):7.3f} {model:8.0f} {ratio(ext_c, model):6.3f} '
              f'{est_r:9.0f} {ext_r:9.0f} {ratio(est_r, ext_r):7.3f}')
    est_c = sum(net['est']['C'] for net in rows)
    ext_c = sum(net['ext']['C'] for net in rows)
    model = sum(net['model C'] for net in rows)
    est_r = sum(net['est']['R'] for net in rows)
    ext_r = sum(net['ext']['R'] for net in rows)
    print(f'{"total":6s} {est_c:8.0f} {ext_c:8.0f} {ratio(est_c, ext_c):7.3f} {model:8.0f} {ratio(ext_c, model):6.3f} '
          f'{est_r:9.0f} {ext_r:9.0f} {ratio(est_r, ext_r):7.3f}')


# least-squares factors by layer
def columns(rows, part):
    return numpy.array([[net[f'est {part}'].get(layer, 0.0) for layer in LAYERS] for net in rows])


def fit(rows, part):
    wanted = numpy.array([net['ext'][part] for net in rows])
    return numpy.linalg.lstsq(columns(rows, part), wanted, rcond=None)[0]


def spread(rows, values, part):
    errors = [value / net['ext'][part] - 1 for net, value in zip(rows, values)
              if net['ext'][part] > 0 and net['length'] >= 10]
    return numpy.mean(errors), numpy.std(errors)


print('\nfactors by layer, extraction = sum of factor x estimate (least squares over nets)')
print(f'{"layer":6s} {"C all":>8s} {"C clock":>8s} {"C signal":>8s} {"R all":>8s} {"R clock":>8s} {"R signal":>8s}')
fits = {(kind, part): fit(groups[kind], part) for kind in ['all'] + KINDS for part in 'CR'}
for index, layer in enumerate(LAYERS):
    print(f'{layer:6s} ' + ' '.join(f'{fits[kind, part][index]:8.3f}' for part in 'CR' for kind in ['all'] + KINDS))

print('\nestimate against extraction, before and after the factors of all nets: ratio of the sums, and mean and')
print('standard deviation of the ratio less one over nets of 10 um and more')
print(f'{"nets":7s} {"part":4s} {"before":>7s} {"after":>7s} {"mean":>7s} {"std":>6s} {"mean":>7s} {"std":>6s}')
for kind in KINDS + ['all']:
    rows = groups[kind]
    for part in 'CR':
        before = [net['est'][part] for net in rows]
        after = list(columns(rows, part) @ fits['all', part])
        total = sum(net['ext'][part] for net in rows)
        mean_before, std_before = spread(rows, before, part)
        mean_after, std_after = spread(rows, after, part)
        print(f'{kind:7s} {part:4s} {sum(before) / total:7.3f} {sum(after) / total:7.3f} '
              f'{mean_before:+7.3f} {std_before:6.3f} {mean_after:+7.3f} {std_after:6.3f}')

commands = [f'set_layer_rc -layer {layer} -resistance {rc[layer][0] * fits["all", "R"][index] / 1000:.5e} '
            f'-capacitance {rc[layer][1] * fits["all", "C"][index]:.5e}' for index, layer in enumerate(LAYERS)]
print('\nlayer values from the factors of all nets (kohm and fF per um)')
print('\n'.join(commands))
if args.rc_out:
    with open(args.rc_out, 'w') as stream:
        stream.write('\n'.join(commands) + '\n')


# evidence
def table(title, keyed, order=None):
    print(f'\n{title}')
    print(f'{"":26s} {"nets":>6s} {"det um":>8s} {"rep/det":>7s} {"glob/det":>8s} {"est/ext C":>9s} '
          f'{"est/glob":>8s} {"ext/det":>7s} {"coupled":>7s}')
    for key in order or sorted(keyed):
        rows = keyed.get(key, [])
        if not rows:
            continue
        drawn = sum(net['length'] for net in rows)
        reported = sum(sum(net['reported'].values()) for net in rows)
        trial = sum(sum(net['trial'].values()) for net in rows)
        est_c = sum(net['est']['C'] for net in rows)
        ext_c = sum(net['ext']['C'] for net in rows)
        print(f'{key:26s} {len(rows):6d} {drawn:8.0f} {ratio(reported, drawn):7.3f} {ratio(trial, drawn):8.3f} '
              f'{ratio(est_c, ext_c):9.3f} {ratio(est_c, sum(net["trial C"] for net in rows)):8.3f} '
              f'{ratio(ext_c, sum(net["model C"] for net in rows)):7.3f} '
              f'{ratio(sum(net["ext"]["coupling"] for net in rows), ext_c):7.3f}')


print('\nrep: the router\'s report, glob: trial routes from gcell centre to centre, det: detailed routes;'
      ' est/glob and ext/det are against length x layer value; coupled: share of extracted C that is coupling')
buckets = [(0, 1), (1, 5), (5, 10), (10, 20), (20, 50), (50, 100), (100, 1e9)]
for kind in KINDS:
    keyed = collections.defaultdict(list)
    for net in groups[kind]:
        low, high = next(bucket for bucket in buckets if bucket[0] <= net['length'] < bucket[1])
        keyed[f'{low}-{high:g} um' if high < 1e9 else f'{low} um and more'].append(net)
    order = [f'{low}-{high:g} um' if high < 1e9 else f'{low} um and more' for low, high in buckets]
    table(f'{kind} nets by detailed length', keyed, order)

for kind in KINDS:
    keyed = collections.defaultdict(list)
    for net in groups[kind]:
        keyed[net['region']].append(net)
    table(f'{kind} nets by region of the centre of their pins', keyed)

keyed = collections.defaultdict(list)
drivers = {'rrc_slice': 'a slice', 'port': 'a port'}
for net in groups['all']:
    keyed[f'{net["kind"]}, {"crosses" if net["crosses"] else "stays on one side"}'].append(net)
    keyed[f'{net["kind"]}, driven by {drivers.get(net["driver"], "a cell")}'].append(net)
table('nets across the spine and by driver', keyed)

keyed = collections.defaultdict(list)
for net in groups['all']:
    keyed[f'{net["kind"]}, {"default rule" if net["rule"] == "-" else net["rule"]}'].append(net)
table('nets by routing rule', keyed)

keyed = collections.defaultdict(list)
for net in groups['all']:
    keyed[f'{net["kind"]}, {"within one gcell" if not net["wires"] else "routed"}'].append(net)
table('nets within one gcell of the trial routes', keyed)
for kind in KINDS:
    rows = groups[kind]
    est_r = sum(net['est']['R'] for net in rows)
    stops = sum(net['stops'] for net in rows)
    cuts = sum(sum(net['cuts'].values()) for net in rows)
    print(f'{kind}: {sum(net["est"]["via R"] for net in rows) / est_r:.3f} of the estimated R in resistors of one via; '
          f'{stops} one-gcell guides on the trial routes, {cuts} vias on the detailed routes')

print(f'\ngcell edges over capacity in the congestion report of the trial routes: {len(congestion)}, '
      f'by {sum(edge[1] for edge in congestion)} tracks')
keyed = collections.Counter()
for kind, over, x, y in congestion:
    keyed[region(plan, x, y), kind] += 1
for (place, kind), count in sorted(keyed.items()):
    print(f'  {place:26s} {kind:10s} {count:4d}')
