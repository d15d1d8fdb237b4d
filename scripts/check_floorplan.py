#!/usr/bin/env python3
"""Hold a placed DEF and the flow's settings to the floorplan and scan targets of its level."""

import argparse
import fnmatch
import re
import sys
import tomllib
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
import check_items  # noqa: E402
import check_strip  # noqa: E402
import check_utilization  # noqa: E402
import readers  # noqa: E402
from scan import Tracer  # noqa: E402

ROW_HEIGHT = 3.78
EDGE = 2.0
MACRO_ORIENTS = {"N": "R0", "FS": "MX"}
STRIP_STEP = 100.0


class Check:
    """Items pass or fail; a failing item whose key stands in the pending list is reported open."""

    def __init__(self, level, pending):
        self.prefix = f"floorplan_{level}_"
        self.pending = {key for key in pending if key.startswith(self.prefix)}
        self.failures = 0
        self.open = set()

    def item(self, ok, text, key=None):
        name = self.prefix + key if key else None
        if ok:
            print("pass  " + text)
        elif name in self.pending:
            print(f"open  {text} ({name})")
            self.open.add(name)
        else:
            print("FAIL  " + text)
            self.failures += 1

    def finish(self):
        for name in sorted(self.pending - self.open):
            self.item(False, f"pending row {name} covers nothing that fails, so it must go")


def read_pending(path):
    keys = set()
    if Path(path).exists():
        for line in Path(path).read_text().splitlines():
            if line.strip() and not line.startswith("#"):
                keys.add(line.split()[0])
    return keys


def box_of(component, lef):
    macro = lef[component.master]
    width, height = (macro.height, macro.width) if component.orient in ("E", "W", "FE", "FW") else (macro.width, macro.height)
    return (component.x, component.y, component.x + width, component.y + height)


def overlap(a, b):
    return min(a[2], b[2]) - max(a[0], b[0]) > 1e-3 and min(a[3], b[3]) - max(a[1], b[1]) > 1e-3


def core_of(design):
    left = min(row[1] for row in design.rows)
    low = min(row[2] for row in design.rows)
    right = max(row[1] + row[3] * row[5] for row in design.rows)
    high = max(row[2] for row in design.rows) + ROW_HEIGHT
    return (left, low, right, high)


def port_bits(design, patterns):
    names = []
    for name in design.pins:
        base = re.sub(r"\[\d+\]$", "", name)
        if any(fnmatch.fnmatchcase(base, pattern) for pattern in patterns):
            names.append(name)
    return names


def check_common(check, settings, design, lef, limits, tech):
    unplaced = [c.name for c in design.components.values() if c.status == "UNPLACED"]
    check.item(not unplaced, f"every instance placed ({len(design.components)} instances, {len(unplaced)} unplaced)")

    macros = [c for c in design.components.values() if lef.get(c.master) and lef[c.master].kind == "BLOCK"]
    for macro in macros:
        check.item(macro.orient in MACRO_ORIENTS and macro.status == "FIXED",
                   f"macro {macro.name} fixed in R0 or MX ({macro.status} {macro.orient})")

    # keep-outs: no cell on a macro or in its halo
    halo_x, halo_y = (float(v) for v in settings["MACRO_HALO"].split())
    keepouts = [(m.name, (b[0] - halo_x, b[1] - halo_y, b[2] + halo_x, b[3] + halo_y))
                for m in macros for b in [box_of(m, lef)]]
    intruders = []
    for component in design.components.values():
        macro = lef.get(component.master)
        if macro is None or macro.kind != "CORE" or component.status == "UNPLACED":
            continue
        cell = box_of(component, lef)
        for name, keepout in keepouts:
            if overlap(cell, keepout):
                intruders.append((component.name, name))
                break
    check.item(not intruders, f"no cell inside a macro halo of {halo_x} x {halo_y} um"
               + (f" ({len(intruders)}, such as {intruders[0][0]} at {intruders[0][1]})" if intruders else ""))

    # routing layers against the specification's limits
    routing = limits.get("routing", {})
    check.item(settings["MAX_ROUTING_LAYER"] == routing.get("top_layer"),
               f"signal routing up to {settings['MAX_ROUTING_LAYER']} (limit {routing.get('top_layer')})")
    check.item(settings["TOP_SUPPLY_LAYER"] == routing.get("top_supply_layer"),
               f"supply up to {settings['TOP_SUPPLY_LAYER']} (limit {routing.get('top_supply_layer')})")
    layers = [name for name, _ in readers.read_lef_layers(tech)]
    top_signal = layers.index(settings["MAX_ROUTING_LAYER"])
    high_pins = [p.name for p in design.pins.values() if p.layer in layers and layers.index(p.layer) > top_signal
                 and p.net not in (settings["POWER_NET"], settings["GROUND_NET"], settings.get("SWITCHED_NET"))]

    check.item(not high_pins, f"signal pins at or below {settings['MAX_ROUTING_LAYER']}"
               + (f" ({len(high_pins)} above, such as {high_pins[0]})" if high_pins else ""))
    supplies = {settings["POWER_NET"], settings["GROUND_NET"], settings.get("SWITCHED_NET")} - {None}
    supply_pins = [p for p in design.pins.values() if p.net in supplies]
    check.item(bool(supply_pins) and all(p.layer == settings["TOP_SUPPLY_LAYER"] for p in supply_pins),
               f"supply pins on {settings['TOP_SUPPLY_LAYER']} ({len(supply_pins)} pins)")
    return macros


