#!/usr/bin/env python3
import argparse
import collections
import glob
import gzip
import os
import re
import sys

CELL_LINE = re.compile(r'^\s*(\S+)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(')
LIBERTY_CELL = re.compile(r'^\s*cell\s*\(\s*"?([\w$]+)"?\s*\)')
LIBERTY_AREA = re.compile(r'^\s*area\s*:\s*([0-9.eE+-]+)')
VT_SUFFIX = {'_R': 'RVT', '_L': 'LVT', '_SL': 'SLVT'}


def liberty_areas(paths):
    areas = {}
    for path in paths:
        opener = gzip.open if path.endswith('.gz') else open
        cell = None
        with opener(path, 'rt') as liberty:
            for line in liberty:
                match = LIBERTY_CELL.match(line)
                if match:
                    cell = match.group(1)
                    continue
                match = LIBERTY_AREA.match(line)
                if match and cell is not None and cell not in areas:
                    areas[cell] = float(match.group(1))
                    cell = None
    return areas


def module_names(text):
    return set(re.findall(r'^\s*module\s+([\w$]+)', text, re.MULTILINE))


def vt_of(cell_type):
    for suffix, vt in VT_SUFFIX.items():
        if cell_type.endswith(suffix):
            return vt
    return None


def unit_of(instance):
    parts = instance.lstrip('\\').split('.')
    if len(parts) == 1:
        return '(top)'
    for depth, part in enumerate(parts[:-1]):
        if part.startswith('u_'):
            return '.'.join(parts[:depth + 1])
    return parts[0]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('netlist')
    parser.add_argument('--top', required=True)
    parser.add_argument('--liberty', action='append', default=[],
                        help='Liberty file or glob, for cell areas')
    parser.add_argument('--macro', action='append', default=[],
                        help='cell counted apart, such as a hardened block or an SRAM')
    parser.add_argument('--out', required=True)
    args = parser.parse_args()

    paths = sorted(path for pattern in args.liberty for path in glob.glob(pattern))
    if args.liberty and not paths:
        sys.exit('error: no Liberty file matches ' + ' '.join(args.liberty))
    areas = liberty_areas(paths)

    with open(args.netlist) as netlist:
        text = netlist.read()
    modules = module_names(text)
    if args.top not in modules:
        sys.exit(f'error: module {args.top} is not in {args.netlist}')
    if len(modules) != 1:
        sys.exit(f'error: {args.netlist} is not flat ({len(modules)} modules)')

    cells = collections.Counter()
    area = collections.Counter()
    macros = collections.Counter()
    vts = collections.Counter()
    unknown = set()
    keywords = {'module', 'input', 'output', 'inout', 'wire', 'assign', 'endmodule', 'reg'}
    for line in text.splitlines():
        match = CELL_LINE.match(line)
        if not match or match.group(1) in keywords:
            continue
        cell_type, instance = match.groups()
        unit = unit_of(instance)
        if cell_type in args.macro:
            macros[(unit, cell_type)] += 1
            continue
        cells[unit] += 1
        if cell_type in areas:
            area[unit] += areas[cell_type]
        elif paths:
            unknown.add(cell_type)
        vt = vt_of(cell_type)
        if vt:
            vts[vt] += 1
    if unknown:
        sys.exit('error: no area for ' + ' '.join(sorted(unknown)))

    total = sum(cells.values())
    with open(args.out, 'w') as out:
        out.write(f'# {os.path.basename(args.netlist)}: standard cells by unit, SRAMs and blocks apart\n')
        out.write(f'{"unit":24s} {"cells":>8s} {"area_um2":>10s}\n')
        for unit in sorted(cells, key=lambda name: (-cells[name], name)):
            out.write(f'{unit:24s} {cells[unit]:8d} {area[unit]:10.1f}\n')
        out.write(f'{"total":24s} {total:8d} {sum(area.values()):10.1f}\n')
        for (unit, cell_type), count in sorted(macros.items()):
            out.write(f'{"macro":8s} {unit:24s} {cell_type:24s} {count:4d}\n')
        for vt in ('RVT', 'LVT', 'SLVT'):
            share = 100.0 * vts[vt] / total if total else 0.0
            out.write(f'{"vt":8s} {vt:6s} {vts[vt]:8d} {share:6.1f}%\n')
    with open(args.out) as report:
        sys.stdout.write(report.read())


if __name__ == '__main__':
    main()
