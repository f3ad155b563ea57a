#!/usr/bin/env python3
import argparse


def quoted(items):
    return '[' + ', '.join(f"'{item}'" for item in items) + ']'


def mapping(pairs):
    entries = []
    for pair in pairs:
        name, value = pair.split('=')
        entries.append(f'{name}: {value}')
    return '{' + ', '.join(entries) + '}'


def main():
    parser = argparse.ArgumentParser(description='Write an eqcheck job: a netlist against the RTL reference.')
    parser.add_argument('--top', required=True)
    parser.add_argument('--clock', action='append', required=True)
    parser.add_argument('--reset', action='append', default=[], help='NAME=LEVEL, held in reset')
    parser.add_argument('--reset-cycles', type=int, default=32)
    parser.add_argument('--constant', action='append', default=[], help='NAME=VALUE, an input held')
    parser.add_argument('--lib', action='append', required=True)
    parser.add_argument('--hints', action='append', default=[])
    parser.add_argument('--wall', type=int, required=True)
    parser.add_argument('--threads', type=int, required=True)
    args = parser.parse_args()

    lines = [
        'input_paths:',
        "  - ['ref/ref.v', 'ref/ref.v.boxes']",
        "  - ['net/net.v', 'ref/ref.v.boxes']",
        f"verilog_design1_top: '{args.top}'",
        f"verilog_design2_top: '{args.top}'",
        f'liberty_files: {quoted(args.lib)}',
        'coarse_cells: true',
        'golden_x: dont_care',
        f'clock: {quoted(args.clock)}',
    ]
    if args.reset:
        lines += ['mode: reset', f'reset: {mapping(args.reset)}', f'reset_cycles: {args.reset_cycles}']
    if args.constant:
        lines.append(f'constants: {mapping(args.constant)}')
    # Several clocks: pulses and crossings between them are the crossing check's, not this one's
    if len(args.clock) > 1:
        lines.append('control_rule: off')
    if args.hints:
        lines.append(f'hints: {quoted(args.hints)}')
    lines += [
        f'budget_wall_s: {args.wall}',
        f'threads: {args.threads}',
        "report_json: 'report.json'",
        "log_file: 'eqcheck.log'",
    ]
    print('\n'.join(lines))


if __name__ == '__main__':
    main()
