#!/usr/bin/env python3
"""REVISION tie pairs of the routed top: each bit must move to the other cell of its pair in metal alone."""

import argparse
import json
import math
import re
import sys
from dataclasses import dataclass, field
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
import check_items as items  # noqa: E402

ORIENTS = ("N", "S", "E", "W", "FN", "FS", "FE", "FW")
ROUTING_KEYS = ("ROUTED", "FIXED", "COVER", "NOSHIELD")


# lef

@dataclass
class Technology:
    order: list = field(default_factory=list)     # (layer, kind) from bottom to top
    width: dict = field(default_factory=dict)     # routing layer -> default width
    spacing: dict = field(default_factory=dict)   # layer -> least spacing
    vias: dict = field(default_factory=dict)      # via -> [(layer, rect)]
    defaults: list = field(default_factory=list)  # names of the DEFAULT vias
    macros: dict = field(default_factory=dict)    # macro -> LEF text
    sizes: dict = field(default_factory=dict)     # macro -> (width, height)


def to_units(value, units):
    return int(round(float(value) * units))


def lef_rects(body, units):
    """(layer, rect) of the LAYER/RECT/POLYGON statements of a LEF block, polygons by their bounding box."""
    shapes, layer = [], None
    for statement in body.split(";"):
        words = statement.split()
        if not words:
            continue
        if words[0] == "LAYER":
            layer = words[1]
        elif words[0] == "RECT" and layer:
            values = [v for v in words[1:] if v != "MASK"]
            x0, y0, x1, y1 = (to_units(v, units) for v in values[-4:])
            shapes.append((layer, (min(x0, x1), min(y0, y1), max(x0, x1), max(y0, y1))))
        elif words[0] == "POLYGON" and layer:
            values = [to_units(v, units) for v in words[1:] if v != "MASK"]
            xs, ys = values[0::2], values[1::2]
            shapes.append((layer, (min(xs), min(ys), max(xs), max(ys))))
    return shapes


def read_technology(paths, units):
    tech = Technology()
    for path in paths:
        text = Path(path).read_text()
        for match in re.finditer(r"^LAYER\s+(\S+)(.*?)^END\s+\1\b", text, re.M | re.S):
            name, body = match.groups()
            kind = re.search(r"^\s*TYPE\s+(\w+)", body, re.M)
            if not kind:
                continue
            tech.order.append((name, kind.group(1)))
            width = re.search(r"^\s*WIDTH\s+([\d.]+)", body, re.M)
            if width:
                tech.width[name] = to_units(width.group(1), units)
            table = re.search(r"SPACINGTABLE.*?WIDTH\s+[\d.]+\s+([\d.]+)", body, re.S)
            spacing = re.search(r"^\s*SPACING\s+([\d.]+)\s*;", body, re.M)
            if table or spacing:
                tech.spacing[name] = to_units((table or spacing).group(1), units)
        for match in re.finditer(r"^VIA\s+(\S+)(\s+DEFAULT)?(.*?)^\s*END\s+\1\b", text, re.M | re.S | re.I):
            name, default, body = match.groups()
            tech.vias[name] = lef_rects(body, units)
            if default:
                tech.defaults.append(name)
        for match in re.finditer(r"^MACRO\s+(\S+)(.*?)^END\s+\1\b", text, re.M | re.S):
            name, body = match.groups()
            size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", body)
            tech.macros[name] = body
            tech.sizes[name] = (to_units(size.group(1), units), to_units(size.group(2), units))
    return tech


def macro_shapes(tech, master, units, cache={}):
    """Pin shapes and use by pin name, and obstruction shapes of a macro, in its own coordinates."""
    if master not in cache:
        body = tech.macros[master]
        pins, uses = {}, {}
        for match in re.finditer(r"^\s*PIN\s+(\S+)(.*?)^\s*END\s+\1\b", body, re.M | re.S):
            ports = re.findall(r"^\s*PORT\b(.*?)^\s*END\b", match.group(2), re.M | re.S)
            pins[match.group(1)] = [shape for port in ports for shape in lef_rects(port, units)]
            use = re.search(r"^\s*USE\s+(\w+)", match.group(2), re.M)
            uses[match.group(1)] = use.group(1) if use else "SIGNAL"
        obstruction = re.search(r"^\s*OBS\b(.*?)^\s*END\b", body, re.M | re.S)
        cache[master] = (pins, uses, lef_rects(obstruction.group(1), units) if obstruction else [])
    return cache[master]


