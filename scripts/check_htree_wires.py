import argparse
import re
import sys
from collections import Counter

CLOCK_PORT = 'clk'
TREE_PREFIX = 'htree_'
TAP_PREFIX = 'htree_tap_'
WIRE_STATES = ('ROUTED', 'FIXED', 'COVER', 'NOSHIELD')
NET_KEYWORDS = {'USE': 1, 'NONDEFAULTRULE': 1, 'SOURCE': 1, 'WEIGHT': 1, 'PATTERN': 1, 'ESTCAP': 1,
                'SHIELDNET': 1, 'ORIGINAL': 1, 'FREQUENCY': 1, 'XTALK': 1, 'FIXEDBUMP': 0}  # values after each
ORIENTATIONS = ('N', 'S', 'E', 'W', 'FN', 'FS', 'FE', 'FW')
SHOWN = 4                # differences listed for each net

results = []


class DefError(Exception):
    pass


def report(name, ok, detail):
    results.append(ok)
    print(f'{"PASS" if ok else "FAIL"} {name}: {detail}')


def tokens(text):
    return re.findall(r'\(|\)|;|[^\s();]+', text)


class Layout:
    """The parts of a DEF that the tree's wires need: units, rules, the tree's cells and nets."""

    def __init__(self, path):
        self.path = path
        self.units = None
        self.rules = {}
        self.cells = {}
        self.nets = {}
        self.read()

    def read(self):
        section, statement = None, []
        with open(self.path) as lines:
            for line in lines:
                words = line.split()
                if not words:
                    continue
                if words[0] == 'END' and len(words) > 1:
                    section = None
                    continue
                if section is None:
                    if words[:3] == ['UNITS', 'DISTANCE', 'MICRONS']:
                        self.units = int(words[3])
                    elif words[0] in ('NONDEFAULTRULES', 'COMPONENTS', 'NETS'):
                        section = words[0]
                    continue
                if words[0] == '-' and statement:
                    raise DefError(f'{section}: statement without its ";" before "{line.strip()}"')
                statement.append(line)
                if line.rstrip().endswith(';'):
                    self.take(section, ' '.join(statement))
                    statement = []
        if statement:
            raise DefError(f'{section}: the file ends inside a statement')
        if self.units is None:
            raise DefError('no UNITS DISTANCE MICRONS')

    def take(self, section, text):
        if section == 'NETS':
            if TREE_PREFIX in text or f'PIN {CLOCK_PORT} ' in text:
                words = tokens(text)
                self.nets[words[1]] = words
        elif section == 'COMPONENTS':
            words = tokens(text)
            if words[1].startswith(TREE_PREFIX):
                self.cells[words[1]] = words
        elif section == 'NONDEFAULTRULES':
            words = tokens(text)
            layers = {}
            for index, word in enumerate(words):
                if word == 'LAYER':
                    values = dict(zip(words[index + 2:index + 6:2], words[index + 3:index + 7:2]))
                    layers[words[index + 1]] = (values.get('WIDTH'), values.get('SPACING'))
            self.rules[words[1]] = layers

    def connections(self, name):
        words = self.nets[name]
        pins, index = [], 2
        while index < len(words) and words[index] == '(':
            end = words.index(')', index)
            pins.append((words[index + 1], words[index + 2]))
            index = end + 1
        return pins, index

    def tree_nets(self):
        """Nets from the clock port through the tree's buffers to the taps' inputs."""
        cells = {}
        for name in self.nets:
            for inst, _ in self.connections(name)[0]:
                cells.setdefault(inst, []).append(name)
        start = [name for name in self.nets if ('PIN', CLOCK_PORT) in self.connections(name)[0]]
        if len(start) != 1:
            raise DefError(f'{len(start)} nets on port {CLOCK_PORT}, 1 expected')
        order, queue = [], start
        while queue:
            name = queue.pop(0)
            if name in order:
                continue
            order.append(name)
            for inst, _ in self.connections(name)[0]:
                if inst.startswith(TREE_PREFIX) and not inst.startswith(TAP_PREFIX):
                    queue += [other for other in cells[inst] if other != name]
        return order

    def placement(self, name):
        words = self.cells.get(name)
        if words is None:
            return None
        for index, word in enumerate(words):
            if word in ('PLACED', 'FIXED', 'FIRM', 'COVER') and words[index + 1] == '(':
                return (int(words[index + 2]), int(words[index + 3]), words[index + 5])
        raise DefError(f'cell {name}: no placement')

    def shapes(self, name):
        """The net's wires, vias and rects as a count of items, in database units."""
        words = self.nets[name]
        _, index = self.connections(name)
        rule = words[words.index('NONDEFAULTRULE') + 1] if 'NONDEFAULTRULE' in words else None
        items = Counter()
        while index < len(words) and words[index] != ';':
            if words[index] != '+':
                raise DefError(f'net {name}: cannot read "{" ".join(words[index:index + 6])}"')
            keyword = words[index + 1]
            if keyword in NET_KEYWORDS:
                index += 2 + NET_KEYWORDS[keyword]
            elif keyword in WIRE_STATES:
                index = self.wiring(name, words, index + 2, keyword, rule, items)
            else:
                raise DefError(f'net {name}: cannot read "+ {keyword}"')
        return rule, items

    def width(self, name, rule, layer, taper):
        if taper is not None:
            return taper
        if rule is None:
            return 'default'
        if rule not in self.rules:
            raise DefError(f'net {name}: rule {rule} is not among the NONDEFAULTRULES')
        return self.rules[rule].get(layer, (None,))[0] or 'default'

    def wiring(self, name, words, index, state, rule, items):
        def number(word, previous):
            if word == '*' and previous is not None:
                return previous
            try:
                return int(word)
            except ValueError:
                raise DefError(f'net {name}: cannot read "{word}" as a coordinate') from None

        def unread(count):
            return DefError(f'net {name}: cannot read "{" ".join(words[index:index + count])}"')

        while True:
            layer, taper, style, point, mask, drawn = words[index], None, None, None, None, False
            index += 1
            if words[index] == 'TAPER':
                taper, index = 'default', index + 1
            elif words[index] == 'TAPERRULE':
                taper, index = f'rule {words[index + 1]}', index + 2
            if words[index] == 'STYLE':
                style, index = words[index + 1], index + 2
            while words[index] not in ('NEW', '+', ';'):
                word = words[index]
                if word == 'MASK':
                    mask, index = words[index + 1], index + 2
                elif word == '(':
                    end = words.index(')', index)
                    values = words[index + 1:end]
                    if len(values) not in (2, 3):
                        raise unread(end - index + 1)
                    new = (number(values[0], point and point[0]), number(values[1], point and point[1]),
                           values[2] if len(values) == 3 else None)
                    if point is not None:
                        ends = tuple(sorted([point, new], key=lambda end: end[:2]))
                        items[('wire', state, layer, self.width(name, rule, layer, taper), style, ends, mask)] += 1
                        drawn = True
                    point, mask, index = new, None, end + 1
                elif word == 'RECT':
                    if point is None or words[index + 1] != '(' or words[index + 6] != ')':
                        raise unread(7)
                    dx0, dy0, dx1, dy1 = (number(value, None) for value in words[index + 2:index + 6])
                    box = (point[0] + dx0, point[1] + dy0, point[0] + dx1, point[1] + dy1)
                    items[('rect', state, layer, box, mask)] += 1
                    mask, drawn, index = None, True, index + 7
                elif word == 'VIRTUAL':
                    if point is None or words[index + 1] != '(' or words[index + 4] != ')':
                        raise unread(5)
                    point = (number(words[index + 2], point[0]), number(words[index + 3], point[1]), None)
                    items[('virtual', state, layer, point)] += 1
                    drawn, index = True, index + 5
                elif point is not None and re.fullmatch(r'[A-Za-z_][\w.\[\]/-]*', word):
                    orient = None
                    if words[index + 1] in ORIENTATIONS:
                        orient, index = words[index + 1], index + 1
                    items[('via', state, layer, word, orient, point[:2], mask)] += 1
                    layer, mask, drawn, index = f'{layer} above {word}', None, True, index + 1
                else:
                    raise unread(6)
            if point is None:
                raise DefError(f'net {name}: a path on {layer} without a point')
            if not drawn:
                items[('point', state, layer, point, mask)] += 1
            if words[index] != 'NEW':
                return index
            index += 1


