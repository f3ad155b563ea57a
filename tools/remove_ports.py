#!/usr/bin/env python3
import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser(description='Copy a flat netlist with some output ports turned into wires.')
    parser.add_argument('netlist')
    parser.add_argument('--top', required=True)
    parser.add_argument('--port', action='append', required=True)
    parser.add_argument('-o', '--output', required=True)
    args = parser.parse_args()

    with open(args.netlist) as netlist:
        text = netlist.read()

    header = re.search(rf'\bmodule\s+{re.escape(args.top)}\s*\((.*?)\);', text, re.S)
    if not header:
        sys.exit(f'error: no module {args.top} in {args.netlist}')
    ports = [name.strip() for name in header.group(1).split(',')]
    missing = [port for port in args.port if port not in ports]
    if missing:
        sys.exit(f'error: {args.top} has no port ' + ' '.join(missing))
    kept = ', '.join(port for port in ports if port not in args.port)
    text = text[:header.start(1)] + kept + text[header.end(1):]

    # The declaration stays as a wire, so the logic that drove the port is kept.
    for port in args.port:
        declaration = re.compile(rf'^(\s*)output(\s+(?:wire\s+)?(?:\[[^\]]*\]\s*)?){re.escape(port)}\s*;', re.M)
        text, count = declaration.subn(rf'\1wire\2{port};', text, count=1)
        if count != 1:
            sys.exit(f'error: no output declaration of {port}')

    with open(args.output, 'w') as output:
        output.write(text)


if __name__ == '__main__':
    main()
