#!/usr/bin/env python3
import argparse
import collections
import os
import re

from cell_list import area, fail, kind_of, read_design, read_lef_sizes

# The flow's hold repair names each buffer it inserts hold<N>; no other step uses that name.
HOLD_NAME = re.compile(r'hold\d+')
HOLD_MASTERS = ('BUF', 'HB')


def main():
    parser = argparse.ArgumentParser(description='Area of the hold repair buffers as a share of the cell area.')
    parser.add_argument('design', nargs='?', help='DEF or netlist written after hold repair')
    parser.add_argument('--lef', action='append', default=[], help='LEF with cell sizes')
    parser.add_argument('--max', type=float, required=True, help='limit, percent of cell area')
    args = parser.parse_args()

    if not args.design or not os.path.exists(args.design):
        fail(f'no hold repair has run yet: no layout after the clock tree stage ({args.design or "none given"})')
    design = read_design(args.design)
    sizes = read_lef_sizes(args.lef)

    total, hold = 0.0, 0.0
    masters = collections.Counter()
    for name, master in design.cells:
        if kind_of(master) != 'logic':
            continue
        cell = area(master, sizes)
        total += cell
        if HOLD_NAME.fullmatch(name):
            if not master.startswith(HOLD_MASTERS):
                fail(f'{name} is a {master}, not a buffer: hold repair names may have changed')
            hold += cell
            masters[master] += 1
    if total == 0:
        fail(f'{design.path} holds no logic cell')

    count = sum(masters.values())
    print(f'{design.path}: {count} hold buffers, {hold:.2f} um2 of {total:.2f} um2 of logic cells')
    for master, number in masters.most_common():
        print(f'  {master:<24} {number:>7}')
    share = 100.0 * hold / total
    if share >= args.max:
        fail(f'hold buffers are {share:.2f}% of cell area, not under the limit of {args.max:g}%')
    print(f'hold buffers are {share:.2f}% of cell area, under the limit of {args.max:g}%')


if __name__ == '__main__':
    main()
