#!/usr/bin/env python3
"""Cell area and signal-pin density of a placed or routed DEF, in square bins.

A report, not a check: it prints, for a window of the die, the share of each bin
covered by standard cells, their signal pins per square micron (supply pins left
out) and the count of instances under a hierarchy prefix, then the densest pin
bins of the whole die. Cell sizes and pins come from the cell LEFs named in
CELL_LEFS (or --lefs). It stops with an error if it reads no cell or no placed
instance, so that an empty report cannot pass for a sparse one.

  pin_density.py DEF [--window X0 X1 Y0 Y1] [--bin UM] [--prefix u_tag_pool/]
"""
import argparse
import collections
import os
import re
import sys


def read_cells(lefs):
    area, pins = {}, {}
    for path in lefs:
        text = open(path).read()
        for macro in re.finditer(r'^MACRO (\S+)(.*?)^END \1', text, re.S | re.M):
            body = macro.group(2)
            size = re.search(r'SIZE ([\d.]+) BY ([\d.]+)', body)
            if not size:
                continue
            area[macro.group(1)] = float(size.group(1)) * float(size.group(2))
            uses = re.findall(r'^\s*PIN (\S+)(.*?)^\s*END \1', body, re.S | re.M)
            pins[macro.group(1)] = sum(1 for _, pin in uses if not re.search(r'USE (POWER|GROUND)', pin))
    return area, pins


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('def_file')
    parser.add_argument('--lefs', default=os.environ.get('CELL_LEFS', ''))
    parser.add_argument('--window', nargs=4, type=float, metavar=('X0', 'X1', 'Y0', 'Y1'))
    parser.add_argument('--bin', type=float, default=10.0)
    parser.add_argument('--prefix', default='')
    parser.add_argument('--top', type=int, default=8)
    args = parser.parse_args()

    area, pins = read_cells(args.lefs.split())
    if not area:
        sys.exit('pin_density: no cell read from the LEFs in CELL_LEFS or --lefs')
    text = open(args.def_file).read()
    units = re.search(r'^UNITS DISTANCE MICRONS (\d+)', text, re.M)
    start, end = text.find('\nCOMPONENTS'), text.find('END COMPONENTS')
    if not units or start < 0 or end < 0:
        sys.exit('pin_density: no UNITS or COMPONENTS section in ' + args.def_file)
    scale = float(units.group(1))
    step = args.bin
    cover, pin_count, prefixed = collections.Counter(), collections.Counter(), collections.Counter()
    placed = 0
    for inst in re.finditer(r'-\s+(\S+)\s+(\S+)[^;]*?\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)',
                            text[start:end]):
        name, master = inst.group(1), inst.group(2)
        if master not in area:
            continue
        placed += 1
        x, y = int(inst.group(3)) / scale, int(inst.group(4)) / scale
        key = (int(x // step), int(y // step))
        cover[key] += area[master]
        pin_count[key] += pins[master]
        if args.prefix and name.startswith(args.prefix):
            prefixed[key] += 1
    if not placed:
        sys.exit('pin_density: no placed standard cell in ' + args.def_file)

    bin_area = step * step
    print(f'{placed} placed standard cells in {args.def_file}, {step:g} um bins')
    if args.window:
        x0, x1, y0, y1 = (int(v // step) for v in args.window)
        columns = range(x0, x1)
        header = 'y \\ x ' + ' '.join(f'{c * step:5.0f}' for c in columns)
        tables = [('cell area, % of the bin', lambda k: f'{100 * cover[k] / bin_area:5.0f}'),
                  ('signal pins per um2', lambda k: f'{pin_count[k] / bin_area:5.1f}')]
        if args.prefix:
            tables.append((f'instances under {args.prefix}', lambda k: f'{prefixed[k]:5d}'))
        for title, cell in tables:
            print(title)
            print(header)
            for row in range(y1 - 1, y0 - 1, -1):
                print(f'{row * step:5.0f} ' + ' '.join(cell((c, row)) for c in columns))
    print('densest pin bins of the die (x, y of the lower left corner, pins per um2):')
    for (c, row), count in sorted(pin_count.items(), key=lambda kv: -kv[1])[:args.top]:
        print(f'  {c * step:6.0f} {row * step:6.0f} {count / bin_area:5.1f}')


if __name__ == '__main__':
    main()
