"""Readers for the gate-level Verilog, LEF and DEF files of the layout flow."""

import re
from dataclasses import dataclass, field


def natural_key(name):
    return [int(part) if part.isdigit() else part for part in re.split(r"(\d+)", name)]


def read_settings(path):
    """Read the `set NAME VALUE` lines of a flow settings file."""
    settings = {}
    text = open(path).read()
    for match in re.finditer(r"^set\s+(\w+)\s+(\{[^}]*\}|\"[^\"]*\"|\S+)", text, re.M):
        name, value = match.groups()
        if value[0] in "{\"":
            value = value[1:-1]
        settings[name] = " ".join(value.split())
    return settings


def setting_list(settings, name):
    return settings[name].split()


def setting_float(settings, name):
    return float(settings[name])


# lef

@dataclass
class Macro:
    name: str
    width: float
    height: float
    kind: str
    pins: dict = field(default_factory=dict)        # pin -> direction
    pin_boxes: dict = field(default_factory=dict)   # pin -> (layer, x0, y0, x1, y1)


def read_lef(paths, macros=None):
    macros = {} if macros is None else macros
    for path in paths:
        text = open(path).read()
        for match in re.finditer(r"^MACRO (\S+)(.*?)^END \1", text, re.M | re.S):
            name, body = match.groups()
            size = re.search(r"SIZE ([\d.]+) BY ([\d.]+)", body)
            kind = re.search(r"CLASS (\w+)", body)
            macro = Macro(name, float(size.group(1)), float(size.group(2)), kind.group(1))
            for pin in re.finditer(r"^\s*PIN (\S+)(.*?)^\s*END \1", body, re.M | re.S):
                pin_name, pin_body = pin.groups()
                direction = re.search(r"DIRECTION (\w+)", pin_body)
                macro.pins[pin_name] = direction.group(1) if direction else "INOUT"
                shape = re.search(r"LAYER (\S+) ;\s*RECT ([-\d. ]+) ;", pin_body)
                if shape:
                    box = [float(v) for v in shape.group(2).split()]
                    macro.pin_boxes[pin_name] = (shape.group(1), *box)
            macros[name] = macro
    return macros


def read_lef_layers(path):
    """Routing layers in order, with their direction."""
    text = open(path).read()
    layers = []
    for match in re.finditer(r"^LAYER (\S+)(.*?)^END \1", text, re.M | re.S):
        name, body = match.groups()
        if re.search(r"TYPE\s+ROUTING", body):
            direction = re.search(r"DIRECTION\s+(\w+)", body)
            layers.append((name, direction.group(1) if direction else ""))
    return layers


# gate-level verilog

@dataclass
class Netlist:
    module: str
    ports: dict      # name -> (direction, msb, lsb) or (direction, None, None)
    instances: dict  # name -> master
    pins: dict       # instance -> {pin: [bit nets]}