def check_pins_on_edge(check, design, names, edge, low=None, high=None, label=""):
    die = design.die
    wrong = []
    for name in names:
        pin = design.pins[name]
        if pin.x is None:
            wrong.append(name)
            continue
        position = {"top": (pin.y, die[3]), "bottom": (pin.y, die[1]), "left": (pin.x, die[0]), "right": (pin.x, die[2])}[edge]
        along = pin.x if edge in ("top", "bottom") else pin.y
        if abs(position[0] - position[1]) > EDGE or (low is not None and not low - EDGE <= along <= high + EDGE):
            wrong.append(name)
    span = f" within {low:.0f} to {high:.0f} um" if low is not None else ""
    check.item(names and not wrong, f"{len(names)} pins {label} on the {edge} edge{span}"
               + (f" ({len(wrong)} elsewhere, such as {wrong[0]})" if wrong else ""))


def check_group(check, settings, design, lef, macros, classes):
    core = core_of(design)
    check.item(abs(design.die[3] - design.die[1] - float(settings["DIE_HEIGHT"])) < 0.01,
               f"die height {design.die[3] - design.die[1]:.2f} um (plan {settings['DIE_HEIGHT']})")

    # east column, clear of the east core edge by the routing channel
    column = sorted(macros, key=lambda m: m.y)
    channel_width = float(settings.get("MACRO_EAST_CHANNEL", "0"))
    column_x = core[2] - channel_width
    east = [abs(box_of(m, lef)[2] - column_x) < 0.01 for m in column]
    check.item(all(east), f"{len(column)} macros flush with x = {column_x:.2f} um, {channel_width:g} um inside the east core edge")
    minimum = float(settings["MIN_PIN_CHANNEL"])
    if settings.get("COLUMN_PAIRS", "1") != "0":
        # facing pairs, an odd last macro in R0
        for lower, upper in zip(column[0::2], column[1::2]):
            channel = box_of(upper, lef)[1] - box_of(lower, lef)[3]
            check.item(lower.orient == "FS" and upper.orient == "N" and channel >= minimum,
                       f"pair {lower.name} (MX) and {upper.name} (R0) share a pin channel of {channel:.1f} um (at least {minimum:.0f})")
        singles = [column[-1]] if len(column) % 2 else []
    else:
        singles = column
    for macro in singles:
        below = [m for m in column if box_of(m, lef)[3] <= box_of(macro, lef)[1]]
        floor = max((box_of(m, lef)[3] for m in below), default=core[1])
        room = box_of(macro, lef)[1] - floor
        check.item(macro.orient == "N" and room >= minimum,
                   f"{macro.name} in R0 with {room:.1f} um for its pins below it (at least {minimum:.0f})")

    # utilization as the specification counts it, without fill and decap cells
    halo = tuple(float(v) for v in settings["MACRO_HALO"].split())
    _, _, free, cells = check_utilization.measure(design, lef, classes, halo)
    target = float(settings["CORE_UTILIZATION"])
    check.item(cells / free * 100 <= target, key="utilization", text=f"utilization {cells / free * 100:.1f}% of {free:.0f} um2 free core"
               f" (cells {cells:.0f} um2, target {target:.0f}%)")

    # read-data flops in the pin channel of their macro, through any buffers that repair added
    scan_masters = set(settings["SCAN_FLOPS"].split()[1::2])
    loads, net_of = readers.net_tables(design)
    far = []
    count = 0
    for macro in macros:
        box = box_of(macro, lef)
        pin_edge = box[3] if macro.orient == "FS" else box[1]
        outputs = {net_of[(macro.name, pin)] for pin in lef[macro.master].pins
                   if "DOUT" in pin and (macro.name, pin) in net_of}
        for net in outputs:
            for instance, pin in readers.reached(design, loads, net_of, net):
                if pin == "D" and design.components[instance].master in scan_masters:
                    count += 1
                    if abs(design.components[instance].y - pin_edge) > float(settings["MACRO_CHANNEL"]) / 2:
                        far.append(instance)
    check.item(count > 0 and not far, f"{count} read-data flops within half a channel of their macro's pins"
               + (f" ({len(far)} farther, such as {far[0]})" if far else ""))

    # pin sides
    middle = settings["PIN_NORTH_MIDDLE"]
    pin = design.pins[middle]
    centre = (design.die[0] + design.die[2]) / 2
    check.item(abs(pin.y - design.die[3]) < EDGE and abs(pin.x - centre) < 0.02 * (design.die[2] - design.die[0]),
               f"{middle} at the middle of the north edge ({pin.x:.1f}, {pin.y:.1f})")
    north = [p for p in port_bits(design, settings["PINS_NORTH"].split()) if p != middle]
    south = port_bits(design, settings["PINS_SOUTH"].split())
    check_pins_on_edge(check, design, north, "top", label="of " + settings["PINS_NORTH"])
    check_pins_on_edge(check, design, south, "bottom", label="of " + settings["PINS_SOUTH"])


