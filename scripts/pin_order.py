#!/usr/bin/env python3
# Pin order tables from the routed DEF

import argparse
import os
import re
import sys

# Port groups, each with its edge, its part of the edge and its neighbour
GROUPS = [
    ('cap0', r'cap0_', 'south', None, 'geometry engine 0'),
    ('cap1', r'cap1_', 'south', None, 'geometry engine 1'),
    ('fab', r'fab_', 'east', None, 'memory fabric'),
    ('msg', r'msg_', 'north', 'west', 'die-to-die adapter'),
    ('reg', r'reg_', 'north', 'east', 'register master'),
    ('clock', r'(clk_core|div_align|rst_(core|half|qtr)_n)$', 'north', 'west', 'chip clock and resets'),
    ('scan', r'scan_', 'west', None, 'tester'),
]

TABLES = [
    ('pins_south.rst', 'South edge: geometry engines', ['cap0', 'cap1'],
     'Order counts from the west end of the south edge.'),
    ('pins_east.rst', 'East edge: memory fabric', ['fab'],
     'Order counts from the south end of the east edge.'),
    ('pins_north.rst', 'North edge: die-to-die adapter and register master', ['msg', 'reg'],
     'Order counts from the west end of the north edge, after the clock and reset pins.'),
    ('pins_clock_scan.rst', 'Clock, reset and scan pins', ['clock', 'scan'],
     'The clock and reset pins stand at the west end of the north edge, in order from the west. '
     'The scan pins are on the west edge, in order from the south.'),
]


def fail(message):
    print(f'pin_order: FAIL: {message}')
    sys.exit(1)


def natural(name):
    return [int(part) if part.isdigit() else part for part in re.split(r'(\d+)', name)]


# Read the die area and every pin's shapes and place from the DEF
def read_def(path):
    text = open(path).read()
    units = re.search(r'^UNITS DISTANCE MICRONS (\d+) ;', text, re.M)
    die = re.search(r'^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \) ;', text, re.M)
    section = re.search(r'^PINS (\d+) ;(.*?)^END PINS', text, re.M | re.S)
    if not (units and die and section):
        fail(f'{path} has no UNITS, DIEAREA or PINS section')
    scale = int(units.group(1))
    width, height = (int(die.group(3)) - int(die.group(1))) / scale, (int(die.group(4)) - int(die.group(2))) / scale
    pins = []
    for entry in re.split(r'\n\s*- ', '\n' + section.group(2))[1:]:
        name = entry.split()[0]
        direction = re.search(r'\+ DIRECTION (\w+)', entry)
        use = re.search(r'\+ USE (\w+)', entry)
        place = re.search(r'\+ (?:FIXED|PLACED) \( (-?\d+) (-?\d+) \) (\w+)', entry)
        shapes = re.findall(r'\+ LAYER (\w+)[^(]*\( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)', entry)
        if not (direction and place and shapes):
            fail(f'pin {name} in {path} has no direction, place or shape')
        if place.group(3) != 'N':
            fail(f'pin {name} is placed {place.group(3)}; only N is read')
        x0, y0 = int(place.group(1)), int(place.group(2))
        boxes = [(layer, (x0 + int(a)) / scale, (y0 + int(b)) / scale, (x0 + int(c)) / scale, (y0 + int(d)) / scale)
                 for layer, a, b, c, d in shapes]
        pins.append({'name': name, 'direction': direction.group(1).lower(), 'use': use.group(1) if use else 'SIGNAL',
                     'boxes': boxes})
    if len(pins) != int(section.group(1)):
        fail(f'{path} declares {section.group(1)} pins and holds {len(pins)}')
    return width, height, pins


# Find the edge that a signal pin's shape touches
def edge_of(box, width, height):
    _, x0, y0, x1, y1 = box
    touching = [edge for edge, on in (('south', y0 <= 0), ('north', y1 >= height), ('west', x0 <= 0),
                                      ('east', x1 >= width)) if on]
    return touching[0] if len(touching) == 1 else None


def csv_table(title, rows, header, note):
    lines = [title, '-' * len(title), '', note, '', '.. csv-table::', '   :header: ' + ', '.join(f'"{h}"' for h in header), '']
    lines += ['   ' + ', '.join(f'"{cell}"' for cell in row) for row in rows]
    return lines + ['']