def transform(rect, orient, size, origin):
    """A macro's rect placed with DEF's orientation, the placed box's lower left at the origin."""
    x0, y0, x1, y1 = rect
    width, height = size
    points = []
    for x, y in ((x0, y0), (x1, y1)):
        points.append({
            "N": (x, y), "S": (width - x, height - y), "FN": (width - x, y), "FS": (x, height - y),
            "E": (y, width - x), "W": (height - y, x), "FE": (y, x), "FW": (height - y, width - x),
        }[orient])
    (a, b), (c, d) = points
    return (origin[0] + min(a, c), origin[1] + min(b, d), origin[0] + max(a, c), origin[1] + max(b, d))


# def

@dataclass
class Component:
    name: str
    master: str
    x: int
    y: int
    orient: str
    placed: bool


@dataclass
class Layout:
    units: int
    tracks: dict        # (layer, "X" or "Y") -> (start, count, step)
    components: dict
    net_of: dict        # (instance, pin) -> net
    members: dict       # net -> [(instance, pin)]
    vias: dict          # DEF vias -> [(layer, rect)]
    widths: dict        # non-default rule -> {layer: width}
    rules: dict         # net -> non-default rule
    text: str
    nets_span: tuple    # start and end of the NETS section in the text
    special_span: tuple
    pins_span: tuple
    blockages: list     # (layer, rect)


def unescape(name):
    return name.replace("\\", "")


def section(text, name):
    start = re.search(rf"^{name} \d+ ;", text, re.M)
    if not start:
        return (0, 0)
    end = text.index(f"\nEND {name}", start.end())
    return (start.end(), end)


def def_vias(body):
    vias = {}
    for record in body.split(";"):
        match = re.match(r"\s*-\s+(\S+)(.*)", record, re.S)
        if not match:
            continue
        name, rest = match.groups()
        shapes = []
        for layer, x0, y0, x1, y1 in re.findall(r"\+\s*RECT\s+(\S+)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", rest):
            x0, y0, x1, y1 = int(x0), int(y0), int(x1), int(y1)
            shapes.append((layer, (min(x0, x1), min(y0, y1), max(x0, x1), max(y0, y1))))
        for layer, points in re.findall(r"\+\s*POLYGON\s+(\S+)((?:\s*\(\s*-?\d+\s+-?\d+\s*\))+)", rest):
            values = [int(v) for v in re.findall(r"-?\d+", points)]
            shapes.append((layer, (min(values[0::2]), min(values[1::2]), max(values[0::2]), max(values[1::2]))))
        rule = re.search(r"\+\s*CUTSIZE\s+(\d+)\s+(\d+).*?\+\s*LAYERS\s+(\S+)\s+(\S+)\s+(\S+)"
                         r".*?\+\s*CUTSPACING\s+(\d+)\s+(\d+).*?\+\s*ENCLOSURE\s+(\d+)\s+(\d+)\s+(\d+)\s+(\d+)", rest, re.S)
        if rule:
            cut_x, cut_y, bottom, cut, top, space_x, space_y, bx, by, tx, ty = rule.groups()
            cut_x, cut_y, space_x, space_y = int(cut_x), int(cut_y), int(space_x), int(space_y)
            rows, columns = 1, 1
            rowcol = re.search(r"\+\s*ROWCOL\s+(\d+)\s+(\d+)", rest)
            if rowcol:
                rows, columns = int(rowcol.group(1)), int(rowcol.group(2))
            origin = re.search(r"\+\s*ORIGIN\s+(-?\d+)\s+(-?\d+)", rest)
            ox, oy = (int(origin.group(1)), int(origin.group(2))) if origin else (0, 0)
            offset = re.search(r"\+\s*OFFSET\s+(-?\d+)\s+(-?\d+)\s+(-?\d+)\s+(-?\d+)", rest)
            bo_x, bo_y, to_x, to_y = (int(v) for v in offset.groups()) if offset else (0, 0, 0, 0)
            width = columns * cut_x + (columns - 1) * space_x
            height = rows * cut_y + (rows - 1) * space_y
            left, low = ox - width // 2, oy - height // 2
            for row in range(rows):
                for column in range(columns):
                    x = left + column * (cut_x + space_x)
                    y = low + row * (cut_y + space_y)
                    shapes.append((cut, (x, y, x + cut_x, y + cut_y)))
            shapes.append((bottom, (left - int(bx) + bo_x, low - int(by) + bo_y,
                                    left + width + int(bx) + bo_x, low + height + int(by) + bo_y)))
            shapes.append((top, (left - int(tx) + to_x, low - int(ty) + to_y,
                                 left + width + int(tx) + to_x, low + height + int(ty) + to_y)))
        vias[name] = shapes
    return vias