def describe(item, units):
    def um(value):
        return f'{value / units:.3f}'

    kind = item[0]
    if kind == 'wire':
        _, state, layer, width, style, (start, end), _ = item
        width = width if not str(width).isdigit() else f'{um(int(width))} um'
        return f'{state} {layer} ({um(start[0])}, {um(start[1])}) to ({um(end[0])}, {um(end[1])}) at {width}'
    if kind == 'via':
        _, state, layer, via, orient, (x, y), _ = item
        return f'{state} {via} at ({um(x)}, {um(y)})'
    if kind == 'rect':
        _, state, layer, box, _ = item
        return f'{state} {layer} rect ({", ".join(um(value) for value in box)})'
    _, state, layer, point = item[:4]
    return f'{state} {layer} {kind} at ({um(point[0])}, {um(point[1])})'


def place(placement, units):
    if placement is None:
        return 'nowhere'
    x, y, orient = placement
    return f'({x / units:.3f}, {y / units:.3f}) {orient}'


def order(item):
    return (('wire', 'via', 'rect').index(item[0]) if item[0] in ('wire', 'via', 'rect') else 3, str(item))


def compare_net(name, reference, final):
    rule, expected = reference.shapes(name)
    final_rule, found = final.shapes(name)
    if not expected:
        report(f'net {name}', False, 'no wires in the reference')
        return
    problems = []
    if final_rule != rule:
        problems.append(f'rule {final_rule}, {rule} in the reference')
    elif rule is not None and final.rules.get(rule) != reference.rules.get(rule):
        problems.append(f'rule {rule} is {final.rules.get(rule)}, {reference.rules.get(rule)} in the reference')
    missing = sorted((expected - found).elements(), key=order)
    added = sorted((found - expected).elements(), key=order)
    if missing:
        problems.append(f'{len(missing)} missing: ' + '; '.join(describe(item, reference.units) for item in missing[:SHOWN]))
    if added:
        problems.append(f'{len(added)} added: ' + '; '.join(describe(item, final.units) for item in added[:SHOWN]))
    kinds = Counter(item[0] for item in expected.elements())
    counts = ', '.join(f'{kinds[kind]} {kind if kinds[kind] == 1 else plural}'
                       for kind, plural in (('wire', 'wires'), ('via', 'vias'), ('rect', 'rects')))
    report(f'net {name}', not problems, '; '.join(problems) if problems else f'{counts} as in the reference')


