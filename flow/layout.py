import fnmatch
import os
import re
import sys

import odb

PLATFORM_DIR = os.environ.get('PLATFORM_DIR', '')
VERTICAL_EDGES = ('N', 'S')


def setting(name, default=None):
    value = os.environ.get(name, default)
    if value is None:
        sys.exit(f'error: setting {name} is not given')
    return value


def is_top():
    return 'ENGINE_PATTERN' in os.environ


def plain_name(obj):
    """Name without the escapes that DEF puts before brackets and dots."""
    return obj.getName().replace('\\', '')


def natural_key(text):
    return [int(part) if part.isdigit() else part for part in re.split(r'(\d+)', text)]


def lef_files():
    lefs = [f'{PLATFORM_DIR}/lef/asap7_tech_1x_201209.lef']
    lefs += [f'{PLATFORM_DIR}/lef/asap7sc7p5t_28_{vt}_1x_220121a.lef' for vt in ('R', 'L', 'SL')]
    lefs += setting('MACRO_LEFS').split()
    return lefs


def load(def_path):
    db = odb.dbDatabase.create()
    for lef in lef_files():
        if not os.path.exists(lef):
            sys.exit(f'error: LEF {lef} is missing')
        odb.read_lef(db, lef)
    if odb.read_def(db.getTech(), def_path) is None or db.getChip() is None:
        sys.exit(f'error: {def_path} could not be read')
    return db.getChip().getBlock()


def save(block, def_path):
    if not odb.write_def(block, def_path):
        sys.exit(f'error: {def_path} could not be written')
    print(f'wrote {def_path}')


def level_file(name):
    return os.path.join(setting('LEVEL_DIR'), name)


def microns(block, value):
    return value / block.getDefUnits()


def dbu(block, value):
    return int(round(value * block.getDefUnits()))


def die_box(block):
    box = block.getDieArea()
    return box.xMin(), box.yMin(), box.xMax(), box.yMax()


def is_macro(inst):
    return inst.getMaster().isBlock()


def matches(patterns, name):
    return any(fnmatch.fnmatchcase(name, pattern) for pattern in patterns)


# CLOCK DOMAINS

def is_buffer_like(master):
    name = master.getName()
    return name.startswith(('BUF', 'INV', 'HB', 'CKINV', 'ICG'))


def clock_source(iterm, depth=0):
    """Port that clocks a pin, traced back through buffers, inverters and clock gates."""
    net = iterm.getNet()
    if net is None or depth > 64:
        return None
    ports = list(net.getBTerms())
    if ports:
        return ports[0].getName()
    for driver in net.getITerms():
        if driver.isOutputSignal():
            inst = driver.getInst()
            if not is_buffer_like(inst.getMaster()):
                return None
            for pin in inst.getITerms():
                if pin.isInputSignal() and pin.getMTerm().getName() in ('A', 'CLK'):
                    return clock_source(pin, depth + 1)
    return None


def is_flop(inst):
    master = inst.getMaster()
    return master.getName().startswith(('DFF', 'SDF'))


def pin(inst, name):
    return inst.findITerm(name)


def fanin_flops(net, depth=3):
    """Flops in the fan-in of a net, through at most depth gates."""
    found, nets, seen = set(), [(net, 0)], set()
    while nets:
        current, level = nets.pop()
        if current is None or current.getId() in seen:
            continue
        seen.add(current.getId())
        for iterm in current.getITerms():
            if not iterm.isOutputSignal():
                continue
            inst = iterm.getInst()
            if is_flop(inst):
                found.add(inst.getName())
            elif level < depth and not inst.getMaster().isBlock():
                nets += [(i.getNet(), level + 1) for i in inst.getITerms() if i.isInputSignal()]
    return found


def fanout_flops(inst, depth=3):
    """Flops whose data input the output of a flop reaches through at most depth gates."""
    found, nets, seen = set(), [(i.getNet(), 0) for i in inst.getITerms() if i.isOutputSignal()], set()
    while nets:
        current, level = nets.pop()
        if current is None or current.getId() in seen:
            continue
        seen.add(current.getId())
        for iterm in current.getITerms():
            if iterm.isOutputSignal():
                continue
            load = iterm.getInst()
            if is_flop(load):
                if iterm.getMTerm().getName() == 'D':
                    found.add(load.getName())
            elif level < depth and not load.getMaster().isBlock():
                nets += [(i.getNet(), level + 1) for i in load.getITerms() if i.isOutputSignal()]
    return found


def flop_data_net(inst):
    d = pin(inst, 'D')
    return d.getNet() if d else None


def synchronizer_stages(flops, domain):
    """Flops fed from another clock's flop within a few gates, each with its one follower on
    its own clock (a synchronizer's second stage) or None (held data under a handshake)."""
    first = {}
    for inst in flops:
        own = domain[inst.getName()]
        sources = fanin_flops(flop_data_net(inst))
        if any(domain.get(name) not in (None, own) for name in sources):
            followers = [name for name in fanout_flops(inst) if domain.get(name) == own and name != inst.getName()]
            first[inst.getName()] = followers[0] if len(followers) == 1 else None
    by_name = {inst.getName(): inst for inst in flops}
    # The synchronizer wrapper's stages are also known by name, since buffers and repair
    # between the two stages can hide the structure at one step and not at another.
    for name in by_name:
        if re.search(r'_sync\.stage1\b', name):
            second = name.replace('stage1', 'sync_out')
            if second in by_name and domain.get(second) == domain.get(name):
                first[name] = second
    return first, by_name


def paired_stages(first):
    """The first stages whose follower no other such flop claims: a synchronizer's two stages.
    Handshake data sharing a follower (a held address into one register) is no synchronizer."""
    claimed = [second for second in first.values() if second is not None]
    return {name: second for name, second in first.items() if second is not None and claimed.count(second) == 1}