def _strip_comments(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    return re.sub(r"//[^\n]*", " ", text)


_TOKEN = re.compile(r"\\\S+|[A-Za-z_][\w$]*|\d+'[bhdoBHDO][0-9a-fA-FxXzZ_]+|\d+|\S")


def _tokens(text):
    for token in _TOKEN.findall(text):
        yield token[1:] if token.startswith("\\") else token


def read_netlist(path, top=None):
    """Read a flat gate-level netlist as written by synthesis."""
    text = _strip_comments(open(path).read())
    modules = {}
    for match in re.finditer(r"\bmodule\s+(\\?\S+?)\s*[(;](.*?)\bendmodule\b", text, re.S):
        modules[match.group(1).lstrip("\\")] = match.group(2)
    if top is None:
        top = list(modules)[-1]
    body = modules[top]
    ports = {}
    for match in re.finditer(r"\b(input|output|inout)\s+(?:wire\s+)?(\[\s*(\d+)\s*:\s*(\d+)\s*\])?\s*([^;]+);", body):
        direction, _, msb, lsb, names = match.groups()
        for name in names.split(","):
            name = name.strip().lstrip("\\")
            ports[name] = (direction, int(msb) if msb else None, int(lsb) if lsb else None)
    instances = {}
    pins = {}
    for statement in body.split(";"):
        tokens = list(_tokens(statement))
        if len(tokens) < 4 or tokens[0] in ("input", "output", "inout", "wire", "assign", "reg"):
            continue
        if tokens[2] != "(" or tokens[3] != ".":
            continue
        master, name = tokens[0], tokens[1]
        instances[name] = master
        connections = {}
        position = 3
        while position < len(tokens) and tokens[position] == ".":
            pin = tokens[position + 1]
            depth = 0
            position += 2
            expression = []
            while position < len(tokens):
                token = tokens[position]
                if token == "(":
                    depth += 1
                    if depth == 1:
                        position += 1
                        continue
                if token == ")":
                    depth -= 1
                    if depth == 0:
                        position += 1
                        break
                expression.append(token)
                position += 1
            connections[pin] = _bits(expression)
            if position < len(tokens) and tokens[position] == ",":
                position += 1
        pins[name] = connections
    return Netlist(top, ports, instances, pins)


def _bits(expression):
    """Nets of a connection, most significant first; constants and empty pins give None."""
    bits = []
    index = 0
    items = [t for t in expression if t not in ("{", "}")]
    while index < len(items):
        token = items[index]
        if token == ",":
            index += 1
            continue
        if index + 3 < len(items) and items[index + 1] == "[" and items[index + 3] == "]":
            bits.append(f"{token}[{items[index + 2]}]")
            index += 4
        elif re.match(r"\d+'", token):
            bits.append(None)
            index += 1
        else:
            bits.append(token)
            index += 1
    return bits


# def

@dataclass
class Component:
    name: str
    master: str
    status: str
    x: float
    y: float
    orient: str


@dataclass
class Pin:
    name: str
    net: str
    direction: str
    layer: str
    x: float
    y: float


@dataclass
class Design:
    name: str
    units: int
    die: tuple
    components: dict
    pins: dict
    nets: dict       # net -> list of (instance or "PIN", pin)
    rows: list
    regions: dict    # region -> list of boxes
    groups: dict     # group -> (region, [patterns])
    blockages: list  # (kind, box)


def _unescape(name):
    return name.replace("\\", "")


def read_def(path):
    text = open(path).read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    scale = 1.0 / units
    die_values = [float(v) * scale for v in re.findall(r"-?\d+", re.search(r"DIEAREA(.*?);", text, re.S).group(1))]
    die = (min(die_values[0::2]), min(die_values[1::2]), max(die_values[0::2]), max(die_values[1::2]))
    name = re.search(r"^DESIGN (\S+)", text, re.M).group(1)

    components = {}
    section = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.M | re.S)
    for record in section.group(1).split(";") if section else []:
        match = re.match(r"\s*-\s+(\S+)\s+(\S+)", record)
        if not match:
            continue
        place = re.search(r"\+\s+(PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)", record)
        if place:
            status, x, y, orient = place.group(1), int(place.group(2)) * scale, int(place.group(3)) * scale, place.group(4)
        else:
            status, x, y, orient = "UNPLACED", 0.0, 0.0, "N"
        components[_unescape(match.group(1))] = Component(_unescape(match.group(1)), match.group(2), status, x, y, orient)

    pins = {}
    section = re.search(r"^PINS \d+ ;(.*?)^END PINS", text, re.M | re.S)
    for record in section.group(1).split(";") if section else []:
        match = re.match(r"\s*-\s+(\S+)\s+\+\s+NET\s+(\S+)", record)
        if not match:
            continue
        direction = re.search(r"DIRECTION (\w+)", record)
        layer = re.search(r"LAYER (\S+)", record)
        place = re.search(r"(PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", record)
        x, y = (int(place.group(2)) * scale, int(place.group(3)) * scale) if place else (None, None)
        pins[_unescape(match.group(1))] = Pin(_unescape(match.group(1)), _unescape(match.group(2)),
                                              direction.group(1) if direction else "",
                                              layer.group(1) if layer else "", x, y)

    nets = {}
    section = re.search(r"^NETS \d+ ;(.*?)^END NETS", text, re.M | re.S)
    for record in section.group(1).split(";") if section else []:
        match = re.match(r"\s*-\s+(\S+)", record)
        if not match:
            continue
        head = record.split("+")[0]
        nets[_unescape(match.group(1))] = [(_unescape(a), _unescape(b))
                                           for a, b in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head)]

    rows = []
    for match in re.finditer(r"^ROW (\S+) (\S+) (-?\d+) (-?\d+) (\w+) DO (\d+) BY (\d+) STEP (\d+) (\d+)", text, re.M):
        rows.append((match.group(2), int(match.group(3)) * scale, int(match.group(4)) * scale,
                     int(match.group(6)), int(match.group(7)), int(match.group(8)) * scale, match.group(5)))

    regions = {}
    section = re.search(r"^REGIONS \d+ ;(.*?)^END REGIONS", text, re.M | re.S)
    for record in section.group(1).split(";") if section else []:
        match = re.match(r"\s*-\s+(\S+)", record)
        if match:
            boxes = re.findall(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", record)
            regions[match.group(1)] = [tuple(int(v) * scale for v in box) for box in boxes]

    groups = {}
    section = re.search(r"^GROUPS \d+ ;(.*?)^END GROUPS", text, re.M | re.S)
    for record in section.group(1).split(";") if section else []:
        match = re.match(r"\s*-\s+(\S+)((?:\s+[^+\s]+)*)\s*(?:\+\s+REGION\s+(\S+))?", record.strip() and record)
        if match:
            region = re.search(r"REGION\s+(\S+)", record)
            members = [_unescape(m) for m in match.group(2).split()]
            groups[match.group(1)] = (region.group(1) if region else None, members)

    blockages = []
    section = re.search(r"^BLOCKAGES \d+ ;(.*?)^END BLOCKAGES", text, re.M | re.S)
    for record in section.group(1).split(";") if section else []:
        kind = re.search(r"-\s+(PLACEMENT|LAYER\s+\S+)", record)
        box = re.search(r"RECT\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", record)
        if kind and box:
            blockages.append((kind.group(1), tuple(int(v) * scale for v in box.groups())))

    return Design(name, units, die, components, pins, nets, rows, regions, groups, blockages)


def net_tables(design):
    loads, net_of = {}, {}
    for net, pins in design.nets.items():
        for instance, pin in pins:
            net_of[(instance, pin)] = net
            loads.setdefault(net, []).append((instance, pin))
    return loads, net_of


def reached(design, loads, net_of, net):
    """Pins that a net reaches, through buffers, inverters and delay cells."""
    found, todo, visited = [], [net], set()
    while todo:
        current = todo.pop()
        if current in visited:
            continue
        visited.add(current)
        for instance, pin in loads.get(current, []):
            if instance != "PIN" and pin == "A" and re.match(r"sg13g2_(buf|inv|dlygate)", design.components[instance].master):
                output = net_of.get((instance, "X")) or net_of.get((instance, "Y"))
                if output:
                    todo.append(output)
            else:
                found.append((instance, pin))
    return found
