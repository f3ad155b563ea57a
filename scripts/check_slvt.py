#!/usr/bin/env python3
import argparse
import collections

from cell_list import fail, kind_of, read_design, vt_of


def main():
    parser = argparse.ArgumentParser(description='SLVT share of the logic cells of one level.')
    parser.add_argument('design', help='DEF or netlist of the level')
    parser.add_argument('--max', type=float, required=True, help='limit, percent of cells')
    args = parser.parse_args()

    design = read_design(args.design)
    counts = collections.Counter()
    left_out = collections.Counter()
    for _, master in design.cells:
        kind = kind_of(master)
        if kind == 'logic':
            counts[vt_of(master)] += 1
        else:
            left_out[kind] += 1
    total = sum(counts.values())
    if total == 0:
        fail(f'{design.path} holds no logic cell')

    others = ', '.join(f'{n} {kind}' for kind, n in sorted(left_out.items())) or 'none'
    print(f'{design.path}: {total} logic cells, left out: {others}')
    for vt in ('RVT', 'LVT', 'SLVT'):
        print(f'  {vt:<5} {counts[vt]:>8}  {100.0 * counts[vt] / total:5.1f}%')
    share = 100.0 * counts['SLVT'] / total
    if share > args.max:
        fail(f'SLVT is {share:.1f}% of cells, over the limit of {args.max:g}%')
    print(f'SLVT is {share:.1f}% of cells, within the limit of {args.max:g}%')


if __name__ == '__main__':
    main()
