#!/usr/bin/env python3
"""Hold a level's layout reports to the rules of continuous integration."""

import argparse
import pathlib
import re
import sys


def pending_keys(path):
    keys = set()
    for line in pathlib.Path(path).read_text().splitlines():
        line = line.strip()
        if line and not line.startswith('#'):
            keys.add(line.split()[0])
    return keys


# Every line of a flat summary, by its first word. A line that matches none fails the gate.
FLAT_LINES = {
    'flat': r'flat (\S+) corner (SS|FF) mode (\w+)',
    'netlist': r'netlist \S+',
    'parasitics': r'parasitics \S+ \S+',
    'linked': r'linked (\S+) (\S+) cells (\d+)',
    'boxes': r'boxes physical (\d+) unlinked (\d+)',
    'annotated': r'annotated (\S+) drivers (\d+) unannotated (\d+) share ([\d.]+)',
    'slack': r'slack (setup|hold) wns (-?[\d.]+) tns (-?[\d.]+)',
    'path': r'path (setup|hold) (\S+) (broadcast_in|broadcast_out|leaf_in|leaf_out|inside) (-?[\d.]+|none) from (\S+) to (\S+)',
    'block': r'block (setup|hold) inside (-?[\d.]+|none) own (-?[\d.]+)',
    'session': r'session wall ([\d.]+) s peak (\d+|unknown) MB threads (\d+)',
    'end': r'end',
}
CORNER_ROLES = {'SS': 'slow', 'FF': 'fast'}


def read_flat(report, min_share):
    lines = pathlib.Path(report).read_text().splitlines()
    figures = {}
    problems = []
    seen = set()
    role = mode = None
    for number, line in enumerate(lines, 1):
        pattern = FLAT_LINES.get(line.split(' ', 1)[0])
        match = re.fullmatch(pattern, line) if pattern else None
        if not match:
            problems.append(f'unparsed line {number} of {report}: {line!r}')
            continue
        kind = line.split(' ', 1)[0]
        seen.add(kind)
        if kind == 'flat':
            role, mode = CORNER_ROLES[match.group(2)], match.group(3)
        elif kind == 'boxes' and int(match.group(2)):
            problems.append(f'{match.group(2)} instances are linked to no netlist or library cell')
        elif kind == 'annotated' and float(match.group(4)) < min_share:
            problems.append(f'{match.group(1)} has parasitics on {match.group(4)}% of its {match.group(2)} drivers, '
                            f'below {min_share}%')
        elif kind == 'slack' and role:
            figures[f'{match.group(1)}_{role}_{mode}'] = float(match.group(2))
        elif kind == 'path' and match.group(4) == 'none':
            problems.append(f'no {match.group(1)} path {match.group(3)} of {match.group(2)}')
        elif kind == 'block' and match.group(2) == 'none':
            problems.append(f'no {match.group(1)} path inside the block')
    for kind in FLAT_LINES:
        if kind not in seen:
            problems.append(f'{report} has no {kind} line')
    for check in ('setup', 'hold'):
        if not any(name.startswith(check) for name in figures):
            problems.append(f'{report} gives no {check} slack of the whole hierarchy')
    if lines and lines[-1] != 'end':
        problems.append(f'{report} does not close with its end line')
    return figures, problems


