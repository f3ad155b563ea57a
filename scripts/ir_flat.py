#!/usr/bin/env python3
import argparse
import csv
import json
import os
import re
import sys
import time
import tomllib

import numpy as np
import scipy.sparse as sparse
from scipy.sparse.csgraph import connected_components
from scipy.sparse.linalg import splu

SKIPPED_CELLS = re.compile(r"^(FILLER|TAPCELL|DECAP)")
ORIENTATIONS = ("N", "S", "FN", "FS")
DISTRIBUTED_VIA_NM = 4000       # cut arrays longer than this are spread along their wires
BUCKET_NM = 2000

ROUTE, MACRO_PIN, SOURCE_PIN = 0, 1, 2


class Failure(Exception):
    pass


def fail(message):
    raise Failure(message)


def unescape(name):
    return re.sub(r"\\(.)", r"\1", name)


def log(message):
    print(message, flush=True)


# TECHNOLOGY AND CELL LEFS

def read_lef(path, tech, macros):
    layer = via = macro = pin = skip = None
    pin_layer = None
    in_port = False
    text = "\n".join(line.split("#", 1)[0] for line in open(path).read().split("\n"))
    for name, body in re.findall(r"^LAYER (\S+)\s*$(.*?)^END \1\s*$", text, re.M | re.S):
        match = re.search(r'LEF58_CUTCLASS\s+"([^"]*)"', body)
        if match:
            tech["cut_classes"][name] = [
                (sorted((float(w), float(l or w))), int(n or 1)) for w, l, n in re.findall(
                    r"CUTCLASS\s+\S+\s+WIDTH\s+(\S+)(?:\s+LENGTH\s+(\S+))?(?:\s+CUTS\s+(\d+))?\s*;", match.group(1))]
    text = re.sub(r'"[^"]*"', lambda quoted: '""' + "\n" * quoted.group(0).count("\n"), text)
    for number, raw in enumerate(text.split("\n"), 1):
        line = raw.strip()
        if not line:
            continue
        words = line.rstrip(";").split()
        if not words:
            continue
        head = words[0]
        if skip is not None:
            if head == "END" and words[1:2] == [skip]:
                skip = None
            continue
        if macro is None and via is None and layer is None:
            if head in ("VIARULE", "NONDEFAULTRULE", "SITE"):
                skip = words[1]
            elif head in ("PROPERTYDEFINITIONS", "UNITS", "SPACING"):
                skip = head
            elif head == "LAYER" and len(words) == 2:
                layer = words[1]
                tech["layers"].append(layer)
                tech["layer_type"][layer] = None
            elif head == "VIA" and len(words) >= 2:
                via = {"name": words[1], "rects": {}}
                pin_layer = None
            elif head == "MACRO":
                macro = {"name": words[1], "size": None, "pins": {}}
            continue
        if layer is not None:
            if head == "END" and words[1:] == [layer]:
                layer = None
            elif head == "TYPE" and tech["layer_type"][layer] is None:
                tech["layer_type"][layer] = words[1]
            elif head == "WIDTH" and layer not in tech["width"]:
                tech["width"][layer] = float(words[1])
            continue
        if via is not None:
            if head == "END" and words[1:] == [via["name"]]:
                tech["vias"][via["name"]] = via
                via = None
            elif head == "LAYER":
                pin_layer = words[1]
            elif head == "RECT":
                values = [float(v) for v in words[1:5]]
                via["rects"].setdefault(pin_layer, []).append(values)
            continue
        if head == "END" and words[1:] == [macro["name"]]:
            macros[macro["name"]] = macro
            macro = None
        elif head == "SIZE":
            macro["size"] = (float(words[1]), float(words[3]))
        elif head == "PIN":
            pin = words[1]
        elif pin is not None and head == "END" and words[1:] == [pin]:
            pin = None
        elif pin is not None and head == "PORT":
            in_port = True
        elif in_port and head == "END":
            in_port = False
        elif in_port and head == "LAYER":
            pin_layer = words[1]
        elif in_port and head == "RECT":
            values = words[1:]
            if values[0] == "MASK":
                values = values[2:]
            macro["pins"].setdefault(pin, []).append((pin_layer, [float(v) for v in values[:4]]))
        elif in_port and head == "POLYGON" and pin in ("VDD", "VSS"):
            fail(f"{path}:{number}: supply pin polygon in {macro['name']} is not read")


def read_technology(paths):
    tech = {"layers": [], "layer_type": {}, "width": {}, "vias": {}, "cut_classes": {}}
    macros = {}
    for path in paths:
        if not os.path.isfile(path):
            fail(f"no LEF file {path}")
        read_lef(path, tech, macros)
    routing = [name for name in tech["layers"] if tech["layer_type"].get(name) == "ROUTING"]
    if not routing:
        fail("no routing layers in the LEF files")
    tech["routing"] = routing
    tech["index"] = {name: k for k, name in enumerate(routing)}
    return tech, macros


def read_sheet_resistance(tech, setrc, rcx, overrides):
    # The kit gives kohm per um of a minimum-width wire, and kohm per cut.
    sheet, cut = {}, {}
    for line in open(setrc):
        match = re.match(r"\s*set_layer_rc\s+-layer\s+(\S+)\s+-resistance\s+(\S+)", line)
        if match:
            layer = match.group(1)
            sheet[layer] = (float(match.group(2)) * 1000.0 * tech["width"][layer], os.path.basename(setrc))
        match = re.match(r"\s*set_layer_rc\s+-via\s+(\S+)\s+-resistance\s+(\S+)", line)
        if match:
            cut[match.group(1)] = (float(match.group(2)) * 1000.0, os.path.basename(setrc))
    if rcx:
        text = open(rcx).read()
        for number, width, value in re.findall(
                r"^Metal (\d+) RESOVER 0\nDIST count \d+ width (\S+)\n\S+ \S+ \S+ (\S+)", text, re.M):
            layer = tech["routing"][int(number) - 1]
            if layer not in sheet and float(value) > 0:
                sheet[layer] = (float(value) * 1000.0 * float(width), os.path.basename(rcx))
    for item in overrides:
        layer, value = item.split("=")
        target = cut if tech["layer_type"].get(layer) == "CUT" else sheet
        target[layer] = (float(value), "command line")
    return sheet, cut


# DEF