def check_top(check, settings, design, lef, macros, classes):
    core = core_of(design)
    width, height = design.die[2] - design.die[0], design.die[3] - design.die[1]
    limit = float(settings["MAX_AREA_MM2"])
    check.item(width * height / 1e6 <= limit, key="outline", text=f"outline {width:.0f} x {height:.0f} um, {width * height / 1e6:.2f} mm2 (at most {limit})")
    aspect, tolerance = (float(v) for v in settings["ASPECT_RATIO"].split())
    check.item(abs(width / height - aspect) <= tolerance, key="aspect", text=f"aspect ratio {width / height:.2f}:1 ({aspect}:1 within {tolerance})")

    block = lef[settings["BLOCK_MASTER"]]
    south = float(settings["BLOCK_MARGIN_SOUTH"])
    west = float(settings["BLOCK_MARGIN_WEST"])
    channel = float(settings["BLOCK_CHANNEL"])
    for index, name in enumerate(settings["BLOCK_INSTANCES"].split()):
        component = design.components.get(name)
        x = west + index * (block.width + channel)
        ok = component is not None and component.orient == "N" and abs(component.x - x) < 0.01 and abs(component.y - south) < 0.01
        check.item(ok, f"{name} in R0 at ({x:.2f}, {south:.2f})")

    memories = [m for m in macros if m.master == settings["STRIP_MACRO"]]
    check.item(len(memories) == 2 and all(m.orient == "N" and abs(box_of(m, lef)[3] - core[3]) < 0.01 for m in memories),
               f"{len(memories)} hit-buffer memories against the north edge, pins to the south")

    # strip windows, stepped along the strip
    strip_low = south + block.height
    window = float(settings["STRIP_WINDOW"])
    halo = tuple(float(v) for v in settings["MACRO_HALO"].split())
    found = check_strip.windows(design, lef, classes, halo, settings["BLOCK_MASTER"], window, STRIP_STEP)
    print("note  strip utilization by window: " + ", ".join(f"{int(left)}: {percent:.0f}%"
                                                            for left, _, percent, _, _ in found if left % window < 1))
    worst = max((percent, left) for left, _, percent, _, _ in found)
    check.item(worst[0] <= float(settings["STRIP_WINDOW_UTILIZATION"]), key="strip", text=
               f"no {window:.0f} um window of the strip above {settings['STRIP_WINDOW_UTILIZATION']}%"
               f" (worst {worst[0]:.0f}% from {worst[1]:.0f} um, windows every {STRIP_STEP:.0f} um)")

    # units held to their spans
    hub = (float(settings["HUB_WEST"]), width - float(settings["HUB_EAST"]))
    spans = {"hub": hub}
    for index in range(len(settings["BLOCK_INSTANCES"].split())):
        x0 = west + index * (block.width + channel)
        spans[f"group{index}"] = (x0, x0 + block.width)
    for entry in settings["TOP_GUIDES"].split(";"):
        words = entry.split()
        if not words:
            continue
        span, units = words[0], words[1:]
        members = [c for n, c in design.components.items() if any(n.startswith(u + ".") for u in units)]
        if not members:
            check.item(False, f"units {' '.join(units)} have cells")
            continue
        low, high = spans[span]
        inside = sum(1 for c in members if low <= c.x <= high and c.y >= strip_low)
        check.item(inside >= 0.9 * len(members), key=span, text=f"{inside} of {len(members)} cells of {' '.join(units)} in the {span} span"
                   f" of the strip ({low:.0f} to {high:.0f} um)")

    # pins
    block_pins = {name: box for name, box in block.pin_boxes.items() if name.startswith(settings["BLOCK_ADC_BUS"] + "[")}
    width_bus = len(block_pins)
    misaligned = []
    for index, name in enumerate(settings["BLOCK_INSTANCES"].split()):
        x0 = west + index * (block.width + channel)
        for block_pin, box in block_pins.items():
            bit = int(block_pin.split("[")[1][:-1])
            top_pin = design.pins.get(f"adc_data[{index * width_bus + bit}]")
            if top_pin is None or abs(top_pin.x - (x0 + (box[1] + box[3]) / 2)) > 1.0 or top_pin.y > EDGE:
                misaligned.append(f"adc_data[{index * width_bus + bit}]")
    check.item(width_bus > 0 and not misaligned, f"{width_bus * 4} adc_data pins on the south edge below their partition pins"
               + (f" ({len(misaligned)} not, such as {misaligned[0]})" if misaligned else ""))
    low_group, high_group = (int(v) for v in settings["CLOCK_SOUTH_BETWEEN"].split())
    channel_low = west + high_group * (block.width + channel) - channel
    clock = design.pins[settings["CLOCK_SOUTH"]]
    check.item(clock.y < EDGE and channel_low <= clock.x <= channel_low + channel,
               f"{settings['CLOCK_SOUTH']} on the south edge between u_group{low_group} and u_group{high_group} ({clock.x:.1f} um)")
    check_pins_on_edge(check, design, port_bits(design, settings["PINS_NORTH"].split()), "top",
                       hub[0], hub[1], label="of " + settings["PINS_NORTH"])
    check_pins_on_edge(check, design, port_bits(design, settings["PINS_WEST"].split()), "left",
                       label="of " + settings["PINS_WEST"])


