import math
import re
import sys

import odb

from layout import (clock_source, plain_name, die_box, level_file, load, microns, natural_key, pin, save, setting,
                    synchronizer_stages, paired_stages)

# Plain flops and their scan twins. Every SDFH has only QN and no asynchronous reset.
SCAN_TWIN = {'DFFHQNx1': 'SDFHx1', 'DFFHQNx2': 'SDFHx2', 'DFFHQNx3': 'SDFHx3', 'DFFHQx4': 'SDFHx4'}


def split_master(name):
    base, _, vt = name.partition('_ASAP7_75t_')
    return base, vt


def find_master(block, name):
    master = block.getDataBase().findMaster(name)
    if master is None:
        sys.exit(f'error: no cell {name}')
    return master


def port_net(block, name):
    bterm = block.findBTerm(name)
    if bterm is None:
        sys.exit(f'error: no port {name}')
    net = bterm.getNet()
    if net is None:
        net = odb.dbNet_create(block, name)
        bterm.connect(net)
    return net


# SWAP

def swap(block):
    scan_enable = port_net(block, 'scan_en')
    exclude = re.compile(setting('SCAN_EXCLUDE_PATTERN'))
    swapped, excluded, refused = 0, [], []
    for inst in sorted(block.getInsts(), key=lambda i: i.getName()):
        base, vt = split_master(inst.getMaster().getName())
        if not base.startswith('DFF'):
            continue
        if exclude.search(plain_name(inst)):
            excluded.append(inst.getName())
            continue
        if base not in SCAN_TWIN:
            refused.append(f'{inst.getName()} ({base})')
            continue
        twin = find_master(block, f'{SCAN_TWIN[base]}_ASAP7_75t_{vt}')
        name = inst.getName()
        nets = {iterm.getMTerm().getName(): iterm.getNet() for iterm in inst.getITerms() if iterm.getNet()}
        odb.dbInst_destroy(inst)
        new = odb.dbInst_create(block, twin, name)
        for mterm in ('CLK', 'D'):
            if mterm in nets:
                pin(new, mterm).connect(nets[mterm])
        pin(new, 'SE').connect(scan_enable)
        if 'QN' in nets:
            pin(new, 'QN').connect(nets['QN'])
        elif 'Q' in nets:
            # DFFHQx4 has Q: an inverter restores it from the scan flop's QN.
            inverted = odb.dbNet_create(block, f'{name}_qn')
            pin(new, 'QN').connect(inverted)
            inverter = odb.dbInst_create(block, find_master(block, f'INVx2_ASAP7_75t_{vt}'), f'{name}_q_inv')
            pin(inverter, 'A').connect(inverted)
            pin(inverter, 'Y').connect(nets['Q'])
        swapped += 1
    print(f'{swapped} flops swapped for scan flops, {len(excluded)} left out by SCAN_EXCLUDE_PATTERN')
    for name in excluded:
        print(f'  left out: {name}')
    if refused:
        # An asynchronous or negative-edge flop outside the reset synchronizers cannot join a chain.
        for name in refused:
            print(f'error: no scan twin for {name}')
        sys.exit(1)


# STITCH

def serpentine(block, units, locations):
    """Orders units along horizontal strips, alternating direction, over the die."""
    x0, y0, x1, y1 = die_box(block)
    strips = max(1, round(math.sqrt(len(units) / 8)))
    height = (y1 - y0) / strips

    def key(unit):
        x, y = locations[unit]
        strip = min(strips - 1, int((y - y0) / height))
        return strip, x if strip % 2 == 0 else -x
    return sorted(units, key=key)


def location(inst):
    box = inst.getBBox()
    return (box.xMin() + box.xMax()) // 2, (box.yMin() + box.yMax()) // 2


def pin_location(block, name):
    bterm = block.findBTerm(name)
    for bpin in bterm.getBPins():
        box = bpin.getBBox()
        return (box.xMin() + box.xMax()) // 2, (box.yMin() + box.yMax()) // 2
    sys.exit(f'error: port {name} has no pin')


def output_net(block, inst):
    qn = pin(inst, 'QN')
    net = qn.getNet()
    if net is None:
        net = odb.dbNet_create(block, f'{inst.getName()}_scan_qn')
        qn.connect(net)
    return net