def read_def(path, nets, want_pins=False):
    if not os.path.isfile(path):
        fail(f"no DEF file {path}")
    design = {"path": path, "vias": {}, "components": [], "wires": {net: [] for net in nets},
              "via_uses": {net: [] for net in nets}, "pins": {net: [] for net in nets}}
    section = None
    statement = ""
    net = None
    last_point = None
    pin_net = None
    pin_shapes = []
    pin_place = None
    component = re.compile(
        r"^- (\S+) (\S+)(?: \+ SOURCE \w+)? \+ (PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\w+) ;$")
    route = re.compile(
        r"^(?:\+ ROUTED|NEW) (\w+) (\d+)(?: \+ SHAPE (\w+))? \( (-?\d+) (-?\d+) \)"
        r"(?: \( (-?\d+|\*) (-?\d+|\*) \))?(?: (\S+))?(?: ;)?$")
    with open(path) as handle:
        for number, raw in enumerate(handle, 1):
            line = raw.strip()
            if section == "NETS":
                if line.startswith("END NETS"):
                    section = None
                continue
            if not line or line.startswith("#"):
                continue
            if section is None:
                words = line.split()
                if words[0] == "DESIGN":
                    design["name"] = words[1]
                elif words[0] == "UNITS":
                    design["units"] = int(words[3])
                elif words[0] == "DIEAREA":
                    design["die"] = [int(v) for v in re.findall(r"-?\d+", line)]
                elif words[0] in ("VIAS", "COMPONENTS", "SPECIALNETS", "NETS", "PINS"):
                    section = words[0]
                continue
            if line.startswith("END " + section):
                section = None
                continue
            where = f"{path}:{number}"
            if section == "VIAS":
                statement += " " + line
                if line.endswith(";"):
                    parse_def_via(statement.strip(), design["vias"], where)
                    statement = ""
            elif section == "COMPONENTS":
                match = component.match(line)
                if not match:
                    fail(f"{where}: unparsed component line: {line}")
                name, cell, _, x, y, orient = match.groups()
                if orient not in ORIENTATIONS:
                    fail(f"{where}: orientation {orient} is not handled")
                design["components"].append((name, cell, int(x), int(y), orient))
            elif section == "SPECIALNETS":
                if line.startswith("- "):
                    net = line.split()[1]
                    last_point = None
                    continue
                if line.startswith("+ USE") or line == ";":
                    continue
                match = route.match(line)
                if not match:
                    fail(f"{where}: unparsed special net line: {line}")
                if net not in design["wires"]:
                    continue
                layer, width, _, x1, y1, x2, y2, via = match.groups()
                x1, y1 = int(x1), int(y1)
                if x2 is not None:
                    x2 = x1 if x2 == "*" else int(x2)
                    y2 = y1 if y2 == "*" else int(y2)
                    design["wires"][net].append((layer, int(width), x1, y1, x2, y2))
                    last_point = (x2, y2)
                else:
                    last_point = (x1, y1)
                if via is not None:
                    design["via_uses"][net].append((via, last_point[0], last_point[1]))
            elif section == "PINS":
                if not want_pins:
                    continue
                if line.startswith("- "):
                    flush_pin(design, pin_net, pin_shapes, pin_place)
                    match = re.search(r"\+ NET (\S+)", line)
                    pin_net = match.group(1) if match and match.group(1) in nets else None
                    pin_shapes, pin_place = [], None
                    line = line[2:]
                for layer, *box in re.findall(r"\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", line):
                    pin_shapes.append((layer, [int(v) for v in box]))
                match = re.search(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\w+)", line)
                if match:
                    pin_place = (int(match.group(1)), int(match.group(2)), match.group(3))
        flush_pin(design, pin_net, pin_shapes, pin_place)
    if section is not None:
        fail(f"{path}: section {section} is not closed")
    if design.get("units") != 1000:
        fail(f"{path}: DEF units {design.get('units')} per micron are not handled")
    for name in nets:
        if not design["wires"][name]:
            fail(f"{path}: no special wiring for {name}")
    return design


def flush_pin(design, net, shapes, place):
    if net is None or not shapes:
        return
    if place is None or place[2] != "N":
        fail(f"{design['path']}: supply pin of {net} is not placed with orientation N")
    for layer, (x1, y1, x2, y2) in shapes:
        design["pins"][net].append((layer, place[0] + min(x1, x2), place[1] + min(y1, y2),
                                    place[0] + max(x1, x2), place[1] + max(y1, y2)))


