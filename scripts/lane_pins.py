#!/usr/bin/env python3
"""South-edge pin ranges of each PHY lane, in R0 and MY, as a reStructuredText table."""
import argparse
import re
import sys


def read_pins(def_path):
    units = None
    width = None
    pins = {}
    shapes = []
    name = None
    inside = False
    with open(def_path) as handle:
        for line in handle:
            if units is None:
                scale = re.match(r'UNITS DISTANCE MICRONS (\d+)', line)
                if scale:
                    units = int(scale.group(1))
                continue
            if width is None:
                area = re.match(r'DIEAREA \( 0 0 \) \( (\d+) (\d+) \)', line)
                if area:
                    width = int(area.group(1))
                continue
            if line.startswith('PINS'):
                inside = True
                continue
            if line.startswith('END PINS'):
                break
            if not inside:
                continue
            start = re.match(r'\s*- (\S+) \+ NET', line)
            if start:
                name = start.group(1)
                shapes = []
                continue
            shape = re.search(r'LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)', line)
            if shape:
                shapes.append((shape.group(1), [int(value) for value in shape.groups()[1:]]))
                continue
            place = re.search(r'(PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+)', line)
            if place:
                if place.group(4) != 'N':
                    sys.exit(f'{name}: pin orientation {place.group(4)} is not handled')
                x, y = int(place.group(2)), int(place.group(3))
                pins[name] = [(layer, (left + x, bottom + y, right + x, top + y))
                              for layer, (left, bottom, right, top) in shapes]
    if units is None or width is None or not pins:
        sys.exit(f'{def_path}: no UNITS, DIEAREA or PINS section')
    return units, width, pins


def south_x(pins, name, layer):
    if name not in pins:
        sys.exit(f'pin {name} is missing')
    if len(pins[name]) != 1:
        sys.exit(f'pin {name} has {len(pins[name])} shapes, expected one')
    found, (left, bottom, right, top) = pins[name][0]
    if found != layer or bottom != 0:
        sys.exit(f'pin {name} is on {found} at y {bottom}, not on the south edge on {layer}')
    return (left + right) / 2


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('def_path')
    parser.add_argument('--layer', default='M5')
    args = parser.parse_args()
    units, width, pins = read_pins(args.def_path)

    rows = []
    for side in 'ab':
        for lane in range(10):
            names = [f'phy_{side}_data[{bit}]' for bit in range(32 * lane, 32 * lane + 32)]
            names.append(f'phy_{side}_valid[{lane}]')
            xs = [south_x(pins, name, args.layer) for name in names]
            west, east = min(xs), max(xs)
            rows.append((f'{side.upper()}{lane}', f'{32 * lane + 31} to {32 * lane}',
                         f'{west / units:.3f} to {east / units:.3f}',
                         f'{(width - east) / units:.3f} to {(width - west) / units:.3f}'))
            if lane == 4:
                for name in (f'rdclk_{side}', f'rdclk_{side}_rst_n'):
                    x = south_x(pins, name, args.layer)
                    rows.append((f'``{name}``', '', f'{x / units:.3f}', f'{(width - x) / units:.3f}'))

    header = ('Lane', 'Data bits', 'x in R0 (um)', 'x in MY (um)')
    widths = [max(len(row[column]) for row in rows + [header]) for column in range(4)]
    rule = '  '.join('=' * size for size in widths)
    print(rule)
    print('  '.join(text.ljust(size) for text, size in zip(header, widths)).rstrip())
    print(rule)
    for row in rows:
        print('  '.join(text.ljust(size) for text, size in zip(row, widths)).rstrip())
    print(rule)


if __name__ == '__main__':
    main()
