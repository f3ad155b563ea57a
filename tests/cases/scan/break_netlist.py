#!/usr/bin/env python3
import argparse
import re
import sys

STATEMENT = re.compile(r'^[ \t]*([A-Za-z_]\w*)[ \t]+(\\\S+[ \t]|[A-Za-z_][\w$]*)[ \t]*\((.*?)\);', re.MULTILINE | re.DOTALL)
PIN = re.compile(r'\.(\w+)\s*\(\s*(\\\S+\s|[^(){},\s]+)\s*\)')
OUTPUTS = {'Y', 'QN', 'Q', 'GCLK', 'CON', 'SN', 'H', 'L'}
BUFFERS = ('BUF', 'INV', 'HB')
CONE_DEPTH = 4


def fail(message):
    print(f'error: {message}')
    sys.exit(1)


def plain(name):
    return name.strip().lstrip('\\').replace('\\', '')


def written(net):
    """An escaped name ends at white space, so it keeps one before the next token."""
    return net + ' ' if net.startswith('\\') else net


class Netlist:
    def __init__(self, path):
        try:
            self.text = open(path).read()
        except OSError as error:
            fail(f'cannot read {path}: {error.strerror}')
        self.cells = {}
        for match in STATEMENT.finditer(self.text):
            if match[1] in ('module', 'input', 'output', 'wire'):
                continue
            pins = {pin: net.strip() for pin, net in PIN.findall(match[3])}
            self.cells[plain(match[2])] = (match[1], pins, match)
        self.driver = {}
        for name, (_, pins, _) in self.cells.items():
            for pin, net in pins.items():
                if pin in OUTPUTS:
                    self.driver[net] = name
        self.edits = []

    def cell(self, name):
        if name not in self.cells:
            fail(f'no cell {name} in the netlist')
        return self.cells[name]

    def reconnect(self, name, pin, net):
        _, pins, match = self.cell(name)
        if pin not in pins:
            fail(f'{name} has no pin {pin}')
        old = re.search(r'\.' + pin + r'\s*\(\s*' + re.escape(pins[pin]) + r'\s*\)', match[3])
        start = match.start(3) + old.start()
        self.edits.append((start, match.start(3) + old.end(), f'.{pin}({written(net)})'))

    def declare(self, net):
        module_end = re.search(r'\);', self.text)
        self.edits.append((module_end.end(), module_end.end(), f'\n  wire {net};'))

    def write(self, path):
        text = self.text
        for start, end, new in sorted(self.edits, reverse=True):
            text = text[:start] + new + text[end:]
        with open(path, 'w') as out:
            out.write(text)


# SCAN CHAIN
def chain_flops(report, chain):
    order, current = [], None
    for line in open(report):
        if line.startswith('chain '):
            current = int(line.split()[1])
        elif current == chain and line.strip():
            order.append(plain(line))
    if not order:
        fail(f'{report} lists no flops for chain {chain}')
    return order


def swap_chain(netlist, args):
    order = chain_flops(args.chains, args.chain)
    first, second = (order[position - 1] for position in args.positions)
    nets = [netlist.cell(name)[1].get('SI') for name in (first, second)]
    if None in nets:
        fail('both flops need a scan input')
    netlist.reconnect(first, 'SI', nets[1])
    netlist.reconnect(second, 'SI', nets[0])
    print(f'swapped the scan inputs of flops {args.positions[0]} and {args.positions[1]} of chain {args.chain}: '
          f'{first} and {second}')


# PORT BITS OF A BLOCK
def swap_bits(netlist, args):
    _, _, match = netlist.cell(args.instance)
    body = match[3]
    port = re.search(r'\.' + args.port + r'\s*\(\s*\{(.*?)\}\s*\)', body, re.DOTALL)
    if port is None:
        fail(f'{args.instance} has no bus connection on {args.port}')
    nets = [net.strip() for net in port[1].split(',')]
    high, low = (len(nets) - 1 - bit for bit in args.bits)
    nets[high], nets[low] = nets[low], nets[high]
    netlist.edits.append((match.start(3) + port.start(1), match.start(3) + port.end(1), ', '.join(map(written, nets))))
    print(f'swapped bits {args.bits[0]} and {args.bits[1]} of {args.instance}.{args.port}')


# RESET OF ONE REGISTER
def reset_nets(netlist, register):
    _, pins, _ = netlist.cell(register)
    nets = {pins.get('QN') or pins.get('Q')}
    grown = True
    while grown:
        grown = False
        for name, (master, pins, _) in netlist.cells.items():
            if master.startswith(BUFFERS) and pins.get('A') in nets and pins.get('Y') not in nets:
                nets.add(pins['Y'])
                grown = True
    return nets


def register_behind(netlist, port):
    net = port
    for _ in range(CONE_DEPTH):
        gate = netlist.driver.get(net)
        if gate is None:
            break
        master, pins, _ = netlist.cells[gate]
        if master.startswith(('DFF', 'SDF')):
            return gate
        if not master.startswith(BUFFERS):
            break
        net = pins['A']
    fail(f'no register drives {port} through buffers alone')


def cut_reset(netlist, args):
    resets = reset_nets(netlist, args.reset)
    register = register_behind(netlist, args.output)
    level = [netlist.cell(register)[1]['D']]
    for _ in range(CONE_DEPTH):
        following, cut = [], []
        for net in level:
            gate = netlist.driver.get(net)
            if gate is None or gate == args.reset:
                continue
            master, pins, _ = netlist.cells[gate]
            if master.startswith(('DFF', 'SDF')):
                continue
            for pin, source in sorted(pins.items()):
                if pin in OUTPUTS:
                    continue
                if source in resets:
                    cut.append((gate, pin))
                following.append(source)
        if cut:
            netlist.declare('reset_cut')
            for gate, pin in cut:
                netlist.reconnect(gate, pin, 'reset_cut')
            print(f'cut the reset of {register}, which drives {args.output}, at '
                  + ', '.join(f'{gate}.{pin}' for gate, pin in cut))
            return
        level = following
    fail(f'no reset net within {CONE_DEPTH} gates of {register}')


def main():
    parser = argparse.ArgumentParser(description='Writes a broken copy of a netlist, for the bad cases of the checks.')
    parser.add_argument('netlist')
    parser.add_argument('out')
    actions = parser.add_subparsers(dest='action', required=True)
    chain = actions.add_parser('swap-chain', help='swap the scan inputs of two flops of one chain')
    chain.add_argument('--chains', required=True, help='chain report of the scan stitching')
    chain.add_argument('--chain', type=int, required=True)
    chain.add_argument('--positions', type=int, nargs=2, required=True, help='flops counted from 1 at scan_in')
    bits = actions.add_parser('swap-bits', help='swap two bits of a bus on a block instance')
    bits.add_argument('--instance', required=True)
    bits.add_argument('--port', required=True)
    bits.add_argument('--bits', type=int, nargs=2, required=True)
    reset = actions.add_parser('cut-reset', help='cut the reset of the register behind an output')
    reset.add_argument('--output', required=True, help='output port')
    reset.add_argument('--reset', required=True, help='register that drives the reset')
    args = parser.parse_args()

    netlist = Netlist(args.netlist)
    {'swap-chain': swap_chain, 'swap-bits': swap_bits, 'cut-reset': cut_reset}[args.action](netlist, args)
    netlist.write(args.out)


if __name__ == '__main__':
    main()
