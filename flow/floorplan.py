import re
import sys

import odb

from layout import (VERTICAL_EDGES, die_box, dbu, is_macro, is_top, level_file, load, matches,
                    microns, natural_key, plain_name, save, setting)

# Macro origins sit on a 2.16 um grid in y, so every row of SRAM pins lies on an M4 track
# and on a row boundary, and on the site grid in x.
MACRO_Y_GRID = 2.16
SITE_WIDTH = 0.054
# Between the backs of a pair: the SRAMs' M4 obstructions need the wide-metal spacing (0.072 um).
BACK_GAP = 2 * SITE_WIDTH


def snap_up(value, grid):
    return -(-value // grid) * grid


def place_macro(block, inst, x, y, orient):
    """Places a macro at or just right of and above (x, y); gives its right edge."""
    inst.setOrient(orient)
    inst.setLocation(snap_up(x, dbu(block, SITE_WIDTH)), snap_up(y, dbu(block, MACRO_Y_GRID)))
    inst.setPlacementStatus('FIRM')
    box = inst.getBBox()
    print(f'{plain_name(inst):48s} {orient:5s} at {microns(block, box.xMin()):8.3f} {microns(block, box.yMin()):8.3f}')
    return box.xMax()


def macros_matching(block, pattern):
    found = [inst for inst in block.getInsts() if is_macro(inst) and re.search(pattern, plain_name(inst))]
    return sorted(found, key=lambda inst: natural_key(plain_name(inst)))


# ENGINE MACROS

def place_engine_macros(block):
    banks = macros_matching(block, setting('BANK_PATTERN'))
    lanes = {}
    for inst in block.getInsts():
        if is_macro(inst) and inst not in banks:
            found = re.search(setting('LANE_PATTERN'), plain_name(inst))
            if not found:
                sys.exit(f'error: macro {inst.getName()} is neither a window bank nor in a lane')
            lanes.setdefault(int(found.group(1)), []).append(inst)
    if len(banks) != 12:
        sys.exit(f'error: {len(banks)} window banks found, 12 expected')
    if not 2 <= len(lanes) <= 4 or any(len(pair) != 2 for pair in lanes.values()):
        sys.exit(f'error: lanes {sorted(lanes)} do not each hold a node and a leaf SRAM')

    core = block.getCoreArea()
    x0, y0, x1, y1 = core.xMin(), core.yMin(), core.xMax(), core.yMax()
    width = banks[0].getMaster().getWidth()
    height = banks[0].getMaster().getHeight()
    row_gap = dbu(block, float(setting('MACRO_ROW_GAP')))
    rows = [y0, snap_up(y0 + height + row_gap, dbu(block, MACRO_Y_GRID))]
    if rows[1] + height > y1:
        sys.exit('error: two rows of SRAMs do not fit the die')

    # Ten SRAM widths across; six channels share the rest equally: a lane channel in
    # each lane column, a side channel inside it, and two crossbar channels.
    channel = ((x1 - x0) - 10 * width - 10 * dbu(block, SITE_WIDTH) - 6 * dbu(block, BACK_GAP)) // 6
    if channel < dbu(block, 8.0):
        sys.exit(f'error: channels of {microns(block, channel):.2f} um are too narrow')
    print(f'channels {microns(block, channel):.3f} um, rows at {[microns(block, r) for r in rows]}')

    # Lane columns face to face around their lane channel, backs to the die edges.
    lane_numbers = sorted(lanes)
    west = lane_numbers[:(len(lane_numbers) + 1) // 2]
    east = lane_numbers[len(west):]
    columns = {'west': x0, 'east': x1 - 2 * width - channel - 2 * dbu(block, SITE_WIDTH)}
    for side, numbers in (('west', west), ('east', east)):
        for row, number in enumerate(numbers):
            node, leaf = sorted(lanes[number], key=lambda inst: 'leaf' in inst.getName())
            right = place_macro(block, node, columns[side], rows[row], 'MY')
            place_macro(block, leaf, right + channel, rows[row], 'R0')

    # Window banks: three back-to-back pairs in each row, pins facing the crossbar channels.
    for row in range(2):
        cursor = x0 + 2 * width + 2 * channel + dbu(block, SITE_WIDTH)
        for slot in range(6):
            bank = banks[6 * row + slot]
            if slot % 2:
                cursor += dbu(block, BACK_GAP)
            cursor = place_macro(block, bank, cursor, rows[row], 'MY' if slot % 2 else 'R0')
            if slot % 2:
                cursor += channel


# TOP MACROS

def place_top_macros(block):
    x0, y0, x1, y1 = die_box(block)
    engines = macros_matching(block, setting('ENGINE_PATTERN'))
    corners = setting('ENGINE_CORNERS').split()
    if len(engines) != len(corners):
        sys.exit(f'error: {len(engines)} engines found, {len(corners)} corners given')
    orients = {'SW': 'R0', 'SE': 'MY', 'NW': 'MX', 'NE': 'R180'}
    for inst in engines:
        index = int(re.search(setting('ENGINE_PATTERN'), plain_name(inst)).group(1))
        corner = corners[index]
        master = inst.getMaster()
        x = x0 if corner[1] == 'W' else x1 - master.getWidth()
        y = y0 if corner[0] == 'S' else y1 - master.getHeight()
        inst.setOrient(orients[corner])
        inst.setLocation(x, y)
        inst.setPlacementStatus('FIRM')
        print(f'{plain_name(inst):48s} {orients[corner]:5s} at {microns(block, x):8.3f} {microns(block, y):8.3f} ({corner})')

    # Vote banks: back-to-back pairs in a row along the east arm, centred on the bar.
    banks = macros_matching(block, setting('BANK_PATTERN'))
    if not banks or len(banks) % 2:
        sys.exit(f'error: {len(banks)} vote banks found, an even number expected')
    engine = engines[0].getMaster()
    arm_start = x1 - engine.getWidth()
    width = banks[0].getMaster().getWidth()
    height = banks[0].getMaster().getHeight()
    pairs = len(banks) // 2
    channel = (x1 - arm_start - pairs * (2 * width + dbu(block, BACK_GAP))) // (pairs + 1)
    y = (y0 + y1) // 2 - height // 2
    print(f'vote bank channels {microns(block, channel):.3f} um')
    cursor = arm_start + channel
    for index, bank in enumerate(banks):
        if index % 2:
            cursor += dbu(block, BACK_GAP)
        cursor = place_macro(block, bank, cursor, y, 'MY' if index % 2 else 'R0')
        if index % 2:
            cursor += channel

    # Keep-out for the monitor: no cell and no wire on the listed layers.
    size_x, size_y, offset_x, offset_y = (float(v) for v in setting('KEEPOUT').split())
    centre_x = (x0 + x1) // 2 + dbu(block, offset_x)
    centre_y = (y0 + y1) // 2 + dbu(block, offset_y)
    box = (centre_x - dbu(block, size_x / 2), centre_y - dbu(block, size_y / 2),
           centre_x + dbu(block, size_x / 2), centre_y + dbu(block, size_y / 2))
    odb.dbBlockage_create(block, *box)
    tech = block.getDataBase().getTech()
    for name in setting('KEEPOUT_LAYERS').split():
        odb.dbObstruction_create(block, tech.findLayer(name), *box)
    print(f'keep-out {[microns(block, v) for v in box]} on {setting("KEEPOUT_LAYERS")}')
    cut_rows(block, box)


def cut_rows(block, box):
    """Splits every row that crosses a box into the pieces left and right of it."""
    for row in list(block.getRows()):
        bounds = row.getBBox()
        if bounds.yMax() <= box[1] or bounds.yMin() >= box[3] or bounds.xMax() <= box[0] or bounds.xMin() >= box[2]:
            continue
        site = row.getSite()
        step = site.getWidth()
        pieces = [(bounds.xMin(), box[0]), (box[0] + snap_up(box[2] - box[0], step), bounds.xMax())]
        name, orient, direction = row.getName(), row.getOrient(), row.getDirection()
        odb.dbRow_destroy(row)
        for index, (start, end) in enumerate(pieces):
            start = bounds.xMin() + snap_up(start - bounds.xMin(), step)
            sites = (end - start) // step
            if sites > 0:
                odb.dbRow_create(block, f'{name}_{index}', site, start, bounds.yMin(), orient, direction, sites, step)


# PINS

def track_positions(block, layer_name, vertical):
    grid = block.findTrackGrid(block.getDataBase().getTech().findLayer(layer_name))
    return grid.getGridX() if vertical else grid.getGridY()


def add_pin(block, bterm, layer, edge, position, width=None, depth=None):
    for bpin in list(bterm.getBPins()):
        odb.dbBPin.destroy(bpin)
    x0, y0, x1, y1 = die_box(block)
    half = (width or layer.getWidth()) // 2
    depth = depth or dbu(block, 0.5)
    bpin = odb.dbBPin.create(bterm)
    if edge == 'N':
        box = (position - half, y1 - depth, position + half, y1)
    elif edge == 'S':
        box = (position - half, y0, position + half, y0 + depth)
    elif edge == 'E':
        box = (x1 - depth, position - half, x1, position + half)
    else:
        box = (x0, position - half, x0 + depth, position + half)
    odb.dbBox.create(bpin, layer, *box)
    bpin.setPlacementStatus('FIRM')


def edge_ports(block, edge, clock):
    patterns = setting(f'PIN_GROUPS_{edge}', '').split()
    ports = []
    for pattern in patterns:
        group = [b for b in block.getBTerms() if matches([pattern], b.getName()) and b.getName() != clock]
        ports += sorted((b for b in group if b not in ports), key=lambda b: natural_key(b.getName()))
    return ports


def place_pins(block):
    tech = block.getDataBase().getTech()
    layers = {'vertical': tech.findLayer('M5'), 'horizontal': tech.findLayer('M4')}
    step = int(setting('PIN_TRACK_STEP'))
    clock_edge = setting('CLOCK_PIN_EDGE')
    x0, y0, x1, y1 = die_box(block)
    placed = set()

    # The top's clk takes the H-tree's vertical layer and wire width, and the other pins of its
    # edge keep clear of the wide wire that leaves it.
    clock = block.findBTerm('clk')
    vertical = clock_edge in VERTICAL_EDGES
    clock_layer = tech.findLayer(setting('CLOCK_PIN_LAYER', layers['vertical' if vertical else 'horizontal'].getName()))
    clock_width = dbu(block, float(setting('CLOCK_PIN_WIDTH', '0'))) or None
    clock_depth = dbu(block, float(setting('CLOCK_PIN_DEPTH', '0'))) or None
    clearance = dbu(block, float(setting('CLOCK_PIN_CLEARANCE', '0')))
    tracks = track_positions(block, clock_layer.getName(), vertical)
    middle = (x0 + x1) // 2 if vertical else (y0 + y1) // 2
    clock_track = min(range(len(tracks)), key=lambda i: abs(tracks[i] - middle))
    clock_position = tracks[clock_track]
    add_pin(block, clock, clock_layer, clock_edge, clock_position, clock_width, clock_depth)
    placed.add('clk')
    print(f'clk on edge {clock_edge} at {microns(block, clock_position):.3f} on {clock_layer.getName()}')

    corner_offset = setting('PIN_CORNER_OFFSET', '')
    for edge in ('N', 'E', 'S', 'W'):
        ports = edge_ports(block, edge, 'clk')
        if not ports:
            continue
        vertical = edge in VERTICAL_EDGES
        layer = layers['vertical' if vertical else 'horizontal']
        tracks = track_positions(block, layer.getName(), vertical)
        if corner_offset:
            # Engine: from the inner (north-east) corner outward.
            limit = (x1 if vertical else y1) - dbu(block, float(corner_offset))
            first = max(i for i, t in enumerate(tracks) if t <= limit)
            slots = [first - step * k for k in range(len(ports))]
        else:
            # Top: centred on the spine arm, around the clock pin on its edge.
            middle = (x0 + x1) // 2 if vertical else (y0 + y1) // 2
            centre = min(range(len(tracks)), key=lambda i: abs(tracks[i] - middle))
            around = [k * sign for k in range(1, len(tracks) // step) for sign in (-1, 1)
                      if 0 <= centre + step * k * sign < len(tracks)]
            if edge == clock_edge:
                around = [o for o in around if abs(tracks[centre + step * o] - clock_position) > clearance]
            else:
                around = [0] + around
            offsets = sorted(around[:len(ports)])
            slots = [centre + step * o for o in offsets]
        if min(slots) < 0 or max(slots) >= len(tracks):
            sys.exit(f'error: {len(ports)} pins do not fit edge {edge}')
        for bterm, slot in zip(ports, slots):
            add_pin(block, bterm, layer, edge, tracks[slot])
            placed.add(bterm.getName())
        print(f'{len(ports)} pins on edge {edge} on {layer.getName()}, '
              f'{microns(block, tracks[min(slots)]):.3f} to {microns(block, tracks[max(slots)]):.3f}')

    missing = [b.getName() for b in block.getBTerms() if b.getName() not in placed and b.getSigType() not in ('POWER', 'GROUND')]
    if missing:
        sys.exit(f'error: ports in no pin group: {missing[:10]}')


def main():
    block = load(level_file('1_1_init.def'))
    if is_top():
        place_top_macros(block)
    else:
        place_engine_macros(block)
    place_pins(block)
    save(block, level_file('1_2_macros_pins.def'))


if __name__ == '__main__':
    main()
