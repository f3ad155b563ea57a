import argparse
import os
import re
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), '..', 'flow'))

import odb  # noqa: E402

from layout import (clock_source, die_box, fanin_flops, flop_data_net, is_flop, is_macro, load, matches,  # noqa: E402
                    natural_key, pin, plain_name, synchronizer_stages, paired_stages)

# TARGETS
ENGINE = {
    'start_utilization': (61.0, 63.0),      # percent, cells and macros over the core
    'aspect': (1.0, 1.0),
    'routing_layer': 'M6',
    'supply_layer': 'M6',
    'supply_pin_layers': {'M6'},
    'chains': {0: 'clk', 1: 'clk', 2: 'clk', 3: 'clk'},
    'clock_edge': 'N',
    'window_banks': 12,
    'pin_edges': [(['bcast_*', 'load_*', 'leaf_*', 'status_*', 'scan_*', 'test_mode', 'rst_n'], 'NE')],
}
TOP = {
    'aspect': (1.0, 1.2),
    'routing_layer': 'M7',
    'supply_layer': 'M9',
    'chains': {16: 'clk', 17: 'clk', 18: 'clk', 19: 'pclk'},
    'clock_edge': 'S',
    'engine_corners': {'u_engine0': ('SW', 'R0'), 'u_engine1': ('SE', 'MY'),
                       'u_engine2': ('NW', 'MX'), 'u_engine3': ('NE', 'R180')},
    'edge_channel': 12.0,                   # um, largest gap between an engine and the die edge
    'spine': (60.0, 80.0),                  # um
    'vote_banks': 8,
    'keepout': (24.0, 24.0, -60.0, 0.0),    # um: width, height, centre from the die centre
    'keepout_layers': ['M1', 'M2', 'M3', 'M4', 'M5', 'M6', 'M7'],
    'pin_edges': [(['depth_*'], 'W'), (['pose_*'], 'E'), (['apb_*', 'pclk', 'presetn'], 'N'),
                  (['scan_*', 'rst_n', 'test_mode'], 'S')],
}
ORIENTS = {'R0', 'MY', 'MX', 'R180'}
LAYER_ORDER = ['M1', 'M2', 'M3', 'M4', 'M5', 'M6', 'M7', 'M8', 'M9', 'Pad']

results = []


def report(name, ok, detail):
    results.append(ok)
    print(f'{"PASS" if ok else "FAIL"} {name}: {detail}')


def info(name, detail):
    print(f'INFO {name}: {detail}')


def um(block, value):
    return value / block.getDefUnits()


def layer_index(name):
    return LAYER_ORDER.index(name) if name in LAYER_ORDER else -1


def orient(inst):
    return inst.getOrient()