def main():
    parser = argparse.ArgumentParser(description="Compares the H-tree's wires with those of its own route.")
    parser.add_argument('reference', help="DEF written after the tree's own route")
    parser.add_argument('final', help='DEF of the finished top')
    args = parser.parse_args()
    print(f'H-tree wires: {args.final} against {args.reference}')
    try:
        reference = Layout(args.reference)
        final = Layout(args.final)
        report('units', reference.units == final.units, f'{final.units} to the micron, {reference.units} in the reference')
        expected = reference.tree_nets()
        found = final.tree_nets()
        report('tree nets', set(expected) == set(found), f'{len(found)} nets from {CLOCK_PORT} to the taps' +
               (f', only in the reference: {sorted(set(expected) - set(found))}' if set(expected) - set(found) else '') +
               (f', only in the final DEF: {sorted(set(found) - set(expected))}' if set(found) - set(expected) else ''))
        cells = sorted({inst for name in expected for inst, _ in reference.connections(name)[0] if inst.startswith(TREE_PREFIX)})
        moved = [f'{cell} at {place(final.placement(cell), final.units)}, '
                 f'{place(reference.placement(cell), reference.units)} in the reference'
                 for cell in cells if final.placement(cell) != reference.placement(cell)]
        report('tree cells', not moved, f'{len(cells)} cells on the tree\'s nets placed as in the reference' +
               (f', moved: {moved[:SHOWN]}' if moved else ''))
        for name in expected:
            if name in found:
                compare_net(name, reference, final)
    except Exception as error:  # a check that cannot run fails
        report('check ran', False, f'{type(error).__name__}: {error}')
    failed = results.count(False)
    print(f'H-tree wires: {len(results) - failed} passed, {failed} failed')
    sys.exit(1 if failed or not results else 0)


if __name__ == '__main__':
    main()