def main():
    parser = argparse.ArgumentParser(description='Write the pin order tables of the routed DEF')
    parser.add_argument('def_file')
    parser.add_argument('--out', default='doc/reports')
    parser.add_argument('--source', help='DEF path to name in the tables, if not the one read')
    args = parser.parse_args()

    print(f'pin_order: reading {args.def_file}', flush=True)
    width, height, pins = read_def(args.def_file)
    print(f'pin_order: die {width:.3f} x {height:.3f} um, {len(pins)} pins', flush=True)

    # Sort the signal pins into their groups and hold each to its edge and half
    members = {group[0]: [] for group in GROUPS}
    problems = []
    for pin in pins:
        if pin['use'] in ('POWER', 'GROUND'):
            continue
        if len(pin['boxes']) != 1:
            problems.append(f"{pin['name']} has {len(pin['boxes'])} shapes")
            continue
        group = next((g for g in GROUPS if re.match(g[1], pin['name'])), None)
        if group is None:
            problems.append(f"{pin['name']} is in no group")
            continue
        key, _, edge, half, neighbour = group
        box = pin['boxes'][0]
        layer, x0, y0, x1, y1 = box
        x, y = (x0 + x1) / 2, (y0 + y1) / 2
        found = edge_of(box, width, height)
        if found != edge:
            problems.append(f"{pin['name']} lies on the {found or 'inside'} edge, not the {edge}")
            continue
        if half and (x < width / 2) != (half == 'west'):
            problems.append(f"{pin['name']} lies on the {'west' if x < width / 2 else 'east'} half of the {edge} edge, "
                            f"not the {half}")
            continue
        along = x if edge in ('north', 'south') else y
        members[key].append((along, pin['name'], pin['direction'], layer, x, y, neighbour))
    for problem in problems[:10]:
        print(f'pin_order: {problem}')
    if problems:
        fail(f'{len(problems)} pins are off their edge or group')
    for key, *_ in GROUPS:
        if not members[key]:
            fail(f'group {key} has no pins')
        print(f'pin_order: {key}: {len(members[key])} pins', flush=True)

    # Write one table a neighbour, in order along the edge
    source = args.source or args.def_file
    os.makedirs(args.out, exist_ok=True)
    header = ['order', 'port', 'dir', 'layer', 'x (um)', 'y (um)', 'neighbour']
    for file_name, title, keys, note in TABLES:
        table = []
        for key in keys if file_name == 'pins_clock_scan.rst' else [keys]:
            rows = sorted((pin for group in ([key] if isinstance(key, str) else key) for pin in members[group]),
                          key=lambda pin: (pin[0], natural(pin[1])))
            table += [[order, name, direction, layer, f'{x:.3f}', f'{y:.3f}', neighbour]
                      for order, (_, name, direction, layer, x, y, neighbour) in enumerate(rows)]
        lines = ['..', f'   Generated by scripts/pin_order.py from {source}; do not edit.', '']
        lines += csv_table(title, table, header, note + f' The die is {width:.3f} by {height:.3f} um, '
                           'and each position is the centre of the pin shape.')
        path = os.path.join(args.out, file_name)
        open(path, 'w').write('\n'.join(lines))
        print(f'pin_order: {len(table)} pins written to {path}', flush=True)

    # Write the supply pins, one row a strap
    rows = []
    for pin in pins:
        if pin['use'] not in ('POWER', 'GROUND'):
            continue
        for layer, x0, y0, x1, y1 in sorted(pin['boxes'], key=lambda box: box[1]):
            rows.append((x0, pin['name'], layer, f'{(x0 + x1) / 2:.3f}', f'{x1 - x0:.3f}', f'{y0:.3f}', f'{y1:.3f}'))
    if not rows:
        fail('the DEF has no supply pins')
    layers = sorted({row[2] for row in rows})
    if layers != ['M7']:
        fail(f'the supply pins lie on {", ".join(layers)}, not on M7 alone')
    table = [row[1:] for row in sorted(rows)]
    lines = ['..', f'   Generated by scripts/pin_order.py from {source}; do not edit.', '']
    lines += csv_table('Supply pins', table, ['net', 'layer', 'x centre (um)', 'width (um)', 'from y (um)', 'to y (um)'],
                       'Each row is one M7 strap of the block grid, which is a pin of its net.')
    path = os.path.join(args.out, 'pins_supply.rst')
    open(path, 'w').write('\n'.join(lines))
    print(f'pin_order: {len(table)} supply straps written to {path}', flush=True)
    print('pin_order: PASS: every signal pin is on the edge of its group')


if __name__ == '__main__':
    main()