def drive_scan_out(block, bit, last):
    bterm = block.findBTerm(f'scan_out[{bit}]')
    old = bterm.getNet()
    bterm.disconnect()
    if old is not None and not list(old.getBTerms()):
        # The RTL ties unused scan outputs low: remove the tie cell once nothing else reads it.
        drivers = [i for i in old.getITerms() if i.isOutputSignal()]
        loads = [i for i in old.getITerms() if not i.isOutputSignal()]
        if not loads:
            for driver in drivers:
                if driver.getInst().getMaster().getName().startswith('TIELO'):
                    odb.dbInst_destroy(driver.getInst())
            odb.dbNet_destroy(old)
    net = odb.dbNet_create(block, f'scan_out_{bit}')
    bterm.connect(net)
    _, vt = split_master(last.getMaster().getName())
    buffer = odb.dbInst_create(block, find_master(block, f'BUFx2_ASAP7_75t_{vt}'), f'scan_out_{bit}_buf')
    pin(buffer, 'A').connect(output_net(block, last))
    pin(buffer, 'Y').connect(net)
    x, y = location(last)
    buffer.setLocation(x, y)
    buffer.setPlacementStatus('PLACED')


def stitch(block):
    chains = {}
    for entry in setting('SCAN_CHAINS').split():
        clock, bits = entry.split(':')
        chains[clock] = [int(b) for b in bits.split(',')]

    flops = [inst for inst in block.getInsts() if inst.getMaster().getName().startswith('SDFH')]
    domain = {}
    for inst in block.getInsts():
        if inst.getMaster().getName().startswith(('DFF', 'SDF')):
            domain[inst.getName()] = clock_source(pin(inst, 'CLK'))
    unknown = sorted({domain[f.getName()] for f in flops} - set(chains))
    if unknown:
        sys.exit(f'error: scan flops on clocks with no chain: {unknown}')

    # A synchronizer's first stage is always followed by its own second stage, so that it
    # drives nothing but that flop. A flop fed from another clock with no single follower
    # holds handshake data: it may sit anywhere in a chain but at its end.
    first, by_name = synchronizer_stages(flops, domain)
    foreign = set(first)
    first = paired_stages(first)
    seconds = set(first.values())
    units = []
    for inst in flops:
        name = inst.getName()
        if name in seconds:
            continue
        units.append((name, first[name]) if name in first else (name,))
    print(f'{len(flops)} scan flops, {len(first)} synchronizer first stages kept beside their second stage, '
          f'{len(foreign) - len(first)} flops of handshake data')

    report = []
    for clock, bits in sorted(chains.items()):
        members = [u for u in units if domain[u[0]] == clock]
        locations = {u: location(by_name[u[0]]) for u in members}
        ordered = serpentine(block, members, locations)
        total = sum(len(u) for u in ordered)
        pieces, current, filled = [], [], 0
        for unit in ordered:
            current.append(unit)
            filled += len(unit)
            if filled >= total * (len(pieces) + 1) / len(bits) and len(pieces) < len(bits) - 1:
                pieces.append(current)
                current = []
        pieces.append(current)
        if len(pieces) != len(bits) or not all(pieces):
            sys.exit(f'error: {total} flops on {clock} do not fill {len(bits)} chains')

        for bit, piece in zip(bits, pieces):
            start = pin_location(block, f'scan_in[{bit}]')
            head, tail = locations[piece[0]], locations[piece[-1]]
            if abs(tail[0] - start[0]) + abs(tail[1] - start[1]) < abs(head[0] - start[0]) + abs(head[1] - start[1]):
                piece = list(reversed(piece))
            # Out along every other place and back along the rest, so that the chain ends
            # beside its start, where the scan_out pin stands next to scan_in.
            piece = piece[0::2] + piece[1::2][::-1]
            ending = next(i for i in range(len(piece) - 1, -1, -1) if piece[i][-1] not in foreign)
            piece = piece[:ending] + piece[ending + 1:] + [piece[ending]]
            order = [by_name[name] for unit in piece for name in unit]
            previous = port_net(block, f'scan_in[{bit}]')
            for inst in order:
                si = pin(inst, 'SI')
                if si.getNet() is not None:
                    si.disconnect()
                si.connect(previous)
                previous = output_net(block, inst)
            drive_scan_out(block, bit, order[-1])
            report.append(f'chain {bit} clock {clock} flops {len(order)}')
            report += [f'  {inst.getName()}' for inst in order]
            print(f'chain {bit}: clock {clock}, {len(order)} flops')

    with open(f'{setting("REPORT_DIR")}/scan_chains.txt', 'w') as out:
        out.write('\n'.join(report) + '\n')


def main():
    if sys.argv[1:] == ['swap']:
        block = load(level_file('1_2_macros_pins.def'))
        swap(block)
        save(block, level_file('1_3_scan_swap.def'))
    elif sys.argv[1:] == ['stitch']:
        block = load(level_file('2_1_global_place.def'))
        stitch(block)
        save(block, level_file('2_2_scan_stitch.def'))
    else:
        sys.exit('usage: scan.py swap|stitch')


if __name__ == '__main__':
    main()