def read_figures(report, stage):
    text = pathlib.Path(report).read_text()
    figures = {}
    if stage == 'route':
        # The last block of the route summary, after extraction
        block = text[text.rfind('detailed route, extracted'):] if 'detailed route, extracted' in text else ''
        for corner in ('slow', 'fast'):
            match = re.search(rf'^\s*{corner}\s+setup WNS\s+(-?[\d.]+)\s+TNS\s+(-?[\d.]+)\s+hold WNS\s+(-?[\d.]+)', block, re.MULTILINE)
            if not match:
                raise SystemExit(f'FAIL {report}: no extracted {corner} line')
            figures[f'setup_{corner}'] = float(match.group(1))
            figures[f'hold_{corner}'] = float(match.group(3))
        return text, figures
    for name, pattern in (('setup', r'^worst slack max\s+(-?[\d.]+)'),
                          ('hold', r'^worst slack min\s+(-?[\d.]+)')):
        match = re.search(pattern, text, re.MULTILINE)
        if not match:
            raise SystemExit(f'FAIL {report}: no line for the {name} slack')
        figures[name] = float(match.group(1))
    return text, figures


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--level', required=True)
    parser.add_argument('--stage', required=True)
    parser.add_argument('--report', required=True)
    parser.add_argument('--check-setup', required=True, help='the output of check_setup -verbose')
    parser.add_argument('--drc', help='the router\'s violation report')
    parser.add_argument('--unread', nargs='*', default=[],
                        help='input ports that the design never reads; check_setup lists them as endpoints once nothing loads them')
    parser.add_argument('--logs', nargs='*', default=[])
    parser.add_argument('--pending', default='signoff/pending')
    parser.add_argument('--min-annotated', type=float, default=100.0,
                        help='flat stage: least share of drivers with parasitics, in percent, for the top and each copy')
    args = parser.parse_args()

    keys = pending_keys(args.pending) if pathlib.Path(args.pending).exists() else set()
    if not pathlib.Path(args.report).exists():
        raise SystemExit(f'FAIL {args.level} {args.stage}: no report {args.report}')
    failures = []
    if args.stage == 'flat':
        figures, failures = read_flat(args.report, args.min_annotated)
    else:
        text, figures = read_figures(args.report, args.stage)

    # SLACK
    # Before the clock tree the clocks are ideal and hold is not yet repaired, so
    # hold is printed but judged only from the clock-tree stage on.
    if args.stage == 'place':
        print(f'NOTE {args.level}_{args.stage}_hold: {figures.pop("hold"):.2f} ps with ideal clocks, not judged before the clock tree')
    for name, value in figures.items():
        key = f'{args.level}_{args.stage}_{name}'
        if value < 0 and key not in keys:
            failures.append(f'{name} slack {value:.2f} ps, and signoff/pending has no row {key}')
        print(f'{"PASS" if value >= 0 else "LISTED" if key in keys else "FAIL"} {key}: {value:.2f} ps')

    # UNCONSTRAINED ENDPOINTS, LOOPS, UNCLOCKED REGISTERS
    # check_setup prints nothing on a clean design.
    findings = [line.strip() for line in pathlib.Path(args.check_setup).read_text().splitlines() if line.strip()]
    names = [line for line in findings if not line.startswith('Warning:')]
    unread = [name for name in names if name in args.unread]
    for name in unread:
        print(f'NOTE {args.level}_{args.stage}: {name} is never read, and check_setup lists it as an endpoint')
    if len(unread) < len(names) or not names and findings:
        failures += [f'check_setup: {line}' for line in findings if line not in unread]

    # ROUTER VIOLATIONS
    if args.drc:
        count = pathlib.Path(args.drc).read_text().count('violation type')
        key = f'{args.level}_{args.stage}_drc'
        if count and key not in keys:
            failures.append(f'{count} router violations, and signoff/pending has no row {key}')
        print(f'{"PASS" if not count else "LISTED" if key in keys else "FAIL"} {key}: {count} violations')

    # CONSTRAINTS THAT MATCH NOTHING, ILLEGAL PLACEMENT, UNCONNECTED SUPPLY
    rules = ((r'\[WARNING STA-\d+\].*(not found|matched no|no .* matched)', 'a constraint that matches nothing'),
             (r'\[ERROR DPL-\d+\]|\bcheck_placement\b.*fail', 'an illegal placement'),
             (r'\[(WARNING|ERROR) PDN-\d+\].*(unconnected|floating)', 'an unconnected supply'))
    for log in args.logs:
        for line in pathlib.Path(log).read_text(errors='replace').splitlines():
            for pattern, what in rules:
                if re.search(pattern, line):
                    failures.append(f'{what}: {log}: {line.strip()}')

    for failure in failures:
        print(f'FAIL {args.level} {args.stage}: {failure}')
    print(f'{args.level} {args.stage}: {"fail" if failures else "pass"}')
    sys.exit(1 if failures else 0)


if __name__ == '__main__':
    main()