def read_layout(path, tech_paths):
    text = Path(path).read_text()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    tracks = {}
    for axis, start, count, step, layers in re.findall(r"^TRACKS\s+([XY])\s+(-?\d+)\s+DO\s+(\d+)\s+STEP\s+(\d+)\s+LAYER\s+([^;]+);",
                                                        text, re.M):
        for layer in layers.split():
            tracks[(layer, axis)] = (int(start), int(count), int(step))

    tech = read_technology(tech_paths, units)
    start, end = section(text, "VIAS")
    vias = def_vias(text[start:end])

    widths = {}
    start, end = section(text, "NONDEFAULTRULES")
    for record in text[start:end].split(";"):
        match = re.match(r"\s*-\s+(\S+)", record)
        if match:
            widths[match.group(1)] = {layer: int(width) for layer, width in
                                      re.findall(r"\+\s*LAYER\s+(\S+)\s+WIDTH\s+(\d+)", record)}

    components = {}
    start, end = section(text, "COMPONENTS")
    for match in re.finditer(r"^\s*-\s+(\S+)\s+(\S+)([^;]*);", text[start:end], re.M):
        name, master, rest = match.groups()
        place = re.search(r"\+\s*(PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)", rest)
        if place:
            components[unescape(name)] = Component(unescape(name), master, int(place.group(2)), int(place.group(3)),
                                                   place.group(4), True)
        else:
            components[unescape(name)] = Component(unescape(name), master, 0, 0, "N", False)

    net_of, members, rules = {}, {}, {}
    nets_span = section(text, "NETS")
    for match in re.finditer(r"^\s*-\s+(\S+)((?:\s*\(\s*\S+\s+\S+\s*\))*)([^;]*?)(?=\+\s*ROUTED|;)",
                             text[nets_span[0]:nets_span[1]], re.M):
        net = unescape(match.group(1))
        pins = [(unescape(a), unescape(b)) for a, b in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", match.group(2))]
        members[net] = pins
        for pin in pins:
            net_of[pin] = net
        rule = re.search(r"\+\s*NONDEFAULTRULE\s+(\S+)", match.group(3))
        if rule:
            rules[net] = rule.group(1)

    blockages = []
    start, end = section(text, "BLOCKAGES")
    for record in text[start:end].split(";"):
        layer = re.search(r"-\s+LAYER\s+(\S+)", record)
        if not layer:
            continue
        for box in re.findall(r"RECT\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", record):
            x0, y0, x1, y1 = (int(v) for v in box)
            blockages.append((layer.group(1), (min(x0, x1), min(y0, y1), max(x0, x1), max(y0, y1))))

    layout = Layout(units, tracks, components, net_of, members, vias, widths, rules, text, nets_span,
                    section(text, "SPECIALNETS"), section(text, "PINS"), blockages)
    return layout, tech


def via_shapes(name, layout, tech):
    if name in layout.vias:
        return layout.vias[name]
    return tech.vias.get(name)


def routing_shapes(tokens, layout, tech, special, rule=None):
    """(layer, rect, via) of a net's routing; via is the via's name for its shapes, else None."""
    shapes = []
    position, layer, width, previous, virtual = 0, None, 0, None, False
    count = len(tokens)
    while position < count:
        token = tokens[position]
        if token in ROUTING_KEYS or token == "NEW":
            layer = tokens[position + 1]
            position += 2
            if special and position < count and tokens[position].lstrip("-").isdigit():
                width = int(tokens[position])
                position += 1
            else:
                width = (layout.widths.get(rule, {}).get(layer) if rule else None) or tech.width.get(layer, 0)
            previous, virtual = None, False
        elif token == "+":
            keyword = tokens[position + 1] if position + 1 < count else ""
            if keyword in ("SHAPE", "STYLE", "MASK"):
                position += 3
            elif keyword in ROUTING_KEYS:
                position += 1
            elif special and keyword == "RECT":
                layer = tokens[position + 2]
                values = [int(v) for v in tokens[position + 3:position + 11] if v.lstrip("-").isdigit()]
                x0, y0, x1, y1 = values[:4]
                shapes.append((layer, (min(x0, x1), min(y0, y1), max(x0, x1), max(y0, y1)), None))
                position += 11
            elif special and keyword == "POLYGON":
                layer = tokens[position + 2]
                position += 3
                values = []
                while position < count and tokens[position] == "(":
                    values += [int(tokens[position + 1]), int(tokens[position + 2])]
                    position += 4
                shapes.append((layer, (min(values[0::2]), min(values[1::2]), max(values[0::2]), max(values[1::2])), None))
            else:
                layer, previous = None, None
                position += 2
        elif token == "(":
            x, y = tokens[position + 1], tokens[position + 2]
            extension = None
            if tokens[position + 3] != ")":
                extension = int(tokens[position + 3])
                position += 5
            else:
                position += 4
            x = previous[0] if x == "*" else int(x)
            y = previous[1] if y == "*" else int(y)
            half = width // 2
            point = (x, y, half if extension is None else extension)
            if previous is not None and not virtual and layer and width:
                (ax, ay, ae), (bx, by, be) = sorted([previous, point])
                if ay == by:
                    shapes.append((layer, (ax - ae, ay - half, bx + be, ay + half), None))
                elif ax == bx:
                    (ax, ay, ae), (bx, by, be) = sorted([previous, point], key=lambda p: (p[1], p[0]))
                    shapes.append((layer, (ax - half, ay - ae, ax + half, by + be), None))
            previous, virtual = point, False
        elif token == "RECT":
            values = [int(v) for v in tokens[position + 2:position + 6]]
            if previous is not None and layer:
                x, y = previous[0], previous[1]
                shapes.append((layer, (x + min(values[0], values[2]), y + min(values[1], values[3]),
                                       x + max(values[0], values[2]), y + max(values[1], values[3])), None))
            position += 7
        elif token == "VIRTUAL":
            virtual = True
            position += 1
        elif token == "MASK":
            position += 2
        elif token == "TAPER":
            position += 1
        elif token in ("TAPERRULE", "STYLE"):
            position += 2
        else:
            shapes_of_via = via_shapes(token, layout, tech)
            position += 1
            if position < count and tokens[position] in ORIENTS:
                position += 1
            if shapes_of_via is not None and previous is not None:
                x, y = previous[0], previous[1]
                layers = []
                for via_layer, (x0, y0, x1, y1) in shapes_of_via:
                    shapes.append((via_layer, (x + x0, y + y0, x + x1, y + y1), token))
                    layers.append(via_layer)
                other = [name for name in layers if name != layer and tech.width.get(name)]
                if other:
                    layer = other[0]
                    width = (layout.widths.get(rule, {}).get(layer) if rule else None) or tech.width.get(layer, 0)
    return shapes


def overlaps(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


def distance(a, b):
    dx = max(0, max(a[0], b[0]) - min(a[2], b[2]))
    dy = max(0, max(a[1], b[1]) - min(a[3], b[3]))
    return math.hypot(dx, dy)


def grow(rect, margin):
    return (rect[0] - margin, rect[1] - margin, rect[2] + margin, rect[3] + margin)


def clipped(rect, box):
    return (max(rect[0], box[0]), max(rect[1], box[1]), min(rect[2], box[2]), min(rect[3], box[3]))


def bound(rects):
    return (min(r[0] for r in rects), min(r[1] for r in rects), max(r[2] for r in rects), max(r[3] for r in rects))


def area(rect):
    return (rect[2] - rect[0]) * (rect[3] - rect[1])


def centre_of(rect):
    return ((rect[0] + rect[2]) // 2, (rect[1] + rect[3]) // 2)


def contains(outer, inner):
    return outer[0] <= inner[0] and outer[1] <= inner[1] and inner[2] <= outer[2] and inner[3] <= outer[3]


# shapes around the pairs

@dataclass
class Shape:
    layer: str
    rect: tuple
    net: str      # None for a cell's obstruction, a blockage or an open pin
    what: str     # wire, via, pin or obstruction, for the report
    via: str = None


def collect_shapes(layout, tech, windows, layers):
    """Shapes on the given layers that touch any window: routing of nets and special nets, cells' pins and
    obstructions, ports and routing blockages."""
    reach = (min(w[0] for w in windows), min(w[1] for w in windows), max(w[2] for w in windows), max(w[3] for w in windows))
    found = []

    def keep(layer, rect):
        return layer in layers and overlaps(rect, reach) and any(overlaps(rect, w) for w in windows)

    text = layout.text
    for span, special in ((layout.nets_span, False), (layout.special_span, True)):
        body = text[span[0]:span[1]]
        for match in re.finditer(r"^\s*-\s+(\S+)([^;]*);", body, re.M):
            record = match.group(2)
            routed = re.search(r"\+\s*(ROUTED|FIXED|COVER|NOSHIELD)\b", record)
            if not routed:
                continue
            net = unescape(match.group(1))
            tokens = record[routed.start():].split()
            for layer, rect, via in routing_shapes(tokens, layout, tech, special, layout.rules.get(net)):
                if keep(layer, rect):
                    found.append(Shape(layer, rect, net, "via" if via else "wire", via))

    for component in layout.components.values():
        if not component.placed:
            continue
        if component.master not in tech.macros:
            raise ValueError(f"no LEF view of {component.master} ({component.name})")
        size = tech.sizes[component.master]
        turned = component.orient in ("E", "W", "FE", "FW")
        box = (component.x, component.y, component.x + (size[1] if turned else size[0]),
               component.y + (size[0] if turned else size[1]))
        if not any(overlaps(box, w) for w in windows):
            continue
        pins, _, obstructions = macro_shapes(tech, component.master, layout.units)
        origin = (component.x, component.y)
        for pin, shapes in pins.items():
            net = layout.net_of.get((component.name, pin))
            for layer, rect in shapes:
                placed = transform(rect, component.orient, size, origin)
                if keep(layer, placed):
                    found.append(Shape(layer, placed, net, f"pin {component.name}/{pin}"))
        for layer, rect in obstructions:
            placed = transform(rect, component.orient, size, origin)
            if keep(layer, placed):
                found.append(Shape(layer, placed, None, f"obstruction of {component.name}"))

    body = text[layout.pins_span[0]:layout.pins_span[1]]
    for record in body.split(";"):
        match = re.match(r"\s*-\s+(\S+)\s+\+\s+NET\s+(\S+)", record)
        place = re.search(r"(PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)", record)
        if not match or not place:
            continue
        x, y, orient = int(place.group(2)), int(place.group(3)), place.group(4)
        for layer, x0, y0, x1, y1 in re.findall(r"LAYER\s+(\S+)\s+(?:MASK\s+\d+\s+)?(?:SPACING\s+\d+\s+)?"
                                                r"\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", record):
            rect = transform((int(x0), int(y0), int(x1), int(y1)), orient, (0, 0), (x, y))
            if keep(layer, rect):
                found.append(Shape(layer, rect, unescape(match.group(2)), f"port {unescape(match.group(1))}"))

    for layer, rect in layout.blockages:
        if keep(layer, rect):
            found.append(Shape(layer, rect, None, "routing blockage"))
    return found


# pairs

@dataclass
class Cell:
    component: Component
    pin: str
    net: str
    shapes: list      # pin shapes on the lower layer, placed
    loads: list


def cell_of(layout, tech, name, lower):
    component = layout.components.get(name)
    if component is None or not component.placed or component.master not in tech.macros:
        return None, component
    pins, uses, _ = macro_shapes(tech, component.master, layout.units)
    signal = [pin for pin in pins if uses[pin] == "SIGNAL"]
    if len(signal) != 1:
        return None, component
    pin = signal[0]
    size = tech.sizes[component.master]
    shapes = [transform(rect, component.orient, size, (component.x, component.y))
              for layer, rect in pins[pin] if layer == lower]
    net = layout.net_of.get((name, pin))
    loads = [member for member in layout.members.get(net, []) if member != (name, pin)] if net else []
    return Cell(component, pin, net, shapes, loads), component


def track_positions(layout, layer, axis, low, high):
    if (layer, axis) not in layout.tracks:
        return []
    start, count, step = layout.tracks[(layer, axis)]
    first = max(0, math.ceil((low - start) / step))
    last = min(count - 1, math.floor((high - start) / step))
    return [start + index * step for index in range(first, last + 1)]


def landing_vias(tech, lower, cut, upper):
    """Single-cut default vias from the lower layer to the upper one, as (name, lower, cut, upper) rects."""
    found = []
    for name in tech.defaults:
        shapes = tech.vias.get(name, [])
        by_layer = {}
        for layer, rect in shapes:
            by_layer.setdefault(layer, []).append(rect)
        if len(by_layer.get(cut, [])) == 1 and len(by_layer.get(lower, [])) == 1 and len(by_layer.get(upper, [])) == 1:
            found.append((name, by_layer[lower][0], by_layer[cut][0], by_layer[upper][0]))
    return found


def shifted(rect, x, y):
    return (rect[0] + x, rect[1] + y, rect[2] + x, rect[3] + y)


def segment(a, b, half):
    """Rect of a wire from point a to point b, ends extended by half its width."""
    return (min(a[0], b[0]) - half, min(a[1], b[1]) - half, max(a[0], b[0]) + half, max(a[1], b[1]) + half)


def find_path(bit_net, start, target, shapes, tech, layout, layers, search):
    """Cheapest free Metal2 path from the bit net's via at start to a new Via1 on the target pin.
    Returns (path, None) or (None, blockers of the least blocked candidate)."""
    lower, cut, upper = layers
    width = tech.width[upper]
    half = width // 2
    spacing = tech.spacing.get(upper, width)
    cut_spacing = tech.spacing.get(cut, 0)
    uppers = [s for s in shapes if s.layer == upper and s.net != bit_net]
    cuts = [s for s in shapes if s.layer == cut and s.net != bit_net]
    xv, yv = start
    pin_low = min(min(r[1] for r in target.shapes), yv)
    pin_high = max(max(r[3] for r in target.shapes), yv)
    tracks = track_positions(layout, upper, "Y", pin_low - search, pin_high + search)
    columns = track_positions(layout, upper, "X", min(r[0] for r in target.shapes), max(r[2] for r in target.shapes))
    grid = 5

    ends = []
    for name, bottom, hole, top in landing_vias(tech, lower, cut, upper):
        for pin in target.shapes:
            x_low, x_high = pin[0] - bottom[0], pin[2] - bottom[2]
            y_low, y_high = pin[1] - bottom[1], pin[3] - bottom[3]
            if x_low > x_high or y_low > y_high:
                continue
            xs = [x for x in columns if x_low <= x <= x_high]
            centre = (x_low + x_high) // 2 // grid * grid
            xs += [] if xs else [max(x_low, min(x_high, centre))]
            for x in xs:
                ends.append((name, bottom, hole, top, x, y_low, y_high, x in columns))

    # The bit net's own shapes at the cut via stay, so the new wire joins them
    # in one rect: a narrow stub beside a wider landing leaves a notch.
    names = {name for name, *_ in landing_vias(tech, lower, cut, upper)}
    reach = half + spacing
    near = (xv - reach, yv - reach, xv + reach, yv + reach)
    kept = [clipped(s.rect, near) for s in shapes
            if s.layer == upper and s.net == bit_net and overlaps(s.rect, near)
            and not (s.via in names and centre_of(s.rect) == start)]

    best, least = None, None
    for track in tracks:
        joint = bound([segment((xv, yv), (xv, track), half)] + kept)
        for name, bottom, hole, top, xe, y_low, y_high, on_column in ends:
            ye = max(y_low, min(y_high, track))
            run = segment((xv, track), (xe, track), half)
            last = segment((xe, track), (xe, ye), half)
            pad = shifted(top, xe, ye)
            landing = bound([pad, clipped(last if ye != track else run, grow(pad, spacing))])
            rects = [joint, run, last, landing]
            hole_rect = shifted(hole, xe, ye)
            blockers = [s for s in uppers if any(distance(r, s.rect) < spacing for r in rects)]
            blockers += [s for s in cuts if distance(hole_rect, s.rect) < cut_spacing]
            length = abs(track - yv) + abs(xe - xv) + abs(ye - track)
            cost = (0 if on_column else 1, length, area(landing))
            if not blockers:
                if best is None or cost < best[0]:
                    best = (cost, dict(track=track, x_from=xv, x_to=xe, via=name, via_at=(xe, ye), rects=rects,
                                       on_column=on_column))
            elif least is None or (len(blockers), length) < least[0]:
                least = ((len(blockers), length), track, blockers)
    if best:
        return best[1], None
    return None, least


def describe_shape(shape, units):
    x0, y0, x1, y1 = (v / units for v in shape.rect)
    owner = f"net {shape.net}" if shape.net else "no net"
    return f"{shape.layer} {shape.what} of {owner} at ({x0:.3f}, {y0:.3f})-({x1:.3f}, {y1:.3f})"


def study(layout, tech, args):
    """Per bit: its cells, the driving one, and the free path or what takes it."""
    names = [name for name, kind in tech.order]
    upper = args.layer
    index = names.index(upper)
    cut = names[index - 1]
    lower = names[index - 2]
    layers = (lower, cut, upper)
    units = layout.units
    margin = to_units(args.search, units)

    bits = []
    windows = []
    for bit in range(args.bits):
        entry = {"bit": bit, "cells": {}, "missing": []}
        for role in ("high", "low"):
            name = args.cell.format(bit=bit, role=role)
            cell, component = cell_of(layout, tech, name, lower)
            if cell is None:
                entry["missing"].append(name)
            else:
                entry["cells"][role] = cell
                size = tech.sizes[component.master]
                windows.append(grow((component.x, component.y, component.x + size[0], component.y + size[1]), margin))
        bits.append(entry)

    shapes = collect_shapes(layout, tech, windows, set(layers)) if windows else []
    for entry in bits:
        cells = entry["cells"]
        if entry["missing"]:
            continue
        driving = [role for role, cell in cells.items() if cell.loads]
        entry["driving"] = driving
        if len(driving) != 1:
            continue
        source = cells[driving[0]]
        target = cells["low" if driving[0] == "high" else "high"]
        entry["source"], entry["target"] = source, target
        pair_box = grow((min(c.component.x for c in cells.values()), min(c.component.y for c in cells.values()),
                         max(c.component.x + tech.sizes[c.component.master][0] for c in cells.values()),
                         max(c.component.y + tech.sizes[c.component.master][1] for c in cells.values())),
                        to_units(1, units))
        # the pair's own reservation is no obstacle to its flip
        local = [s for s in shapes if not (s.what == "routing blockage" and contains(pair_box, s.rect))]
        local = [s for s in local if s.what != f"pin {target.component.name}/{target.pin}"]
        own = [s for s in local if s.net == source.net]
        entry["vias"] = [s for s in own if s.layer == cut and any(overlaps(s.rect, r) for r in source.shapes)]
        entry["lower_wires"] = [s for s in own if s.layer == lower and s.what == "wire"
                                and any(overlaps(s.rect, r) for r in source.shapes)]
        entry["open_wires"] = [s for s in local if target.net and s.net == target.net and s.what in ("wire", "via")]
        results = []
        for via in entry["vias"]:
            start = ((via.rect[0] + via.rect[2]) // 2, (via.rect[1] + via.rect[3]) // 2)
            path, least = find_path(source.net, start, target, local, tech, layout, layers, margin)
            results.append((start, path, least))
        entry["results"] = results
    return bits, layers


def centre(rects, units):
    x = (min(r[0] for r in rects) + max(r[2] for r in rects)) / 2 / units
    y = (min(r[1] for r in rects) + max(r[3] for r in rects)) / 2 / units
    return f"({x:.3f}, {y:.3f})"


def judge(bits, layers, layout, args, report):
    units = layout.units
    lower, cut, upper = layers
    free = {}
    for entry in bits:
        bit = entry["bit"]
        if entry["missing"]:
            report.item(False, f"bit {bit}: no placed cell {' nor '.join(entry['missing'])}, "
                               "so the bit has no pair of its own")
            continue
        cells = entry["cells"]
        if len(entry["driving"]) != 1:
            if entry["driving"]:
                text = "both cells drive loads"
            else:
                text = "neither cell drives a load, so the bit has no pair of its own"
            nets = ", ".join(f"{c.component.name} on {c.net}" for c in cells.values())
            report.item(False, f"bit {bit}: {text} ({nets})")
            continue
        source, target = entry["source"], entry["target"]
        role = "high" if source is cells["high"] else "low"
        pins = (f"{source.component.name.rsplit('.', 1)[-1]} {source.pin} {centre(source.shapes, units)} "
                f"drives {source.net}, {target.component.name.rsplit('.', 1)[-1]} {target.pin} "
                f"{centre(target.shapes, units)} open")
        if not entry["vias"]:
            report.item(False, f"bit {bit}: {pins}; no {cut} of the bit net on {source.pin}, so no cut frees it")
            continue
        if entry["lower_wires"]:
            report.item(False, f"bit {bit}: {pins}; the bit net reaches {source.pin} on {lower} wires, "
                               f"so cutting its {cut} does not free the pin")
            continue
        if entry["open_wires"]:
            report.item(False, f"bit {bit}: {pins}; the open net {target.net} is routed")
            continue
        passed = [(start, path) for start, path, _ in entry["results"] if path]
        if passed:
            start, path = passed[0]
            x0, x1 = sorted((path["x_from"], path["x_to"]))
            report.item(True, f"bit {bit}: {pins}; {cut} at ({start[0] / units:.3f}, {start[1] / units:.3f}); "
                              f"free {upper} track y = {path['track'] / units:.3f} from x {x0 / units:.3f} "
                              f"to {x1 / units:.3f}, new {path['via']} at "
                              f"({path['via_at'][0] / units:.3f}, {path['via_at'][1] / units:.3f})")
            free[bit] = dict(track=path["track"], x_from=path["x_from"], x_to=path["x_to"],
                             source=[min(r[0] for r in source.shapes), max(r[2] for r in source.shapes)],
                             target=[min(r[0] for r in target.shapes), max(r[2] for r in target.shapes)],
                             low=min(min(r[1] for r in source.shapes), min(r[1] for r in target.shapes)),
                             high=max(max(r[3] for r in source.shapes), max(r[3] for r in target.shapes)),
                             role=role, start=list(start), via=path["via"], via_at=list(path["via_at"]),
                             driving=[source.component.name, source.pin, source.net],
                             open=[target.component.name, target.pin, target.net],
                             rects=[list(r) for r in path["rects"]])
            continue
        least = [least for _, _, least in entry["results"] if least]
        if not least:
            report.item(False, f"bit {bit}: {pins}; no {upper} track within {args.search} um of the pins")
            continue
        _, track, blockers = min(least, key=lambda item: item[0])
        nets = sorted({s.net or s.what for s in blockers})
        shapes = "1 shape" if len(blockers) == 1 else f"{len(blockers)} shapes"
        report.item(False, f"bit {bit}: {pins}; every {upper} track between the pins is taken, the least taken "
                           f"(y = {track / units:.3f}) by {shapes} of {', '.join(nets[:4])}"
                           f"{' and more' if len(nets) > 4 else ''}, such as {describe_shape(blockers[0], units)}")
    return free


def block(layout, free, args, units):
    """A copy of the DEF with a wire of a new net across one bit's free track."""
    if not free:
        raise SystemExit("no bit has a free track to take")
    bit = args.bit if args.bit is not None else min(free)
    if bit not in free:
        raise SystemExit(f"bit {bit} has no free track to take")
    path = free[bit]
    source, target = path["source"], path["target"]
    if source[1] <= target[0]:
        x = (source[1] + target[0]) // 2
    elif target[1] <= source[0]:
        x = (target[1] + source[0]) // 2
    else:
        raise SystemExit(f"bit {bit}: the pins overlap in x, no wire can part them")
    reach = to_units(args.search, units) + 1000
    x -= x % 5
    low, high = path["low"] - reach, path["high"] + reach
    text = layout.text
    end = layout.nets_span[1]
    count = re.search(r"^NETS (\d+) ;", text, re.M)
    record = f"\n    - {args.block_net} + USE SIGNAL\n      + ROUTED {args.layer} ( {x} {low} ) ( {x} {high} ) ;"
    copy = (text[:count.start()] + f"NETS {int(count.group(1)) + 1} ;" + text[count.end():end] + record + text[end:])
    Path(args.output).write_text(copy)
    print(f"blocked bit {bit}: {args.layer} wire of net {args.block_net} at x = {x / units:.3f} "
          f"from y = {low / units:.3f} to {high / units:.3f}, across the free track at y = {path['track'] / units:.3f}")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True, help="routed DEF of the top")
    parser.add_argument("--lef", action="append", default=[], help="technology and cell LEFs")
    parser.add_argument("--bits", type=int, default=16, help="REVISION bits held by tie pairs")
    parser.add_argument("--cell", default="u_cfg_regs.u_revision.g_bit[{bit}].u_{role}",
                        help="name of a bit's tie cell, with {bit} and {role} (high or low)")
    parser.add_argument("--layer", default="Metal2", help="layer of the new wire, above the cut over the pins")
    parser.add_argument("--search", type=float, default=2.0, help="um above and below the pins searched for a track")
    parser.add_argument("--report", help="JSON of the free tracks by bit")
    parser.add_argument("--block", dest="output", help="write a copy of the DEF with one bit's free track taken")
    parser.add_argument("--bit", type=int, help="bit whose track --block takes, the lowest free one by default")
    parser.add_argument("--block-net", default="revision_block", help="net of the wire that --block adds")
    args = parser.parse_args()

    if args.output:
        layout, tech = read_layout(args.def_file, args.lef)
        bits, layers = study(layout, tech, args)
        report = items.Report("revision_pairs")
        free = judge(bits, layers, layout, args, report)
        block(layout, free, args, layout.units)
        return

    def body(report):
        layout, tech = read_layout(args.def_file, args.lef)
        report.design = re.search(r"^DESIGN (\S+)", layout.text, re.M).group(1)
        bits, layers = study(layout, tech, args)
        free = judge(bits, layers, layout, args, report)
        if args.report:
            Path(args.report).write_text(json.dumps({str(bit): path for bit, path in free.items()}, indent=1) + "\n")

    items.run("revision_pairs", body)


if __name__ == "__main__":
    main()
