import argparse
import os
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), '..', 'flow'))

import odb  # noqa: E402

from layout import load, plain_name  # noqa: E402

# TARGETS (the specification's clock structure)
TREE_LAYERS = ('M6', 'M7')
WIDTH = 0.16             # um, the tree's wire width on M6 and M7
SPACING = 0.072          # um, the wide-wire spacing that governs at that width
PIN_REACH = 1.0          # um around a pin or a tree cell in which the way into it may use other layers
TAPS = 5

results = []


def report(name, ok, detail):
    results.append(ok)
    print(f'{"PASS" if ok else "FAIL"} {name}: {detail}')


def um(block, value):
    return value / block.getDefUnits()


def tree_nets(block):
    """Nets from the clk port to the taps' inputs, with the taps reached."""
    port = block.findBTerm('clk')
    if port is None or port.getNet() is None:
        raise RuntimeError('no clk port with a net')
    nets, taps, strays = [], [], []
    queue = [port.getNet()]
    while queue:
        net = queue.pop(0)
        nets.append(net)
        for iterm in net.getITerms():
            if iterm.isOutputSignal():
                continue
            name = plain_name(iterm.getInst())
            if name.startswith('htree_tap_'):
                taps.append(name)
            elif name.startswith('htree_'):
                output = [i for i in iterm.getInst().getITerms() if i.isOutputSignal()]
                queue += [i.getNet() for i in output if i.getNet() is not None]
            else:
                strays.append(f'{net.getName()} -> {name}')
    return nets, taps, strays


def access_boxes(block, net):
    """Boxes around the net's pins and cells, where the way into a pin may leave the tree's layers."""
    reach = int(PIN_REACH * block.getDefUnits())
    boxes = []
    for iterm in net.getITerms():
        box = iterm.getInst().getBBox()
        boxes.append((box.xMin() - reach, box.yMin() - reach, box.xMax() + reach, box.yMax() + reach))
    for bterm in net.getBTerms():
        for bpin in bterm.getBPins():
            for box in bpin.getBoxes():
                boxes.append((box.xMin() - reach, box.yMin() - reach, box.xMax() + reach, box.yMax() + reach))
    return boxes


def inside(shape, boxes):
    return any(shape.xMin() >= x0 and shape.yMin() >= y0 and shape.xMax() <= x1 and shape.yMax() <= y1
               for x0, y0, x1, y1 in boxes)


def wire_shapes(wire):
    paths = odb.dbWirePathItr()
    paths.begin(wire)
    path = odb.dbWirePath()
    while paths.getNextPath(path):
        segment = odb.dbWirePathShape()
        while paths.getNextShape(segment):
            yield segment.shape


def check_net(block, net):
    if net.getWire() is None:
        report(f'net {net.getName()}', False, 'not routed')
        return
    boxes = access_boxes(block, net)
    tree_length, narrow, off_layer = 0.0, [], []
    for shape in wire_shapes(net.getWire()):
        if shape.isVia():
            continue
        layer = shape.getTechLayer().getName()
        length = um(block, max(shape.xMax() - shape.xMin(), shape.yMax() - shape.yMin()))
        width = um(block, min(shape.xMax() - shape.xMin(), shape.yMax() - shape.yMin()))
        if layer in TREE_LAYERS:
            tree_length += length
            if width < WIDTH - 1e-6 and length > 2 * PIN_REACH:
                narrow.append(f'{layer} {length:.2f} um at {width:.3f} um')
        elif not inside(shape, boxes):
            off_layer.append(f'{layer} {length:.2f} um at ({um(block, shape.xMin()):.2f}, {um(block, shape.yMin()):.2f})')
    report(f'net {net.getName()} layers', not off_layer,
           f'{tree_length:.1f} um on {" and ".join(TREE_LAYERS)}' + (f', off them: {off_layer[:4]}' if off_layer else ''))
    report(f'net {net.getName()} width', not narrow, f'wires on {" and ".join(TREE_LAYERS)} at {WIDTH} um' +
           (f', narrower: {narrow[:4]}' if narrow else ''))
    rule = net.getNonDefaultRule()
    if rule is None:
        report(f'net {net.getName()} rule', False, 'no non-default rule')
        return
    tech = block.getDataBase().getTech()
    spacings = {}
    for layer in TREE_LAYERS:
        layer_rule = rule.getLayerRule(tech.findLayer(layer))
        if layer_rule is not None:
            spacings[layer] = um(block, layer_rule.getSpacing())
    low = {layer: value for layer, value in spacings.items() if layer in TREE_LAYERS and value < SPACING - 1e-6}
    missing = [layer for layer in TREE_LAYERS if layer not in spacings]
    report(f'net {net.getName()} rule', not low and not missing,
           f'{rule.getName()} spacing {spacings}' + (f', below {SPACING} um: {low}' if low else '') +
           (f', no rule on {missing}' if missing else ''))


def main():
    parser = argparse.ArgumentParser(description='Holds the routed H-tree to its layers, width and spacing.')
    parser.add_argument('routed', help='routed DEF of the top')
    args = parser.parse_args()
    print(f'H-tree check: {args.routed}')
    try:
        block = load(args.routed)
        nets, taps, strays = tree_nets(block)
        report('taps', len(set(taps)) == TAPS, f'{len(set(taps))} taps reached from clk, {TAPS} expected')
        report('tree loads', not strays, 'every load before the taps is a tree buffer' +
               (f', other loads: {strays[:4]}' if strays else ''))
        for net in nets:
            check_net(block, net)
    except Exception as error:  # a check that cannot run fails
        report('check ran', False, f'{type(error).__name__}: {error}')
    failed = results.count(False)
    print(f'H-tree: {len(results) - failed} passed, {failed} failed')
    sys.exit(1 if failed or not results else 0)


if __name__ == '__main__':
    main()
