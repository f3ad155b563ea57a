#!/usr/bin/env python3
import argparse
import re
import sys

MARGIN = 100           # shift cycles beyond twice the longest chain
ENGINE_CHAINS = 4
INVERT = str.maketrans('01', '10')


def fail(message):
    print(f'error: {message}')
    sys.exit(1)


def read_chains(path):
    chains = []
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        fail(f'no chain report: {error}')
    for line in lines:
        if not line.startswith('chain'):
            continue
        match = re.fullmatch(r'chain (\d+) clock (\S+) flops (\d+)', line.strip())
        if not match:
            fail(f'{path}: unread line: {line}')
        chains.append((int(match[1]), match[2], int(match[3])))
    if not chains:
        fail(f'{path} lists no chain')
    return chains


def read_log(path, cycles):
    pattern = re.compile(r'shift (\d+) in ([01]+) out ([01xXzZ]+)(?: engine ([01xXzZ]+))?')
    rows = []
    done = False
    for line in open(path):
        match = pattern.fullmatch(line.strip())
        if match:
            if int(match[1]) != len(rows):
                fail(f'{path}: shift line {match[1]} out of order')
            rows.append((match[2], match[3].lower().replace('z', 'x'), (match[4] or '').lower()))
        elif line.startswith('shift done'):
            done = True
    if not done or len(rows) != cycles:
        fail(f'{path}: the simulation logged {len(rows)} of {cycles} shift cycles')
    return rows


def stream(rows, column, bit):
    """Bit of one column in every cycle, as a string."""
    width = len(rows[0][column])
    if bit >= width:
        fail(f'the log has no bit {bit} in column {column}')
    return ''.join(row[column][width - 1 - bit] for row in rows)


def follows(sink, source, delay, inverting):
    """The sink shows the source delay cycles later, inverted or not, in every cycle it can."""
    expected = source[:len(source) - delay]
    if inverting:
        expected = expected.translate(INVERT)
    return sink[delay:] == expected


def search(sink, sources, longest):
    """Input and shift that explain the sink, if any."""
    for name, source in sources.items():
        for delay in range(longest + 1):
            for inverting in (False, True):
                if follows(sink, source, delay, inverting):
                    return name, delay, inverting
    return None


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--chains', required=True, help='chain report of the scan stitching')
    parser.add_argument('--plusargs', help='file to write the plusargs of the simulation into')
    parser.add_argument('--log', help='simulation log to check')
    parser.add_argument('--through', type=int, default=0,
                        help='number of chains passed through to the engines, four to an engine')
    args = parser.parse_args()

    chains = read_chains(args.chains)
    longest = max(length for _, _, length in chains)
    cycles = 2 * longest + MARGIN
    if args.plusargs:
        with open(args.plusargs, 'w') as out:
            out.write(f'+cycles={cycles}\n')
        print(f'{len(chains)} chains of up to {longest} flops, {cycles} shift cycles')
    if not args.log:
        return

    rows = read_log(args.log, cycles)
    inputs = {f'scan_in[{bit}]': stream(rows, 0, bit) for bit in range(len(rows[0][0]))}
    failures = 0
    print(f'{"bit":<5}{"chain":<20}{"flops":>7}{"shifted":>9}  {"inverting":<11}result')

    # OWN CHAINS
    # Every SDFH drives the next scan input from QN, so a chain of n flops inverts when n is odd.
    for bit, clock, length in chains:
        sink = stream(rows, 1, bit)
        inverting = length % 2 == 1
        label = f'{bit:<5}{"top, " + clock if args.through else clock:<20}{length:>7}'
        if follows(sink, inputs[f'scan_in[{bit}]'], length, inverting):
            print(f'{label}{length:>9}  {"yes" if inverting else "no":<11}pass')
            continue
        failures += 1
        found = search(sink, inputs, longest + MARGIN)
        if found is None:
            print(f'{label}{"-":>9}  {"-":<11}FAIL: scan_out[{bit}] follows no input')
        else:
            name, delay, inverted = found
            print(f'{label}{delay:>9}  {"yes" if inverted else "no":<11}FAIL: scan_out[{bit}] follows {name}')

    # ENGINE CHAINS
    # The engines are stand-ins with one flop on each chain. Their scan inputs must carry the top's
    # inputs unchanged, and that flop must come back on the same bit of the top's outputs.
    for bit in range(args.through):
        engine, chain = divmod(bit, ENGINE_CHAINS)
        source = inputs[f'scan_in[{bit}]']
        problems = []
        at_engine = stream(rows, 2, bit)
        if not follows(at_engine, source, 0, False):
            found = search(at_engine, inputs, 2)
            problems.append(f'u_engine{engine} scan_in[{chain}] follows {found[0] if found else "no input"}')
        sink = stream(rows, 1, bit)
        if not follows(sink, source, 1, False):
            found = search(sink, inputs, 2)
            problems.append(f'scan_out[{bit}] follows {found[0] if found else "no input"}')
        failures += bool(problems)
        result = 'FAIL: ' + ', '.join(problems) if problems else 'pass, to the engine and back'
        print(f'{bit:<5}{f"u_engine{engine} chain {chain}":<20}{"-":>7}{"-":>9}  {"-":<11}{result}')

    total = len(chains) + args.through
    if failures:
        fail(f'{failures} of {total} chains failed the shift test')
    print(f'all {total} chains shift correctly in {cycles} cycles')


if __name__ == '__main__':
    main()