def overlaps(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


def box_of(shape):
    return shape.xMin(), shape.yMin(), shape.xMax(), shape.yMax()


def pin_boxes(bterm):
    for bpin in bterm.getBPins():
        for box in bpin.getBoxes():
            yield box


def edge_of(block, box):
    x0, y0, x1, y1 = die_box(block)
    if box.yMax() == y1:
        return 'N'
    if box.yMin() == y0:
        return 'S'
    if box.xMax() == x1:
        return 'E'
    if box.xMin() == x0:
        return 'W'
    return '-'


# UTILIZATION AND DIE

def cell_area(block, with_taps):
    area = 0
    for inst in block.getInsts():
        master = inst.getMaster()
        if master.getType() == 'CORE_WELLTAP' and not with_taps:
            continue
        area += master.getWidth() * master.getHeight()
    return area


def check_die(block, floorplan, targets):
    x0, y0, x1, y1 = die_box(block)
    width, height = um(block, x1 - x0), um(block, y1 - y0)
    aspect = max(width, height) / min(width, height)
    low, high = targets['aspect']
    report('die', low - 1e-3 <= aspect <= high + 1e-3, f'{width:.2f} x {height:.2f} um, aspect {aspect:.3f}')

    core = block.getCoreArea()
    core_area = core.dx() * core.dy()
    placed = 100.0 * cell_area(block, True) / core_area
    info('placed utilization', f'{placed:.1f}% of the core (cells, taps and macros)')
    if 'start_utilization' in targets:
        if floorplan is None:
            report('start utilization', False, 'no floorplan DEF given')
        else:
            start = 100.0 * cell_area(floorplan, False) / core_area
            low, high = targets['start_utilization']
            report('start utilization', low <= start <= high, f'{start:.1f}% at the floorplan, target {low} to {high}%')


# MACROS

def check_macros(block):
    macros = [inst for inst in block.getInsts() if is_macro(inst)]
    bad = [f'{plain_name(i)} {orient(i)}' for i in macros if orient(i) not in ORIENTS]
    report('macro orientation', not bad, f'{len(macros)} macros' + (f', not R0/MY/MX/R180: {bad[:4]}' if bad else ''))
    unplaced = [plain_name(i) for i in macros if i.getPlacementStatus() not in ('FIRM', 'LOCKED', 'COVER')]
    report('macros fixed', not unplaced, f'{len(unplaced)} not fixed {unplaced[:4]}')


def back_to_back_pairs(banks):
    """Back-to-back pairs: an R0 SRAM whose back faces an MY SRAM on its right, at most 0.2 um away."""
    pairs = 0
    for left in banks:
        for right in banks:
            a, b = left.getBBox(), right.getBBox()
            if orient(left) == 'R0' and orient(right) == 'MY' and a.yMin() == b.yMin() and 0 <= b.xMin() - a.xMax() <= 200:
                pairs += 1
    return pairs


def check_engine_macros(block):
    banks = [i for i in block.getInsts() if is_macro(i) and re.search(os.environ.get('BANK_PATTERN', '$^'), plain_name(i))]
    others = [i for i in block.getInsts() if is_macro(i) and i not in banks]
    count = ENGINE['window_banks']
    report('window banks', len(banks) == count, f'{len(banks)} found, {count} expected')
    if not banks:
        return
    rows = sorted({b.getBBox().yMin() for b in banks})
    pairs = back_to_back_pairs(banks)
    report('window bank pairs', len(rows) == 2 and pairs == 6,
           f'{len(rows)} rows, {pairs} back-to-back pairs, 2 rows of 3 expected')
    west = min(b.getBBox().xMin() for b in banks)
    east = max(b.getBBox().xMax() for b in banks)
    inside = [plain_name(i) for i in others if west < i.getBBox().xMax() and i.getBBox().xMin() < east]
    report('lane SRAM columns', not inside and others, f'{len(others)} lane SRAMs, among the banks: {inside[:4]}')


def check_top_macros(block):
    x0, y0, x1, y1 = die_box(block)
    engines = {plain_name(i): i for i in block.getInsts() if is_macro(i) and re.fullmatch(r'u_engine\d+', plain_name(i))}
    for name, (corner, expected) in TOP['engine_corners'].items():
        inst = engines.get(name)
        if inst is None:
            report(f'engine {name}', False, 'missing')
            continue
        box = inst.getBBox()
        gap_x = box.xMin() - x0 if corner[1] == 'W' else x1 - box.xMax()
        gap_y = box.yMin() - y0 if corner[0] == 'S' else y1 - box.yMax()
        gap = um(block, max(gap_x, gap_y))
        ok = orient(inst) == expected and gap <= TOP['edge_channel']
        report(f'engine {name}', ok, f'{corner} {orient(inst)} (expected {expected}), {gap:.2f} um from the die edges')
    if len(engines) != 4:
        return
    boxes = [e.getBBox() for e in engines.values()]
    west = max(b.xMax() for b in boxes if b.xMin() == min(c.xMin() for c in boxes))
    east = min(b.xMin() for b in boxes if b.xMax() == max(c.xMax() for c in boxes))
    south = max(b.yMax() for b in boxes if b.yMin() == min(c.yMin() for c in boxes))
    north = min(b.yMin() for b in boxes if b.yMax() == max(c.yMax() for c in boxes))
    low, high = TOP['spine']
    widths = (um(block, east - west), um(block, north - south))
    report('spine', all(low <= w <= high for w in widths), f'{widths[0]:.2f} um across, {widths[1]:.2f} um high')

    banks = [i for i in block.getInsts() if is_macro(i) and i.getMaster().getName() == 'fakeram_256x64']
    in_arm = [b for b in banks if b.getBBox().xMin() >= east and b.getBBox().yMin() >= south and b.getBBox().yMax() <= north]
    pairs = back_to_back_pairs(banks)
    report('vote banks', len(banks) == TOP['vote_banks'] and len(in_arm) == len(banks) and pairs == len(banks) // 2,
           f'{len(banks)} banks, {len(in_arm)} in the east arm, {pairs} back-to-back pairs')
    return west, south, east, north


def check_keepout(block, spine):
    x0, y0, x1, y1 = die_box(block)
    width, height, dx, dy = (int(round(v * block.getDefUnits())) for v in TOP['keepout'])
    cx, cy = (x0 + x1) // 2 + dx, (y0 + y1) // 2 + dy
    target = (cx - width // 2, cy - height // 2, cx + width // 2, cy + height // 2)
    blockages = [box_of(b.getBBox()) for b in block.getBlockages()]
    report('keep-out placement blockage', target in blockages,
           f'{[round(um(block, v), 3) for v in target]} expected, found {[[round(um(block, v), 3) for v in b] for b in blockages]}')
    layers = {o.getBBox().getTechLayer().getName() for o in block.getObstructions() if box_of(o.getBBox()) == target}
    missing = [name for name in TOP['keepout_layers'] if name not in layers]
    report('keep-out routing blockage', not missing, f'on {sorted(layers, key=layer_index)}' + (f', missing {missing}' if missing else ''))
    if spine:
        west, south, east, north = spine
        report('keep-out on the horizontal bar', south <= target[1] and target[3] <= north,
               f'{um(block, target[1]):.2f} to {um(block, target[3]):.2f} um in y, bar {um(block, south):.2f} to {um(block, north):.2f}')
    cells = [plain_name(i) for i in block.getInsts() if overlaps(box_of(i.getBBox()), target)]
    report('keep-out free of cells', not cells, f'{len(cells)} cells in it {cells[:4]}')
    wires = 0
    for net in block.getNets():
        for swire in net.getSWires():
            for shape in swire.getWires():
                if shape.getTechLayer() and shape.getTechLayer().getName() in TOP['keepout_layers'] and overlaps(box_of(shape), target):
                    wires += 1
        wire = net.getWire()
        if wire is not None:
            shapes = odb.dbWireShapeItr()
            shapes.begin(wire)
            shape = odb.dbShape()
            while shapes.next(shape):
                layer = shape.getTechLayer()
                if layer and layer.getName() in TOP['keepout_layers'] and overlaps(box_of(shape.getBox()), target):
                    wires += 1
    report('keep-out free of wires', wires == 0, f'{wires} wire shapes on {TOP["keepout_layers"][0]} to {TOP["keepout_layers"][-1]} in it')


# PINS

def check_pins(block, targets, spine):
    x0, y0, x1, y1 = die_box(block)
    clock = block.findBTerm('clk')
    edge = targets['clock_edge']
    boxes = list(pin_boxes(clock)) if clock else []
    if not boxes:
        report('clock pin', False, 'clk has no pin')
    else:
        box = boxes[0]
        middle = (x0 + x1) / 2 if edge in 'NS' else (y0 + y1) / 2
        centre = (box.xMin() + box.xMax()) / 2 if edge in 'NS' else (box.yMin() + box.yMax()) / 2
        off = um(block, abs(centre - middle))
        report('clock pin', edge_of(block, box) == edge and off <= 0.5,
               f'clk on edge {edge_of(block, box)} {off:.3f} um from its midpoint, edge {edge} expected')

    for patterns, edges in targets['pin_edges']:
        ports = [b for b in block.getBTerms() if matches(patterns, b.getName()) and b.getName() != 'clk']
        wrong = []
        for bterm in ports:
            found = [edge_of(block, box) for box in pin_boxes(bterm)]
            if not found or any(e not in edges for e in found):
                wrong.append(f'{bterm.getName()} on {"".join(found) or "no pin"}')
                continue
            # Engine pins sit in the half of their edge next to the inner corner; top pins on the spine.
            box = next(pin_boxes(bterm))
            if targets is ENGINE:
                along = box.xMin() - x0 if found[0] == 'N' else box.yMin() - y0
                if along < (x1 - x0) / 2:
                    wrong.append(f'{bterm.getName()} far from the inner corner')
            elif spine:
                west, south, east, north = spine
                along = (box.xMin(), box.xMax(), west, east) if found[0] in 'NS' else (box.yMin(), box.yMax(), south, north)
                if along[0] < along[2] or along[1] > along[3]:
                    wrong.append(f'{bterm.getName()} off the spine')
        report(f'pins {" ".join(patterns)}', ports and not wrong,
               f'{len(ports)} ports, edge {"/".join(edges)} expected' + (f', wrong: {wrong[:4]}' if wrong else ''))


# LAYERS

def check_layers(block, targets):
    routing = os.environ.get('MAX_ROUTING_LAYER')
    supply = os.environ.get('MAX_SUPPLY_LAYER')
    report('routing layer setting', routing == targets['routing_layer'], f'MAX_ROUTING_LAYER {routing}, {targets["routing_layer"]} expected')
    report('supply layer setting', supply == targets['supply_layer'], f'MAX_SUPPLY_LAYER {supply}, {targets["supply_layer"]} expected')
    top = layer_index(targets['routing_layer'])
    high = [f'{b.getName()} {box.getTechLayer().getName()}' for b in block.getBTerms() if b.getSigType() not in ('POWER', 'GROUND')
            for box in pin_boxes(b) if layer_index(box.getTechLayer().getName()) > top]
    report('signal pin layers', not high, f'pins above {targets["routing_layer"]}: {high[:4]}')
    layers = set()
    for net in block.getNets():
        for swire in net.getSWires():
            for shape in swire.getWires():
                if shape.getTechLayer():
                    layers.add(shape.getTechLayer().getName())
    over = [name for name in layers if layer_index(name) > layer_index(targets['supply_layer'])]
    report('supply layers', layers and not over, f'grid on {sorted(layers, key=layer_index)}')
    shapes, above = 0, set()
    for net in block.getNets():
        if net.getSigType() in ('POWER', 'GROUND') or net.getWire() is None:
            continue
        wires = odb.dbWireShapeItr()
        wires.begin(net.getWire())
        shape = odb.dbShape()
        while wires.next(shape):
            shapes += 1
            layer = shape.getTechLayer()
            if layer is not None and layer_index(layer.getName()) > top:
                above.add(net.getName())
    if shapes:
        report('signal wire layers', not above, f'{len(above)} nets routed above {targets["routing_layer"]} {sorted(above)[:4]}')
    else:
        info('signal wire layers', 'not routed yet')
    if 'supply_pin_layers' in targets:
        found = {box.getTechLayer().getName() for b in block.getBTerms() if b.getSigType() in ('POWER', 'GROUND') for box in pin_boxes(b)}
        report('supply pin layers', found == targets['supply_pin_layers'], f'on {sorted(found)}, {sorted(targets["supply_pin_layers"])} expected')


# SCAN

BUFFERS = ('BUF', 'INV', 'HB')


def port_behind_buffers(net, depth=6):
    """Whether a net comes from a port, directly or through buffers and inverters."""
    while net is not None and depth > 0:
        if list(net.getBTerms()):
            return True
        drivers = [i for i in net.getITerms() if i.isOutputSignal()]
        if len(drivers) != 1 or not drivers[0].getInst().getMaster().getName().startswith(BUFFERS):
            return False
        net = pin(drivers[0].getInst(), 'A').getNet()
        depth -= 1
    return False


def through_buffers(net):
    """Loads and ports that a net reaches, directly or through buffers and inverters."""
    loads, ports, nets = [], set(), [net]
    while nets:
        current = nets.pop()
        ports.update(b.getName() for b in current.getBTerms() if b.getIoType() == 'OUTPUT')
        for iterm in current.getITerms():
            if iterm.isOutputSignal():
                continue
            inst = iterm.getInst()
            if inst.getMaster().getName().startswith(BUFFERS) and iterm.getMTerm().getName() == 'A':
                out = pin(inst, 'Y').getNet()
                if out is not None:
                    nets.append(out)
            else:
                loads.append(iterm)
    return loads, ports



def check_scan(block, targets):
    setting = {}
    for entry in os.environ.get('SCAN_CHAINS', '').split():
        clock, bits = entry.split(':')
        setting.update({int(b): clock for b in bits.split(',')})
    report('scan chain setting', setting == targets['chains'], f'SCAN_CHAINS gives {setting}')

    flops = [i for i in block.getInsts() if is_flop(i)]
    domain = {plain_name(i): clock_source(pin(i, 'CLK')) for i in flops}
    named = {plain_name(i): i for i in flops}
    first, _ = synchronizer_stages(flops, {i.getName(): domain[plain_name(i)] for i in flops})
    foreign = {k.replace('\\', '') for k in first}
    first = {k.replace('\\', ''): v.replace('\\', '') for k, v in paired_stages(first).items()}
    scan_flops = {plain_name(i) for i in flops if i.getMaster().getName().startswith('SDF')}
    exclude = os.environ.get('SCAN_EXCLUDE_PATTERN', '$^')
    excluded = {plain_name(i) for i in flops if re.search(exclude, plain_name(i))}
    asynchronous = {plain_name(i) for i in flops if pin(i, 'RESETN') is not None or pin(i, 'SETN') is not None}
    report('flops with asynchronous reset', asynchronous <= excluded,
           f'{len(asynchronous)}, outside SCAN_EXCLUDE_PATTERN: {sorted(asynchronous - excluded)[:3]}')
    # Every flop left out must be a reset synchronizer stage: fed or cleared by a port, or fed by another such stage.
    stray = []
    for name in excluded:
        source = flop_data_net(named[name])
        feeders = fanin_flops(source, depth=2)
        reset = pin(named[name], 'RESETN')
        from_port = port_behind_buffers(source) or (reset is not None and port_behind_buffers(reset.getNet()))
        if not from_port and not any(f.replace('\\', '') in excluded for f in feeders):
            stray.append(name)
    report('flops left out of scan', not stray, f'{len(excluded)} reset synchronizer stages' + (f', not fed by a reset: {stray[:3]}' if stray else ''))

    chained, counts = {}, {}
    for bit, clock in sorted(targets['chains'].items()):
        name = f'chain {bit}'
        port = block.findBTerm(f'scan_in[{bit}]')
        net = port.getNet() if port else None
        order = []
        seen = set()
        ends = False
        while net is not None:
            loads, ports = through_buffers(net)
            scan_inputs = [t for t in loads if t.getMTerm().getName() == 'SI']
            if len(scan_inputs) != 1:
                ends = not scan_inputs and f'scan_out[{bit}]' in ports
                break
            inst = scan_inputs[0].getInst()
            if inst.getName() in seen:
                break
            seen.add(inst.getName())
            order.append(plain_name(inst))
            net = pin(inst, 'QN').getNet()
        if not order:
            report(name, False, f'scan_in[{bit}] drives no scan flop')
            continue
        clocks = {domain[n] for n in order}
        index = {n: k for k, n in enumerate(order)}
        split = [n for n in order if n in first and first[n] and index.get(first[n]) != index[n] + 1]
        last_foreign = order[-1] in foreign
        problems = []
        if not ends:
            problems.append(f'does not end at scan_out[{bit}]')
        if clocks != {clock}:
            problems.append(f'clocks {sorted(map(str, clocks))}')
        if split:
            problems.append(f'synchronizer first stages not followed by their second stage: {split[:3]}')
        if last_foreign:
            problems.append(f'ends on {order[-1]}, fed from another clock')
        left_out = [n for n in order if n in excluded]
        if left_out:
            problems.append(f'holds reset synchronizer flops {left_out[:3]}')
        report(name, not problems, f'{len(order)} flops on {clock}' + (f': {"; ".join(problems)}' if problems else ''))
        counts[bit] = len(order)
        for n in order:
            chained[n] = chained.get(n, 0) + 1

    missing = sorted(scan_flops - set(chained), key=natural_key)
    twice = [n for n, k in chained.items() if k > 1]
    report('scan flops in chains', not missing and not twice and scan_flops,
           f'{len(scan_flops)} scan flops, {len(missing)} in no chain {missing[:3]}, {len(twice)} in two')
    plain = sorted((n for n in named if n not in scan_flops and n not in excluded), key=natural_key)
    report('flops without scan', not plain, f'{len(plain)} plain flops outside the reset synchronizers {plain[:3]}')

    lengths = {}
    for bit, clock in targets['chains'].items():
        lengths.setdefault(clock, []).append(counts.get(bit, 0))
    uneven = {clock: (min(v), max(v)) for clock, v in lengths.items() if max(v) - min(v) > 2}
    report('chain balance', not uneven, ', '.join(f'{c}: {min(v)} to {max(v)} flops' for c, v in sorted(lengths.items())))


def main():
    parser = argparse.ArgumentParser(description='Holds a placed level to the floorplan and scan targets.')
    parser.add_argument('placed', help='placed DEF')
    parser.add_argument('--floorplan', help='DEF of the floorplan stage, for the start utilization')
    args = parser.parse_args()

    targets = TOP if 'ENGINE_PATTERN' in os.environ else ENGINE
    level = 'fve_top' if targets is TOP else 'fve_engine'
    print(f'floorplan check of {level}: {args.placed}')
    try:
        block = load(args.placed)
        floorplan = load(args.floorplan) if args.floorplan else None
        check_die(block, floorplan, targets)
        check_macros(block)
        spine = None
        if targets is TOP:
            spine = check_top_macros(block)
            check_keepout(block, spine)
        else:
            check_engine_macros(block)
        check_pins(block, targets, spine)
        check_layers(block, targets)
        check_scan(block, targets)
    except Exception as error:  # a check that cannot run fails
        report('check ran', False, f'{type(error).__name__}: {error}')
    failed = results.count(False)
    print(f'floorplan: {len(results) - failed} passed, {failed} failed')
    sys.exit(1 if failed or not results else 0)


if __name__ == '__main__':
    main()
