import gzip
import re
import sys

VT = {'R': 'RVT', 'L': 'LVT', 'SL': 'SLVT'}
KIT_CELL = re.compile(r'^(\w+?)_ASAP7_75t_(R|L|SL)$')
PHYSICAL = ('TAPCELL', 'FILLER', 'DECAP')         # no logic function
NETLIST_WORDS = {'module', 'endmodule', 'input', 'output', 'inout', 'wire', 'reg', 'assign', 'supply0', 'supply1'}
NETLIST_CELL = re.compile(r'^\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(')


class Design:
    """Cells of one level, with the die area where a DEF gives it."""

    def __init__(self, path, cells, die=None):
        self.path = path
        self.cells = cells                      # (instance, master)
        self.die = die                          # um: x0, y0, x1, y1


def fail(message):
    print(f'error: {message}')
    sys.exit(1)


def open_text(path):
    try:
        return gzip.open(path, 'rt') if path.endswith('.gz') else open(path)
    except OSError as error:
        fail(f'cannot read {path}: {error.strerror}')


def read_def(path):
    units, die, cells, expected = None, None, [], None
    section = False
    statement = ''
    with open_text(path) as text:
        for line in text:
            if not section:
                words = line.split()
                if words[:3] == ['UNITS', 'DISTANCE', 'MICRONS']:
                    units = float(words[3])
                elif words[:1] == ['DIEAREA']:
                    numbers = [float(w) for w in words if re.fullmatch(r'-?\d+(\.\d+)?', w)]
                    if len(numbers) != 4:
                        fail(f'{path}: die area is not a rectangle: {line.strip()}')
                    die = numbers
                elif words[:1] == ['COMPONENTS']:
                    expected = int(words[1])
                    section = True
                continue
            if line.startswith('END COMPONENTS'):
                break
            statement += ' ' + line.strip()
            if statement.rstrip().endswith(';'):
                words = statement.split()
                if words[0] != '-' or len(words) < 3:
                    fail(f'{path}: unread component: {statement.strip()}')
                cells.append((words[1].replace('\\', ''), words[2]))
                statement = ''
    if units is None or die is None:
        fail(f'{path}: no UNITS or DIEAREA')
    if expected is None or len(cells) != expected:
        fail(f'{path}: COMPONENTS gives {expected} cells, {len(cells)} read')
    return Design(path, cells, [value / units for value in die])


def read_netlist(path):
    cells = []
    with open_text(path) as text:
        for line in text:
            match = NETLIST_CELL.match(line)
            if match and match[1] not in NETLIST_WORDS:
                cells.append((match[2].lstrip('\\'), match[1]))
    if not cells:
        fail(f'{path}: no cell instances found')
    return Design(path, cells)


def read_design(path):
    return read_def(path) if re.search(r'\.def(\.gz)?$', path) else read_netlist(path)


def read_lef_sizes(paths):
    """Width, height and class of every LEF macro, in um."""
    sizes = {}
    for path in paths:
        name, width, height, kind = None, None, None, None
        with open_text(path) as text:
            for line in text:
                words = line.split()
                if words[:1] == ['MACRO']:
                    name, width, height, kind = words[1], None, None, None
                elif name and words[:1] == ['CLASS']:
                    kind = words[1]
                elif name and words[:1] == ['SIZE']:
                    width, height = float(words[1]), float(words[3])
                elif name and words[:2] == ['END', name]:
                    if width is None:
                        fail(f'{path}: macro {name} has no SIZE')
                    sizes.setdefault(name, (width, height, kind))
                    name = None
    return sizes


def kind_of(master):
    """'logic' for a kit cell with a function, 'physical' for taps, fill and decaps, else 'block'."""
    match = KIT_CELL.match(master)
    if not match:
        return 'block'
    return 'physical' if match[1].startswith(PHYSICAL) else 'logic'


def vt_of(master):
    match = KIT_CELL.match(master)
    return VT[match[2]] if match else None


def area(master, sizes):
    if master not in sizes:
        fail(f'no LEF gives the size of {master}')
    width, height, _ = sizes[master]
    return width * height