def parse_def_via(text, vias, where):
    name = text.split()[1]
    if "+ VIARULE" in text:
        fields = dict(re.findall(r"\+ (\w+) ([^+;]+)", text))
        unknown = set(fields) - {"VIARULE", "CUTSIZE", "LAYERS", "CUTSPACING", "ENCLOSURE", "ROWCOL"}
        if unknown:
            fail(f"{where}: via {name} has {sorted(unknown)}, which is not read")
        bottom, cut_layer, top = fields["LAYERS"].split()
        cut_x, cut_y = (int(v) for v in fields["CUTSIZE"].split())
        space_x, space_y = (int(v) for v in fields["CUTSPACING"].split())
        rows, cols = (int(v) for v in fields.get("ROWCOL", "1 1").split())
        vias[name] = {"bottom": bottom, "cut": cut_layer, "top": top, "cut_size": (cut_x, cut_y), "count": rows * cols,
                      "span": (cols * cut_x + (cols - 1) * space_x, rows * cut_y + (rows - 1) * space_y)}
        return
    rects = re.findall(r"\+ RECT (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)
    if not rects or re.sub(r"\+ RECT \S+ \( -?\d+ -?\d+ \) \( -?\d+ -?\d+ \)", "", text).split() != ["-", name, ";"]:
        fail(f"{where}: unparsed via definition {name}")
    vias[name] = {"rects": {}}
    for layer, *box in rects:
        vias[name]["rects"].setdefault(layer, []).append([int(v) / 1000.0 for v in box])


def cut_weight(tech, layer, width_nm, length_nm):
    size = sorted((width_nm / 1000.0, length_nm / 1000.0))
    for dims, cuts in tech["cut_classes"].get(layer, []):
        if abs(dims[0] - size[0]) < 5e-4 and abs(dims[1] - size[1]) < 5e-4:
            return cuts
    if layer not in tech["cut_classes"] and abs(size[0] - tech["width"].get(layer, -1)) < 5e-4 and size[0] == size[1]:
        return 1
    fail(f"cut of {size[0]} x {size[1]} um on {layer} matches none of the layer's cut classes")


def via_model(name, design, tech):
    model = design["vias"].get(name)
    if model is not None and "cuts" in model:
        return model
    if model is not None and "count" in model:
        model["cuts"] = model["count"] * cut_weight(tech, model["cut"], *model["cut_size"])
        return model
    rects = (model or tech["vias"].get(name, {})).get("rects")
    if not rects:
        fail(f"{design['path']}: via {name} is defined neither in the DEF nor in the LEF")
    cuts = [layer for layer in rects if tech["layer_type"].get(layer) == "CUT"]
    metals = sorted((layer for layer in rects if layer in tech["index"]), key=tech["index"].get)
    if len(cuts) != 1 or len(metals) != 2:
        fail(f"via {name} does not join exactly two routing layers through one cut layer")
    boxes = np.array(rects[cuts[0]])
    weight = sum(cut_weight(tech, cuts[0], round((b[2] - b[0]) * 1000), round((b[3] - b[1]) * 1000)) for b in boxes)
    span = (round((boxes[:, 2].max() - boxes[:, 0].min()) * 1000), round((boxes[:, 3].max() - boxes[:, 1].min()) * 1000))
    model = {"bottom": metals[0], "cut": cuts[0], "top": metals[1], "cuts": weight, "span": span}
    design["vias"][name] = model
    return model


# PLACEMENT TRANSFORMS

def place_points(x, y, width, height, origin_x, origin_y, orient):
    if orient in ("S", "FN"):
        x = width - x
    if orient in ("S", "FS"):
        y = height - y
    return origin_x + x, origin_y + y


def place_boxes(xlo, ylo, xhi, yhi, width, height, origin_x, origin_y, orient):
    ax, ay = place_points(xlo, ylo, width, height, origin_x, origin_y, orient)
    bx, by = place_points(xhi, yhi, width, height, origin_x, origin_y, orient)
    return np.minimum(ax, bx), np.minimum(ay, by), np.maximum(ax, bx), np.maximum(ay, by)


def make_transform(width, height, origin_x, origin_y, orient):
    def transform(xlo, ylo, xhi, yhi):
        return place_boxes(xlo, ylo, xhi, yhi, width, height, origin_x, origin_y, orient)
    return transform


def identity(xlo, ylo, xhi, yhi):
    return xlo, ylo, xhi, yhi


# POWERS

def read_powers(path):
    if not os.path.isfile(path):
        fail(f"no power table {path}")
    powers = {}
    with open(path) as handle:
        header = handle.readline().rstrip("\n").split("\t")
        if header[:1] != ["instance"] or "total_w" not in header:
            fail(f"{path}: expected the columns instance ... total_w")
        column = header.index("total_w")
        cells = header.index("cell")
        for number, line in enumerate(handle, 2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != len(header):
                fail(f"{path}:{number}: {len(fields)} fields where the header has {len(header)}")
            powers[unescape(fields[0])] = (fields[cells], float(fields[column]))
    return powers


def read_macro_power(paths):
    extra = {}
    for path in paths:
        with open(path, "rb") as handle:
            config = tomllib.load(handle)
        for cell, milliwatts in config.get("power", {}).get("macro_mw", {}).items():
            extra[cell] = float(milliwatts) / 1000.0
    return extra


def read_supply(args):
    if args.supply is not None:
        return args.supply, "command line"
    text = open(args.supply_from).read()
    match = re.search(r"Supply voltage\s*:\s*(\S+) V", text)
    if not match or float(match.group(1)) <= 0:
        fail(f"{args.supply_from}: no positive supply voltage")
    return float(match.group(1)), args.supply_from


def read_bumps(path, nets):
    with open(path, "rb") as handle:
        config = tomllib.load(handle)
    table = config.get("power", {}).get("sources", config.get("sources", {}))
    bumps = {}
    for net in nets:
        points = table.get(net)
        if not points:
            fail(f"{path}: no sources.{net}")
        bumps[net] = [(layer, round(x * 1000), round(y * 1000)) for layer, x, y in points]
    return bumps


# LAYOUT MODEL
# Coordinates are in nm, in the top's frame. A wire is (layer, xlo, ylo, xhi, yhi, kind, owner,
# origin, join): origin 0 is the top's own grid and k + 1 the k-th block instance.

class Layout:
    def __init__(self, net, tech):
        self.net = net
        self.tech = tech
        self.wires = []
        self.vias = []           # (bottom, top, x, y, siemens, span_x, span_y, origin)
        self.taps = []           # (layer, x, y, amps, cell)
        self.cells = []          # (name, level, block)
        self.owners = []         # (name, level, amps, block, abstract)
        self.sources = []        # (layer, x, y)
        self.pin_layers = []     # layers of the blocks' supply pins
        self.removed = 0

    def add_cell(self, name, level, block):
        self.cells.append((name, level, block))
        return len(self.cells) - 1

    def add_owner(self, name, level, amps, block, abstract=False):
        self.owners.append((name, level, amps, block, abstract))
        return len(self.owners) - 1


def add_design_grid(layout, design, tech, cut_ohms, transform, origin):
    index = tech["index"]
    rows = design["wires"][layout.net]
    layers = np.array([index[row[0]] for row in rows])
    half = np.array([row[1] // 2 for row in rows], dtype=np.int64)
    ends = np.array([row[2:] for row in rows], dtype=np.int64)
    xlo, ylo, xhi, yhi = transform(np.minimum(ends[:, 0], ends[:, 2]) - half, np.minimum(ends[:, 1], ends[:, 3]) - half,
                                   np.maximum(ends[:, 0], ends[:, 2]) + half, np.maximum(ends[:, 1], ends[:, 3]) + half)
    layout.wires += [(layers[k], xlo[k], ylo[k], xhi[k], yhi[k], ROUTE, -1, origin, True) for k in range(len(rows))]
    for name, x, y in design["via_uses"][layout.net]:
        model = via_model(name, design, tech)
        ohms = cut_ohms.get(model["cut"])
        if ohms is None:
            fail(f"no resistance for cut layer {model['cut']} (via {name})")
        px, py, _, _ = transform(np.array([x]), np.array([y]), np.array([x]), np.array([y]))
        layout.vias.append((index[model["bottom"]], index[model["top"]], int(px[0]), int(py[0]),
                            model["cuts"] / ohms[0], model["span"][0], model["span"][1], origin))


def add_cells(layout, design, macros, powers, macro_extra, supply, transform, level, prefix, block, counts,
              skip_cells=()):
    index = layout.tech["index"]
    for name, cell, x, y, orient in design["components"]:
        if cell in skip_cells:
            continue
        plain = unescape(name)
        entry = powers.get(plain)
        if entry is None:
            if SKIPPED_CELLS.match(cell):
                counts["skipped"] += 1
            else:
                counts["unmatched"].append(prefix + plain)
            continue
        counts["matched"] += 1
        watts = entry[1] + macro_extra.get(cell, 0.0)
        if watts <= 0:
            counts["zero"] += 1
            continue
        macro = macros.get(cell)
        if macro is None or macro["size"] is None:
            fail(f"no LEF macro with a size for {cell} ({plain})")
        width, height = (round(v * 1000) for v in macro["size"])
        shapes = macro["pins"].get(layout.net)
        if not shapes:
            fail(f"{cell} has no {layout.net} pin in the LEF")
        amps = watts / supply
        counts["watts"] += watts
        rects = np.array([[round(v * 1000) for v in box] for _, box in shapes], dtype=np.int64)
        xlo, ylo, xhi, yhi = place_boxes(rects[:, 0], rects[:, 1], rects[:, 2], rects[:, 3],
                                         width, height, x, y, orient)
        xlo, ylo, xhi, yhi = transform(xlo, ylo, xhi, yhi)
        layers = [index[layer] for layer, _ in shapes]
        if len(shapes) == 1 and layers[0] == 0:
            # Standard cell: fed at the middle of its rail pin
            layout.taps.append((layers[0], int((xlo[0] + xhi[0]) // 2), int((ylo[0] + yhi[0]) // 2), amps,
                                layout.add_cell(prefix + plain, level, block)))
        else:
            owner = layout.add_owner(prefix + plain, level, amps, block)
            layout.wires += [(layers[k], xlo[k], ylo[k], xhi[k], yhi[k], MACRO_PIN, owner, -1, True)
                             for k in range(len(shapes))]


# NETWORK

def bucket_pairs(qx, qy, rxlo, rylo, rxhi, ryhi):
    if len(qx) == 0 or len(rxlo) == 0:
        return np.zeros(0, dtype=np.int64), np.zeros(0, dtype=np.int64)
    key, rect = bucket_entries(rxlo, rylo, rxhi, ryhi)
    query_key = (qx // BUCKET_NM) * (1 << 24) + qy // BUCKET_NM
    lo = np.searchsorted(key, query_key, "left")
    hi = np.searchsorted(key, query_key, "right")
    hits = hi - lo
    query = np.repeat(np.arange(len(qx)), hits)
    rect = rect[np.repeat(lo, hits) + np.arange(hits.sum()) - np.repeat(np.cumsum(hits) - hits, hits)]
    inside = (qx[query] >= rxlo[rect]) & (qx[query] <= rxhi[rect]) & (qy[query] >= rylo[rect]) & (qy[query] <= ryhi[rect])
    return query[inside], rect[inside]


def bucket_entries(xlo, ylo, xhi, yhi):
    bx0, by0 = xlo // BUCKET_NM, ylo // BUCKET_NM
    nx, ny = xhi // BUCKET_NM - bx0 + 1, yhi // BUCKET_NM - by0 + 1
    count = nx * ny
    rect = np.repeat(np.arange(len(xlo)), count)
    step = np.arange(count.sum()) - np.repeat(np.cumsum(count) - count, count)
    ny_rep = np.repeat(ny, count)
    key = (np.repeat(bx0, count) + step // ny_rep) * (1 << 24) + np.repeat(by0, count) + step % ny_rep
    order = np.argsort(key, kind="stable")
    return key[order], rect[order]


def overlap_junctions(layer, xlo, ylo, xhi, yhi, join):
    points = []
    for level in np.unique(layer):
        members = np.nonzero((layer == level) & join)[0]
        if len(members) < 2:
            continue
        key, entry = bucket_entries(xlo[members], ylo[members], xhi[members], yhi[members])
        owner = members[entry]
        group_end = np.searchsorted(key, key, "right")
        partners = group_end - np.arange(len(key)) - 1
        first = np.repeat(np.arange(len(key)), partners)
        second = first + 1 + np.arange(partners.sum()) - np.repeat(np.cumsum(partners) - partners, partners)
        a, b = owner[first], owner[second]
        a, b = np.minimum(a, b), np.maximum(a, b)
        pair = np.unique(a * len(layer) + b)
        a, b = pair // len(layer), pair % len(layer)
        lo_x, hi_x = np.maximum(xlo[a], xlo[b]), np.minimum(xhi[a], xhi[b])
        lo_y, hi_y = np.maximum(ylo[a], ylo[b]), np.minimum(yhi[a], yhi[b])
        touch = (lo_x <= hi_x) & (lo_y <= hi_y)
        points.append(np.stack([np.full(touch.sum(), level), (lo_x[touch] + hi_x[touch]) // 2,
                                (lo_y[touch] + hi_y[touch]) // 2], axis=1))
    if not points:
        return np.zeros((0, 3), dtype=np.int64)
    return np.concatenate(points).astype(np.int64)


def point_keys(points):
    if (points[:, 1:] < 0).any() or (points[:, 1:] >= 1 << 21).any():
        fail("a point lies outside the coordinate range of the model")
    return (points[:, 0] << 42) | (points[:, 1] << 21) | points[:, 2]


def build_network(layout, sheet):
    tech = layout.tech
    wires = np.array([w[:8] for w in layout.wires], dtype=np.int64)
    join = np.array([w[8] for w in layout.wires], dtype=bool)
    layer, xlo, ylo, xhi, yhi, kind, owner, origin = wires.T
    horizontal = (xhi - xlo) >= (yhi - ylo)
    width = np.where(horizontal, yhi - ylo, xhi - xlo)
    s_lo = np.where(horizontal, xlo, ylo) + width // 2
    s_hi = np.maximum(np.where(horizontal, xhi, yhi) - width // 2, s_lo)
    used = [tech["routing"][k] for k in np.unique(layer)]
    missing = [name for name in used if name not in sheet]
    if missing:
        fail(f"no sheet resistance for {missing}; give --rcx or --sheet")
    ohms = np.array([sheet[name][0] if name in sheet else np.nan for name in tech["routing"]])

    vias = np.array(layout.vias, dtype=np.float64)
    via_bottom, via_top = vias[:, 0].astype(np.int64), vias[:, 1].astype(np.int64)
    via_x, via_y = vias[:, 2].astype(np.int64), vias[:, 3].astype(np.int64)
    via_g, via_origin = vias[:, 4], vias[:, 7].astype(np.int64)
    spread = np.maximum(vias[:, 5], vias[:, 6]) > DISTRIBUTED_VIA_NM
    single = ~spread

    taps = np.array([t[:3] for t in layout.taps], dtype=np.int64).reshape(-1, 3)
    tap_amps = np.array([t[3] for t in layout.taps])
    sources = np.array(layout.sources, dtype=np.int64).reshape(-1, 3)
    junctions = overlap_junctions(layer, xlo, ylo, xhi, yhi, join)

    # Points of the first pass: via ends, taps, sources, junctions
    base = np.concatenate([
        np.stack([via_bottom[single], via_x[single], via_y[single]], axis=1),
        np.stack([via_top[single], via_x[single], via_y[single]], axis=1),
        taps, sources, junctions]).astype(np.int64)
    base_keys = point_keys(base)
    keys, inverse = np.unique(base_keys, return_inverse=True)
    points = base[np.unique(inverse, return_index=True)[1]]

    point_wire = attach(points, layer, xlo, ylo, xhi, yhi)

    # Long via arrays (the rail vias) get a node pair at every point of either rail
    extra_points, extra_edges = spread_vias(
        points, point_wire, np.nonzero(spread)[0], via_bottom, via_top, via_x, via_y, via_g, vias,
        layer, xlo, ylo, xhi, yhi, horizontal, s_lo, s_hi)
    if len(extra_points):
        all_points = np.concatenate([points, extra_points])
        keys, inverse = np.unique(point_keys(all_points), return_inverse=True)
        points = all_points[np.unique(inverse, return_index=True)[1]]
        point_wire = attach(points, layer, xlo, ylo, xhi, yhi)
    lookup = lambda rows: np.searchsorted(keys, point_keys(rows))

    # Dangling ends
    on_metal = np.zeros(len(points), dtype=bool)
    on_metal[point_wire[0]] = True
    via_b_ids = lookup(np.stack([via_bottom[single], via_x[single], via_y[single]], axis=1))
    via_t_ids = lookup(np.stack([via_top[single], via_x[single], via_y[single]], axis=1))
    via_count = np.bincount(np.r_[via_b_ids, via_t_ids], minlength=len(points))
    tap_ids = lookup(taps)
    source_ids = lookup(sources)
    if len(tap_ids) and not on_metal[tap_ids].all():
        missing = [layout.cells[layout.taps[k][4]][0] for k in np.nonzero(~on_metal[tap_ids])[0][:5]]
        fail(f"{layout.net}: {int((~on_metal[tap_ids]).sum())} cells have no rail under their pin, e.g. {missing}")
    if not on_metal[source_ids].all():
        bad = sources[~on_metal[source_ids]][:3, 1:] / 1000.0
        fail(f"{layout.net}: {int((~on_metal[source_ids]).sum())} sources lie on no {layout.net} metal, e.g. {bad.tolist()}")
    floating_ends = int(((~on_metal) & (via_count == 1)).sum())

    # Resistors along every wire
    pid, wid = point_wire
    s = np.where(horizontal[wid], points[pid, 1], points[pid, 2])
    s = np.clip(s, s_lo[wid], s_hi[wid])
    order = np.lexsort((s, wid))
    pid, wid, s = pid[order], wid[order], s[order]
    same = wid[1:] == wid[:-1]
    step = (s[1:] - s[:-1])[same]
    a, b, w = pid[:-1][same], pid[1:][same], wid[:-1][same]
    merge = step == 0
    merges = (a[merge], b[merge])
    a, b, w, step = a[~merge], b[~merge], w[~merge], step[~merge]
    wire_g = width[w] / (ohms[layer[w]] * step)

    edges_a = [a, via_b_ids, extra_edges[0] if len(extra_points) else np.zeros(0, np.int64)]
    edges_b = [b, via_t_ids, extra_edges[1] if len(extra_points) else np.zeros(0, np.int64)]
    edges_g = [wire_g, via_g[single], extra_edges[2] if len(extra_points) else np.zeros(0)]
    if len(extra_points):
        edges_a[2] = lookup(extra_edges[0])
        edges_b[2] = lookup(extra_edges[1])

    # Currents: cell taps, and macros spread over their pins
    current = np.bincount(tap_ids, weights=tap_amps, minlength=len(points))
    unfed_pins = 0
    pin_nodes = {}
    macro_wires = np.nonzero(kind == MACRO_PIN)[0]
    if len(macro_wires):
        share, pin_point, pin_owner, unfed_pins = pin_shares(pid, wid, s, macro_wires, owner, s_lo, s_hi, len(layout.owners))
        amps = np.array([o[2] for o in layout.owners])
        current += np.bincount(pin_point, weights=share * amps[pin_owner], minlength=len(points))
        for o in np.unique(pin_owner):
            pin_nodes[int(o)] = pin_point[pin_owner == o]
        missing = set(range(len(layout.owners))) - set(pin_nodes)
        if missing:
            fail(f"{layout.net}: macros with no via on any supply pin: {[layout.owners[k][0] for k in sorted(missing)][:5]}")

    # Block supply pins: every node on them, and the landings of the top's vias
    landings, pin_points = {}, {}
    block_wire = (origin[wid] > 0) & np.isin(layer[wid], layout.pin_layers)
    if block_wire.any():
        top_via_points = np.unique(np.r_[via_b_ids[via_origin[single] == 0], via_t_ids[via_origin[single] == 0]])
        hit = block_wire & np.isin(pid, top_via_points)
        for block in np.unique(origin[wid[block_wire]]):
            pin_points[int(block) - 1] = np.unique(pid[block_wire & (origin[wid] == block)])
            landings[int(block) - 1] = np.unique(pid[hit & (origin[wid] == block)])

    # Merge coincident nodes and assemble the conductance matrix
    n = len(points)
    merge_graph = sparse.coo_matrix((np.ones(len(merges[0])), merges), shape=(n, n))
    _, label = connected_components(merge_graph, directed=False)
    ea = label[np.concatenate(edges_a)]
    eb = label[np.concatenate(edges_b)]
    eg = np.concatenate(edges_g)
    keep = ea != eb
    ea, eb, eg = ea[keep], eb[keep], eg[keep]
    nodes = label.max() + 1
    current = np.bincount(label, weights=current, minlength=nodes)
    return {
        "points": points, "label": label, "nodes": nodes, "edges": (ea, eb, eg), "current": current,
        "sources": np.unique(label[source_ids]), "tap_nodes": label[tap_ids],
        "pin_nodes": {o: label[v] for o, v in pin_nodes.items()},
        "landings": {k: np.unique(label[v]) for k, v in landings.items()},
        "pin_points": {k: np.unique(label[v]) for k, v in pin_points.items()},
        "floating_ends": floating_ends, "unfed_pins": unfed_pins,
        "spread_vias": int(spread.sum()), "junctions": len(junctions),
    }


def attach(points, layer, xlo, ylo, xhi, yhi):
    pid, wid = [], []
    for level in np.unique(points[:, 0]):
        on = np.nonzero(points[:, 0] == level)[0]
        wires = np.nonzero(layer == level)[0]
        q, r = bucket_pairs(points[on, 1], points[on, 2], xlo[wires], ylo[wires], xhi[wires], yhi[wires])
        pid.append(on[q])
        wid.append(wires[r])
    return np.concatenate(pid), np.concatenate(wid)


def spread_vias(points, point_wire, spread, via_bottom, via_top, via_x, via_y, via_g, vias,
                layer, xlo, ylo, xhi, yhi, horizontal, s_lo, s_hi):
    if len(spread) == 0:
        return np.zeros((0, 3), dtype=np.int64), None
    pid, wid = point_wire
    order = np.argsort(wid, kind="stable")
    pid_sorted, wid_sorted = pid[order], wid[order]
    starts = np.searchsorted(wid_sorted, np.arange(len(layer)), "left")
    ends = np.searchsorted(wid_sorted, np.arange(len(layer)), "right")
    along_x = vias[spread, 5] >= vias[spread, 6]
    rails = {}
    for end_layer in (via_bottom, via_top):
        ends_here = np.stack([end_layer[spread], via_x[spread], via_y[spread]], axis=1)
        query, wire = attach(ends_here, layer, xlo, ylo, xhi, yhi)
        keep = horizontal[wire] == along_x[query]
        query, wire = query[keep], wire[keep]
        found = np.bincount(query, minlength=len(spread))
        if (found != 1).any():
            k = spread[np.nonzero(found != 1)[0][0]]
            fail(f"rail via at ({via_x[k] / 1000:.3f}, {via_y[k] / 1000:.3f}) meets "
                 f"{found[np.nonzero(found != 1)[0][0]]} wires on one of its layers")
        rail = np.zeros(len(spread), dtype=np.int64)
        rail[query] = wire
        rails[id(end_layer)] = rail
    new_points, first, second, conductance = [], [], [], []
    for n, k in enumerate(spread):
        half = max(vias[k, 5], vias[k, 6]) / 2
        centre = via_x[k] if along_x[n] else via_y[k]
        across = via_y[k] if along_x[n] else via_x[k]
        wires = [rails[id(via_bottom)][n], rails[id(via_top)][n]]
        lo = max(centre - half, *(s_lo[w] for w in wires))
        hi = min(centre + half, *(s_hi[w] for w in wires))
        positions = []
        for w in wires:
            members = pid_sorted[starts[w]:ends[w]]
            positions.append(points[members, 1] if along_x[n] else points[members, 2])
        positions = np.unique(np.concatenate(positions))
        positions = positions[(positions >= lo) & (positions <= hi)]
        if len(positions) == 0:
            positions = np.array([int((lo + hi) // 2)])
        middle = (positions[1:] + positions[:-1]) / 2
        span = np.diff(np.r_[lo, middle, hi])
        conductance.append(via_g[k] * span / max(hi - lo, 1))
        for end, store in ((via_bottom[k], first), (via_top[k], second)):
            column = np.full(len(positions), across)
            rows = np.stack([np.full(len(positions), end), positions if along_x[n] else column,
                             column if along_x[n] else positions], axis=1)
            new_points.append(rows)
            store.append(rows)
    first, second = np.concatenate(first).astype(np.int64), np.concatenate(second).astype(np.int64)
    return np.concatenate(new_points).astype(np.int64), (first, second, np.concatenate(conductance))


def pin_shares(pid, wid, s, macro_wires, owner, s_lo, s_hi, owners):
    # A macro's current is split over its pins by length, and along a pin by node spacing
    shares, pin_point, pin_owner = [], [], []
    fed_length = np.zeros(owners)
    is_macro = np.zeros(len(owner), dtype=bool)
    is_macro[macro_wires] = True
    pick = is_macro[wid]
    mp, mw, ms = pid[pick], wid[pick], s[pick]
    bounds = np.r_[0, np.nonzero(np.diff(mw))[0] + 1, len(mw)]
    fed = set()
    for k in range(len(bounds) - 1):
        lo, hi = bounds[k], bounds[k + 1]
        wire = mw[lo]
        positions, first = np.unique(ms[lo:hi], return_index=True)
        length = max(s_hi[wire] - s_lo[wire], 1)
        middle = (positions[1:] + positions[:-1]) / 2
        span = np.diff(np.r_[s_lo[wire], middle, s_hi[wire]])
        span = span / span.sum() * length
        shares.append(span)
        pin_point.append(mp[lo:hi][first])
        pin_owner.append(np.full(len(span), owner[wire]))
        fed_length[owner[wire]] += length
        fed.add(wire)
    share = np.concatenate(shares)
    pin_owner = np.concatenate(pin_owner)
    share = share / fed_length[pin_owner]
    return share, np.concatenate(pin_point), pin_owner, len(set(macro_wires) - fed)


def solve(network, tolerance):
    ea, eb, eg = network["edges"]
    n = network["nodes"]
    graph = sparse.coo_matrix((eg, (ea, eb)), shape=(n, n)).tocsr()
    graph = graph + graph.T
    count, component = connected_components(graph, directed=False)
    fed = np.zeros(count, dtype=bool)
    fed[component[network["sources"]]] = True
    live = fed[component]
    current = network["current"]
    stranded = current[~live].sum()
    if stranded > 0:
        fail(f"{stranded * 1000:.3f} mA is drawn from metal that no source reaches")
    fixed = np.zeros(n, dtype=bool)
    fixed[network["sources"]] = True
    free = np.nonzero(live & ~fixed)[0]
    diagonal = np.asarray(graph.sum(axis=1)).ravel()
    matrix = (sparse.diags(diagonal) - graph).tocsr()
    reduced = matrix[free][:, free].tocsc()
    start = time.time()
    factor = splu(reduced, permc_spec="MMD_AT_PLUS_A", options={"SymmetricMode": True})
    drop_free = factor.solve(current[free])
    elapsed = time.time() - start
    residual = np.abs(reduced @ drop_free - current[free]).max() / max(np.abs(current[free]).max(), 1e-30)
    drop = np.full(n, np.nan)
    drop[fixed] = 0.0
    drop[free] = drop_free
    delivered = -(matrix[network["sources"]][:, free] @ drop_free).sum()
    balance = abs(delivered - current[live].sum()) / current[live].sum()
    if not np.isfinite(drop_free).all() or residual > tolerance or balance > tolerance * 100:
        fail(f"solve did not converge: residual {residual:.2e}, current balance {balance:.2e} (tolerance {tolerance:.0e})")
    return drop, {"free": len(free), "floating": int((~live).sum()), "resistors": len(eg),
                  "residual": float(residual), "balance": float(balance), "seconds": elapsed,
                  "fill": int(factor.L.nnz + factor.U.nnz)}


# SIGN-OFF VOLTAGE FILES

def read_voltage_file(path, net, supply):
    if not os.path.isfile(path):
        fail(f"no voltage file {path}")
    names, drops, places = [], [], []
    with open(path) as handle:
        reader = csv.reader(handle)
        header = next(reader)
        if header[0] != "Instance" or header[-1] != "Voltage":
            fail(f"{path}: unexpected header {header}")
        for row in reader:
            names.append(unescape(row[0]))
            drops.append(float(row[5]) if net == "VSS" else supply - float(row[5]))
            places.append((float(row[3]), float(row[4])))
    return names, np.array(drops) * 1000.0, places


def compare_signoff(args, summary, supply, cell_drops):
    lines = []
    for item in args.compare:
        level, folder = item.split("=", 1)
        for net in args.nets:
            names, drops, places = read_voltage_file(os.path.join(folder, f"{net}.voltage.csv"), net, supply)
            k = int(np.argmax(drops))
            entry = {"worst_mv": float(drops[k]), "instance": names[k], "x": places[k][0], "y": places[k][1]}
            lines.append(f"sign-off {level} {net}: worst {drops[k]:.2f} mV ({drops[k] / supply / 10:.2f}%) at {names[k]} "
                         f"({places[k][0]:.3f}, {places[k][1]:.3f}), {len(names)} rows")
            blocks = summary["nets"][net]["blocks"]
            nodes = {n: float(d) for n, d in zip(names, drops) if n in blocks}
            if nodes:
                entry["block_nodes_mv"] = nodes
                lines.append(f"sign-off {level} {net} block supply nodes: " +
                             ", ".join(f"{n} {d:.2f} mV" for n, d in nodes.items()))
            # Cell by cell only at the top's own level, whose names are the sign-off file's
            ours = cell_drops[net] if level == summary["design"] else {}
            pairs = [(ours[n], d) for n, d in zip(names, drops) if n in ours]
            if len(pairs) > 1:
                mine, theirs = np.array(pairs).T
                busy = theirs > 0.05
                entry.update({"matched": len(pairs), "median_ratio": float(np.median(mine[busy] / theirs[busy])),
                              "correlation": float(np.corrcoef(mine, theirs)[0, 1]),
                              "max_difference_mv": float(np.abs(mine - theirs).max())})
                lines.append(f"sign-off {level} {net}: {len(pairs)} instances in both, ours/sign-off median {entry['median_ratio']:.3f} "
                             f"(where sign-off reads over 0.05 mV), correlation {entry['correlation']:.4f}, "
                             f"largest difference {entry['max_difference_mv']:.2f} mV")
            summary["nets"][net].setdefault("signoff", {})[level] = entry
    return lines


# REPORT

def report_net(layout, network, drop, supply, counts, stats, args, levels):
    net = layout.net
    mv = drop * 1000.0
    percent = lambda value: value / supply / 10.0
    points, label = network["points"], network["label"]
    node_point = np.zeros(network["nodes"], dtype=np.int64)
    node_point[label[::-1]] = np.arange(len(label))[::-1]

    text = [f"== {net}",
            f"nodes {network['nodes']} ({stats['free']} solved, {stats['floating']} floating), resistors {stats['resistors']}, "
            f"sources {len(network['sources'])}, rail via arrays {network['spread_vias']}, same-layer junctions {network['junctions']}",
            f"solve: sparse LU, {stats['seconds']:.1f} s, {stats['fill']} factor entries, residual {stats['residual']:.1e}, "
            f"current balance {stats['balance']:.1e}",
            f"via ends on no metal {network['floating_ends']}, macro pins with no via {network['unfed_pins']}, wires cut {layout.removed}"]
    for name, c in counts.items():
        text.append(f"{name}: {c['matched']} cells in the table ({c['zero']} at zero power), {c['skipped']} fill/tap/decap "
                    f"not in the table, {len(c['unmatched'])} other cells not in the table, {c['watts'] * 1000:.2f} mW")
    total = network["current"].sum()
    text.append(f"current drawn {total * 1000:.2f} mA ({total * supply * 1000:.2f} mW)")

    # Every cell pin: standard-cell taps, and each macro's worst pin node
    names = [layout.cells[t[4]][0] for t in layout.taps]
    level = [layout.cells[t[4]][1] for t in layout.taps]
    block = [layout.cells[t[4]][2] for t in layout.taps]
    value = list(mv[network["tap_nodes"]])
    x = [t[1] for t in layout.taps]
    y = [t[2] for t in layout.taps]
    for owner, nodes in network["pin_nodes"].items():
        name, owner_level, _, owner_block, abstract = layout.owners[owner]
        if abstract:
            continue
        k = int(np.argmax(mv[nodes]))
        names.append(name)
        level.append(owner_level)
        block.append(owner_block)
        value.append(mv[nodes][k])
        x.append(points[node_point[nodes[k]], 1])
        y.append(points[node_point[nodes[k]], 2])
    value, block = np.array(value), np.array(block)
    level = np.array(level)
    order = np.argsort(-value)
    cells_file = os.path.join(args.out, f"{net}.cells.csv")
    with open(cells_file, "w") as handle:
        handle.write("instance,level,x_um,y_um,drop_mv\n")
        for k in order:
            handle.write(f"{names[k]},{level[k]},{x[k] / 1000:.3f},{y[k] / 1000:.3f},{value[k]:.4f}\n")

    worst = {}
    for name in levels:
        pick = np.nonzero(level == name)[0]
        if len(pick) == 0:
            continue
        k = pick[np.argmax(value[pick])]
        worst[name] = {"mv": float(value[k]), "pct": float(percent(value[k])), "instance": names[k],
                       "x": x[k] / 1000, "y": y[k] / 1000}
        text.append(f"worst {name} cell pin from the bumps: {value[k]:.2f} mV ({percent(value[k]):.2f}%) at "
                    f"{names[k]} ({x[k] / 1000:.3f}, {y[k] / 1000:.3f})")

    # Each block's supply pins
    blocks = {}
    for number, nodes in sorted(network["pin_points"].items()):
        name = args.block_names[number]
        pins, landed = mv[nodes], mv[network["landings"].get(number, nodes[:0])]
        if len(landed) == 0:
            fail(f"{net}: none of the top's vias lands on the supply pins of {name}")
        entry = {"pin_nodes": int(len(nodes)), "min_mv": float(pins.min()), "mean_mv": float(pins.mean()),
                 "max_mv": float(pins.max()), "landings": int(len(landed)), "landing_min_mv": float(landed.min()),
                 "landing_mean_mv": float(landed.mean()), "landing_max_mv": float(landed.max())}
        line = (f"{name} supply pins: {len(nodes)} nodes min {pins.min():.2f}, mean {pins.mean():.2f}, max {pins.max():.2f} mV; "
                f"{len(landed)} via landings min {landed.min():.2f}, mean {landed.mean():.2f}, max {landed.max():.2f} mV")
        member = np.nonzero(block == number)[0]
        if len(member):
            k = member[np.argmax(value[member])]
            entry.update({"worst_cell": names[k], "worst_cell_mv": float(value[k]),
                          "above_landing_mean_mv": float(value[k] - landed.mean()),
                          "above_landing_max_mv": float(value[k] - landed.max())})
            line += (f"; worst cell {value[k]:.2f} mV ({percent(value[k]):.2f}%) at {names[k]}, "
                     f"{value[k] - landed.mean():.2f} mV above the landings' mean and {value[k] - landed.max():.2f} mV above their max")
        blocks[name] = entry
        text.append(line)
    drops = {names[k]: float(value[k]) for k in range(len(names)) if level[k] == levels[0]}
    return {"worst": worst, "blocks": blocks, "stats": stats, "current_ma": float(total * 1000),
            "nodes": int(network["nodes"]), "cells_file": cells_file}, text, drops


def lump_blocks(layout):
    # Compare case only: a block's whole current at the one pin node nearest its centre
    for owner, (name, level, amps, block, abstract) in enumerate(layout.owners):
        if not abstract:
            continue
        pins = [w for w in layout.wires if w[5] == MACRO_PIN and w[6] == owner]
        cx = (min(w[1] for w in pins) + max(w[3] for w in pins)) // 2
        cy = (min(w[2] for w in pins) + max(w[4] for w in pins)) // 2
        nearest = min(pins, key=lambda w: abs((w[2] + w[4]) // 2 - cy) + max(0, w[1] - cx, cx - w[3]))
        layout.taps.append((nearest[0], min(max(cx, nearest[1]), nearest[3]), (nearest[2] + nearest[4]) // 2, amps,
                            layout.add_cell(name, level, block)))
        layout.owners[owner] = (name, level, 0.0, block, abstract)


def source_pin_nodes(layout, network):
    wires = np.array([w[:6] for w in layout.wires], dtype=np.int64)
    pins = np.nonzero(wires[:, 5] == SOURCE_PIN)[0]
    pid, wid = attach(network["points"], wires[:, 0], wires[:, 1], wires[:, 2], wires[:, 3], wires[:, 4])
    held = pid[np.isin(wid, pins)]
    if len(held) == 0:
        fail(f"{layout.net}: no node lies on the DEF's supply pins")
    return np.unique(network["label"][held])


def check_matching(top, top_powers, blocks, block_powers, counts, tolerance):
    names = {unescape(c[0]) for c in top["components"]}
    lost = [name for name, (_, watts) in top_powers.items() if watts > 0 and name not in names]
    if lost:
        fail(f"{len(lost)} powered instances of {top['name']}'s table are not in its DEF, e.g. {lost[:5]}")
    for cell, design in blocks.items():
        if design is None:
            continue
        names = {unescape(c[0]) for c in design["components"]}
        lost = [name for name, (_, watts) in block_powers[cell].items() if watts > 0 and name not in names]
        if lost:
            fail(f"{len(lost)} powered instances of {cell}'s table are not in its DEF, e.g. {lost[:5]}")
    unmatched = [name for c in counts.values() for name in c["unmatched"]]
    if len(unmatched) > tolerance:
        fail(f"{len(unmatched)} DEF cells other than fill, tap and decap are not in the power tables "
             f"(tolerance {tolerance}), e.g. {unmatched[:5]}")


def build_layout(net, tech, macros, top, blocks, top_powers, block_powers, macro_extra, supply, cuts, args):
    layout = Layout(net, tech)
    counts = {}
    new_counts = lambda: {"skipped": 0, "unmatched": [], "matched": 0, "zero": 0, "watts": 0.0}
    counts[top["name"]] = new_counts()
    add_design_grid(layout, top, tech, args.cut_ohms, identity, 0)
    add_cells(layout, top, macros, top_powers, macro_extra, supply, identity, top["name"], "", -1,
              counts[top["name"]], skip_cells=blocks)
    args.block_names = []
    for number, (name, cell, x, y, orient) in enumerate(c for c in top["components"] if c[1] in blocks):
        name = unescape(name)
        args.block_names.append(name)
        entry = top_powers.get(name)
        if entry is not None and entry[1] != 0:
            fail(f"{name} has {entry[1]} W in the top's table besides its own cells' powers")
        macro = macros.get(cell)
        if macro is None or macro["size"] is None:
            fail(f"no LEF abstract for block {cell}")
        width, height = (round(v * 1000) for v in macro["size"])
        transform = make_transform(width, height, x, y, orient)
        counts[name] = new_counts()
        layout.pin_layers = sorted({tech["index"][layer] for layer, _ in macro["pins"].get(net, [])} | set(layout.pin_layers))
        design = blocks[cell]
        if design is not None:
            if design["die"] != [0, 0, width, height]:
                fail(f"{cell}: DEF die {design['die']} differs from its abstract's size")
            add_design_grid(layout, design, tech, args.cut_ohms, transform, number + 1)
            add_cells(layout, design, macros, block_powers[cell], macro_extra, supply, transform, cell,
                      name + "/", number, counts[name])
            continue
        # Abstract: the block's whole current spread over its own supply pins
        watts = sum(w + (macro_extra.get(c, 0.0) if w > 0 else 0.0) for c, w in block_powers[cell].values())
        counts[name]["watts"] = watts
        owner = layout.add_owner(name, cell, watts / supply, number, abstract=True)
        shapes = macro["pins"].get(net, [])
        rects = np.array([[round(v * 1000) for v in box] for _, box in shapes], dtype=np.int64)
        xlo, ylo, xhi, yhi = transform(rects[:, 0], rects[:, 1], rects[:, 2], rects[:, 3])
        layout.wires += [(tech["index"][shapes[k][0]], xlo[k], ylo[k], xhi[k], yhi[k], MACRO_PIN, owner, number + 1,
                          args.block_model != "segments") for k in range(len(shapes))]
    if args.pin_sources:
        layout.wires += [(tech["index"][layer], x1, y1, x2, y2, SOURCE_PIN, -1, 0, True)
                         for layer, x1, y1, x2, y2 in top["pins"][net]]
    else:
        layout.sources += [(tech["index"][layer], x, y) for layer, x, y in read_bumps(args.sources, [net])[net]]
    for cut in cuts:
        layout.wires = cut_wires(layout, cut)
    if args.block_model == "lumped":
        lump_blocks(layout)
    return layout, counts


def cut_wires(layout, cut):
    # The part of a wire inside the box is removed, and what is left on either side stays
    layer, x1, y1, x2, y2 = cut
    kept = []
    for wire in layout.wires:
        w_layer, xlo, ylo, xhi, yhi = wire[:5]
        if w_layer != layer or xlo > x2 or xhi < x1 or ylo > y2 or yhi < y1:
            kept.append(wire)
            continue
        layout.removed += 1
        if xhi - xlo >= yhi - ylo:
            pieces = [(xlo, ylo, x1 - 1, yhi), (x2 + 1, ylo, xhi, yhi)]
        else:
            pieces = [(xlo, ylo, xhi, y1 - 1), (xlo, y2 + 1, xhi, yhi)]
        kept += [(w_layer, *box, *wire[5:]) for box in pieces if box[2] > box[0] and box[3] > box[1]]
    return kept


def read_cuts(paths, tech):
    cuts = []
    for path in paths:
        for number, line in enumerate(open(path), 1):
            words = line.split("#", 1)[0].split()
            if not words:
                continue
            if len(words) != 5 or words[0] not in tech["index"]:
                fail(f"{path}:{number}: expected LAYER x1 y1 x2 y2 (um)")
            x1, y1, x2, y2 = (round(float(v) * 1000) for v in words[1:])
            cuts.append((tech["index"][words[0]], min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2)))
    return cuts


def run(args):
    start = time.time()
    if (args.supply is None) == (args.supply_from is None):
        fail("give exactly one of --supply and --supply-from")
    if bool(args.sources) == args.pin_sources:
        fail("give exactly one of --sources and --pin-sources")
    inputs = [args.top_def, args.setrc, args.power, *args.lef, *args.macro_power, *args.cut,
              *(item.split("=", 1)[1] for item in args.block + args.block_power),
              *(path for path in (args.rcx, args.sources, args.supply_from) if path)]
    for path in inputs:
        if not os.path.isfile(path):
            fail(f"missing input {path}")
    os.makedirs(args.out, exist_ok=True)

    tech, macros = read_technology(args.lef)
    sheet, args.cut_ohms = read_sheet_resistance(tech, args.setrc, args.rcx, args.sheet)
    supply, supply_origin = read_supply(args)
    macro_extra = read_macro_power(args.macro_power)
    cuts = read_cuts(args.cut, tech)
    log(f"supply {supply} V from {supply_origin}")
    log("sheet (ohm/sq) " + ", ".join(f"{k} {v[0]:.3f} ({v[1]})" for k, v in sheet.items()))
    log("cut (ohm) " + ", ".join(f"{k} {v[0]:.1f} ({v[1]})" for k, v in args.cut_ohms.items()))
    log("added to each macro (mW) " + ", ".join(f"{k} {v * 1000:.2f}" for k, v in macro_extra.items()))

    top = read_def(args.top_def, args.nets, want_pins=args.pin_sources)
    log(f"read {args.top_def}: {len(top['components'])} components ({time.time() - start:.0f} s)")
    blocks, block_powers = {}, {}
    for item in args.block:
        cell, path = item.split("=", 1)
        blocks[cell] = read_def(path, args.nets) if args.block_model == "flat" else None
        log(f"read block {cell}: {path}")
    for item in args.block_power:
        cell, path = item.split("=", 1)
        block_powers[cell] = read_powers(path)
    for cell in blocks:
        if cell not in block_powers:
            fail(f"no --block-power for block {cell}")
    top_powers = read_powers(args.power)
    levels = [top["name"], *blocks]

    summary = {"run": args.run, "design": top["name"], "supply_v": supply, "supply_from": supply_origin, "limit_pct": args.limit_pct,
               "block_model": args.block_model, "sheet_ohm_sq": {k: v[0] for k, v in sheet.items()},
               "cut_ohm": {k: v[0] for k, v in args.cut_ohms.items()},
               "macro_extra_mw": {k: v * 1000 for k, v in macro_extra.items()},
               "inputs": {"def": args.top_def, "blocks": args.block, "power": args.power,
                          "block_power": args.block_power, "sources": args.sources, "cut": args.cut},
               "nets": {}}
    lines, over, cell_drops = [], [], {}
    for net in args.nets:
        layout, counts = build_layout(net, tech, macros, top, blocks, top_powers, block_powers, macro_extra,
                                      supply, cuts, args)
        if net == args.nets[0]:
            check_matching(top, top_powers, blocks, block_powers, counts, args.unmatched_tolerance)
        network = build_network(layout, sheet)
        if args.pin_sources:
            network["sources"] = source_pin_nodes(layout, network)
        drop, stats = solve(network, args.tolerance)
        if args.nodes:
            np.savez_compressed(os.path.join(args.out, f"{net}.nodes.npz"), points=network["points"],
                                label=network["label"], drop=drop, layers=np.array(tech["routing"]))
        figures, text, cell_drops[net] = report_net(layout, network, drop, supply, counts, stats, args, levels)
        summary["nets"][net] = figures
        for name, worst in figures["worst"].items():
            if worst["pct"] > args.limit_pct:
                over.append(f"{net}: {worst['instance']} ({name}) drops {worst['mv']:.2f} mV ({worst['pct']:.2f}%), "
                            f"over the limit of {args.limit_pct}%")
        lines += text
        log("\n".join(text))

    text = compare_signoff(args, summary, supply, cell_drops)
    lines += text
    log("\n".join(text))
    summary["over"] = over
    summary["seconds"] = round(time.time() - start, 1)
    with open(os.path.join(args.out, "summary.json"), "w") as handle:
        json.dump(summary, handle, indent=1)
    verdict = [f"limit {args.limit_pct}% of {supply} V", *(f"FAIL: {line}" for line in over), "FAIL" if over else "PASS"]
    with open(os.path.join(args.out, "report.txt"), "w") as handle:
        handle.write("\n".join([f"run {args.run}", *lines, *verdict]) + "\n")
    return over


def main():
    parser = argparse.ArgumentParser(description="Static drop at every cell pin from the bumps, on the merged supply grids.")
    parser.add_argument("--def", dest="top_def", required=True, help="routed DEF of the top")
    parser.add_argument("--block", action="append", default=[], metavar="CELL=DEF",
                        help="hardened block whose DEF is merged at each of its instances")
    parser.add_argument("--block-power", action="append", default=[], metavar="CELL=TSV")
    parser.add_argument("--block-model", choices=("flat", "pins", "segments", "lumped"), default="flat",
                        help="flat merges each block's grid and cells; the others keep its abstract's supply pins "
                             "and spread its current over them, join none of their segments, or put it on one node")
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--setrc", required=True, help="the kit's layer and via resistances")
    parser.add_argument("--rcx", help="the kit's extraction rules, for layers that setRC.tcl leaves out")
    parser.add_argument("--sheet", action="append", default=[], metavar="LAYER=OHMS",
                        help="sheet (ohm/sq) or per-cut (ohm) resistance in place of the kit's")
    parser.add_argument("--power", required=True, help="per-instance power table of the top")
    parser.add_argument("--macro-power", action="append", default=[], metavar="TOML",
                        help="limits file whose [power] macro_mw is added to each such macro")
    parser.add_argument("--sources", help="configuration with the bump points, power.sources.NET")
    parser.add_argument("--pin-sources", action="store_true", help="hold the DEF's own supply pins at the supply")
    parser.add_argument("--supply", type=float)
    parser.add_argument("--supply-from", help="sign-off drop log that states the supply voltage")
    parser.add_argument("--nets", nargs="+", default=["VDD", "VSS"])
    parser.add_argument("--limit-pct", type=float, default=3.0)
    parser.add_argument("--unmatched-tolerance", type=int, default=0,
                        help="DEF cells other than fill, tap and decap that may be missing from the power tables")
    parser.add_argument("--cut", action="append", default=[], metavar="FILE",
                        help="boxes 'LAYER x1 y1 x2 y2' (um); the part of every wire of that layer inside one is removed")
    parser.add_argument("--compare", action="append", default=[], metavar="NAME=DIR",
                        help="sign-off drop folder whose NET.voltage.csv files are read for comparison")
    parser.add_argument("--tolerance", type=float, default=1e-9, help="largest residual of the solve, relative")
    parser.add_argument("--nodes", action="store_true", help="also write every node's drop (NET.nodes.npz)")
    parser.add_argument("--run", default="", help="name of the run, written into the report")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    try:
        over = run(args)
    except Failure as error:
        print(f"ir_flat: FAIL: {error}", file=sys.stderr)
        sys.exit(1)
    except (OSError, KeyError, ValueError, IndexError, tomllib.TOMLDecodeError) as error:
        print(f"ir_flat: FAIL: {type(error).__name__}: {error}", file=sys.stderr)
        sys.exit(1)
    for line in over:
        print(f"ir_flat: FAIL: {line}", file=sys.stderr)
    if over:
        sys.exit(1)
    log("ir_flat: PASS")


if __name__ == "__main__":
    main()
