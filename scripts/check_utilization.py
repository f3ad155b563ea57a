#!/usr/bin/env python3
import argparse
import collections

from cell_list import area, fail, kind_of, read_def, read_lef_sizes


def main():
    parser = argparse.ArgumentParser(description='Cells and macros over the die area of a floorplan.')
    parser.add_argument('floorplan', help='DEF of the floorplan stage')
    parser.add_argument('--lef', action='append', default=[], help='LEF with cell and macro sizes')
    parser.add_argument('--max', type=float, required=True, help='limit, percent of the die area')
    args = parser.parse_args()

    design = read_def(args.floorplan)
    sizes = read_lef_sizes(args.lef)
    areas = collections.Counter()
    counts = collections.Counter()
    for _, master in design.cells:
        kind = kind_of(master)
        if kind == 'physical':
            continue
        areas[kind] += area(master, sizes)
        counts[kind] += 1

    x0, y0, x1, y1 = design.die
    die = (x1 - x0) * (y1 - y0)
    if die <= 0 or counts['logic'] == 0:
        fail(f'{design.path}: empty die or no logic cell')
    print(f'{design.path}: die {x1 - x0:.2f} x {y1 - y0:.2f} um, {die:.1f} um2')
    print(f'  cells   {counts["logic"]:>7}  {areas["logic"]:10.1f} um2')
    print(f'  macros  {counts["block"]:>7}  {areas["block"]:10.1f} um2')
    share = 100.0 * (areas['logic'] + areas['block']) / die
    if share > args.max:
        fail(f'utilization is {share:.1f}% of the die, over the limit of {args.max:g}%')
    print(f'utilization is {share:.1f}% of the die, within the limit of {args.max:g}%')


if __name__ == '__main__':
    main()