def check_scan(check, settings, design, lef):
    mapping = settings["SCAN_FLOPS"].split()
    plain, scan = set(mapping[0::2]), set(mapping[1::2])
    left = [c.name for c in design.components.values() if c.master in plain]
    flops = {c.name for c in design.components.values() if c.master in scan}
    check.item(not left and flops, f"{len(flops)} scan flops, {len(left)} plain flops left")

    loads, net_of = readers.net_tables(design)
    tracer = Tracer(design, lef)

    # scan enable reaches every scan flop from its port
    enable = settings["SCAN_ENABLE"]
    stray = [name for name in flops if tracer.clock_of(name, "SCE") != enable]
    check.item(not stray, f"{settings['SCAN_ENABLE']} drives SCE of every scan flop"
               + (f" ({len(stray)} not, such as {sorted(stray)[0]})" if stray else ""))

    # the enable has a buffer tree of its own, within the fanout limit
    nets, todo, fanout = set(), [design.pins[enable].net], 0
    while todo:
        net = todo.pop()
        if net is None or net in nets:
            continue
        nets.add(net)
        sinks = [(i, p) for i, p in loads.get(net, []) if i != "PIN" and p not in ("X", "Y")]
        fanout = max(fanout, len(sinks))
        todo.extend(net_of.get((i, "X")) or net_of.get((i, "Y")) for i, p in sinks
                    if p == "A" and re.match(r"sg13g2_(buf|inv)", design.components[i].master))
    limit_fanout = int(settings["MAX_FANOUT"])
    check.item(fanout <= limit_fanout, f"{enable} tree of {len(nets) - 1} buffers, largest fanout {fanout} (at most {limit_fanout})")

    plan = settings["SCAN_CHAINS"].split()
    clocks = [clock for clock, count in zip(plan[0::2], plan[1::2]) for _ in range(int(count))]
    first = int(settings.get("SCAN_FIRST", 0))
    limit = int(settings["SCAN_MAX_LENGTH"])
    no_end = settings.get("SCAN_NO_END", "").split()
    def following(net):
        """Scan flops whose SCD the net reaches, and ports, through buffers and inverters that repair added."""
        ends = readers.reached(design, loads, net_of, net)
        return ([i for i, p in ends if p == "SCD" and i in flops], [p for i, p in ends if i == "PIN"])

    seen = set()
    for offset, clock in enumerate(clocks):
        index = first + offset
        scan_in, scan_out = f"{settings['SCAN_IN']}[{index}]", f"{settings['SCAN_OUT']}[{index}]"
        net = design.pins[scan_in].net if scan_in in design.pins else None
        chain = []
        closed = False
        while net is not None and len(chain) <= len(flops):
            found, ports = following(net)
            if scan_out in ports and not found:
                closed = True
                break
            if len(found) != 1:
                break
            chain.append(found[0])
            net = net_of.get((found[0], "Q"))
        domains = {tracer.clock_of(name) for name in chain}
        ends_badly = chain and any(fnmatch.fnmatchcase(chain[-1], p) for p in no_end)
        check.item(closed and len(chain) <= limit and domains == {clock} and not ends_badly,
                   key="chains" if closed and domains == {clock} and not ends_badly else None, text=
                   f"chain {index}: {len(chain)} flops on {','.join(sorted(str(d) for d in domains))} from {scan_in} to "
                   f"{scan_out if closed else 'nowhere'} (at most {limit} on {clock})"
                   + (f", ends on {chain[-1]}" if ends_badly else ""))
        seen.update(chain)
    missing = flops - seen
    check.item(not missing, f"every scan flop on a chain ({len(missing)} not"
               + (f", such as {sorted(missing)[0]})" if missing else ")"))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--settings", required=True)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", action="append", default=[])
    parser.add_argument("--limits", help="the level's locked limits; default from the design's name")
    parser.add_argument("--pending", default="signoff/pending")
    args = parser.parse_args()

    settings = readers.read_settings(args.settings)
    design = readers.read_def(args.def_file)
    lef = readers.read_lef(args.lef)
    limits_path = args.limits or f"signoff/{settings['DESIGN_NAME']}.limits.toml"
    limits = tomllib.loads(Path(limits_path).read_text())
    check = Check(settings["DESIGN_NAME"], read_pending(args.pending))
    print(f"{settings['DESIGN_NAME']}: {args.def_file}")
    check.item(design.name == settings["DESIGN_NAME"], f"design {design.name}")
    missing = sorted({c.master for c in design.components.values() if c.master not in lef})
    check.item(not missing, "every master has a LEF view" + (f" ({', '.join(missing[:4])} have none)" if missing else ""))
    if missing:
        return 1
    tech = next((path for path in args.lef if path.endswith("tech.lef")), None)
    check.item(tech is not None, f"technology LEF {tech}")
    if tech is None:
        return 1
    macros = check_common(check, settings, design, lef, limits, tech)
    classes = check_items.read_classes(args.lef)
    if settings["DESIGN_NAME"] == "noatak_fex":
        check_top(check, settings, design, lef, macros, classes)
    else:
        check_group(check, settings, design, lef, macros, classes)
    check_scan(check, settings, design, lef)
    check.finish()
    print(f"{settings['DESIGN_NAME']}: {check.failures} failed, {len(check.open)} open")
    return 1 if check.failures else 0


if __name__ == "__main__":
    sys.exit(main())
