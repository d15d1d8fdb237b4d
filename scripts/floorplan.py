#!/usr/bin/env python3
"""Derive the outline, macro places, pins and placement regions of a level, and write them as layout commands."""

import argparse
import fnmatch
import json
import re
import math
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
import readers  # noqa: E402

ROW_HEIGHT = 3.78
SITE_WIDTH = 0.48
GRID = 0.005


def snap_up(value, step):
    return math.ceil(value / step - 1e-9) * step


def snap_down(value, step):
    return math.floor(value / step + 1e-9) * step


def snap(value, step=GRID):
    return round(value / step) * step


def union_area(boxes):
    xs = sorted({x for box in boxes for x in (box[0], box[2])})
    area = 0.0
    for left, right in zip(xs, xs[1:]):
        spans = sorted((box[1], box[3]) for box in boxes if box[0] <= left and box[2] >= right)
        covered = 0.0
        top = None
        for low, high in spans:
            if top is None or low > top:
                covered += high - low
                top = high
            elif high > top:
                covered += high - top
                top = high
        area += covered * (right - left)
    return area


def clip(box, bound):
    return (max(box[0], bound[0]), max(box[1], bound[1]), min(box[2], bound[2]), min(box[3], bound[3]))


def cell_area(netlist, lef, scan_map):
    """Standard-cell area of the netlist with every flop counted as its scan twin."""
    total = 0.0
    for master in netlist.instances.values():
        macro = lef.get(scan_map.get(master, master))
        if macro is not None and macro.kind == "CORE":
            total += macro.width * macro.height
    return total


def tcl_name(name):
    return "{" + name + "}"


def bus_ports(netlist, patterns):
    names = []
    for port, (_, msb, lsb) in netlist.ports.items():
        if not any(fnmatch.fnmatchcase(port, pattern) for pattern in patterns):
            continue
        if msb is None:
            names.append(port)
        else:
            step = 1 if lsb <= msb else -1
            names.extend(f"{port}[{bit}]" for bit in range(lsb, msb + step, step))
    return names


def read_data_cone(netlist, lef, macro_name):
    """Read-data flops of a macro, and the logic they feed with the flops at its end."""
    loads, drivers = {}, {}
    for instance, pins in netlist.pins.items():
        master = lef.get(netlist.instances[instance])
        for pin, nets in pins.items():
            for net in nets:
                if net is None:
                    continue
                if master is not None and master.pins.get(pin) == "OUTPUT":
                    drivers[net] = instance
                else:
                    loads.setdefault(net, []).append((instance, pin))

    def is_flop(instance):
        return "_df" in netlist.instances[instance]

    flops = [instance for pin, nets in netlist.pins[macro_name].items() if "DOUT" in pin
             for net in nets for instance, load_pin in loads.get(net, []) if load_pin == "D" and is_flop(instance)]
    logic, ends, todo = set(), set(), list(flops)
    while todo:
        instance = todo.pop()
        for pin, nets in netlist.pins[instance].items():
            if lef[netlist.instances[instance]].pins.get(pin) != "OUTPUT":
                continue
            for net in nets:
                for load, _ in loads.get(net, []):
                    master = lef.get(netlist.instances[load])
                    if load in logic or master is None or master.kind != "CORE":
                        continue
                    if is_flop(load):
                        ends.add(load)
                    else:
                        logic.add(load)
                        todo.append(load)
    logic |= ends - set(flops)

    # A region keeps out every cell that is not a member, so the cells and flops that feed only
    # this logic from the side (the amplitude into the multiply) join it. Left out, the amplitude
    # flops were placed outside the channel, below the lower memory or above the upper one.
    outputs = {}
    for net, source in drivers.items():
        outputs.setdefault(source, []).append(net)

    def feeds_logic(load, pin):
        return load in logic and (pin == "D" or not is_flop(load))

    feeders = set()
    grown = True
    while grown:
        grown = False
        for source, nets in outputs.items():
            if source in logic or source in feeders or source in flops or lef[netlist.instances[source]].kind != "CORE":
                continue
            sinks = [sink for net in nets for sink in loads.get(net, [])]
            if not sinks or not all(feeds_logic(load, pin) for load, pin in sinks):
                continue
            if is_flop(source):
                feeders.add(source)
            else:
                logic.add(source)
                grown = True
    logic |= feeders
    return sorted(flops, key=readers.natural_key), sorted(logic, key=readers.natural_key)


def cell_area_of(names, netlist, lef, scan_map):
    return sum(lef[scan_map.get(netlist.instances[n], netlist.instances[n])].width
               * lef[scan_map.get(netlist.instances[n], netlist.instances[n])].height for n in names)


def plan_group(settings, netlist, lef):
    scan_map = dict(zip(settings["SCAN_FLOPS"].split()[0::2], settings["SCAN_FLOPS"].split()[1::2]))
    area = cell_area(netlist, lef, scan_map)
    utilization = readers.setting_float(settings, "CORE_UTILIZATION") / 100.0
    growth = readers.setting_float(settings, "CELL_GROWTH") / 100.0
    halo_x, halo_y = (float(v) for v in settings["MACRO_HALO"].split())
    channel = readers.setting_float(settings, "MACRO_CHANNEL")
    die_height = readers.setting_float(settings, "DIE_HEIGHT")
    margin = readers.setting_float(settings, "CORE_MARGIN")

    core_lly = snap_up(margin, ROW_HEIGHT)
    rows = int(snap_down(die_height - margin - core_lly, ROW_HEIGHT) / ROW_HEIGHT + 1e-6)
    core_ury = core_lly + rows * ROW_HEIGHT
    core_llx = snap_up(margin, SITE_WIDTH)

    # The column runs from south to north through the first two template memories, the ring
    # buffers and the other templates. Each pair faces across its channel (MX below, R0 above),
    # and an odd last memory is R0.
    def named(master):
        return sorted((n for n, m in netlist.instances.items() if m == master), key=readers.natural_key)
    templates, rings = named(settings["MACRO_TEMPLATE"]), named(settings["MACRO_RING"])
    slots = [(n, settings["MACRO_TEMPLATE"]) for n in templates[:2]] + \
        [(n, settings["MACRO_RING"]) for n in rings] + [(n, settings["MACRO_TEMPLATE"]) for n in templates[2:]]
    other = [n for n, m in netlist.instances.items() if m in lef and lef[m].kind == "BLOCK" and n not in dict(slots)]
    if other or not slots:
        raise SystemExit(f"floorplan: macros outside the column: {other}")
    # With COLUMN_PAIRS 0 every memory stands alone in R0, with its pins facing
    # the gap below it, which holds its read-data logic.
    paired = readers.setting_float(settings, "COLUMN_PAIRS") != 0 if "COLUMN_PAIRS" in settings else True
    if paired:
        pairs = [slots[index:index + 2] for index in range(0, len(slots), 2)]
    else:
        pairs = [[slot] for slot in slots]

    # A facing pair's channel holds the read-data flops of both memories and the logic that
    # they feed, so that this logic stays on the pin side of the memories and its wires need
    # not go round them. The channel is made tall enough for them at the channel density.
    density = readers.setting_float(settings, "CHANNEL_DENSITY")
    cones = {name: read_data_cone(netlist, lef, name) for name, _ in slots}
    for pair in pairs:
        if len(pair) == 2:
            needed = sum(cell_area_of(flops + logic, netlist, lef, scan_map)
                         for flops, logic in (cones[name] for name, _ in pair))
            width = min(lef[master].width for _, master in pair)
            channel = max(channel, snap_up(needed / density / width + 2 * halo_y, ROW_HEIGHT))
    pair_heights = [sum(lef[m].height for _, m in pair) + channel * (len(pair) - 1) for pair in pairs]

    # gaps at both ends and between the pairs, by their shares of the free height
    shares = [float(v) for v in settings["GAP_SHARES"].split()] if "GAP_SHARES" in settings else [1.0] * (len(pairs) + 1)
    if len(shares) != len(pairs) + 1:
        raise SystemExit(f"floorplan: GAP_SHARES needs {len(pairs) + 1} values")
    free_height = core_ury - core_lly - sum(pair_heights)
    gaps = [free_height * share / sum(shares) for share in shares]

    # Unpaired, the gap under each memory holds the units named for it in
    # GAP_UNITS with the memory's read-data logic, at GAP_DENSITY, and
    # GAP_SHARES splits the height that is left.
    gap_members = []
    if not paired and "GAP_UNITS" in settings:
        units = [entry.split() for entry in settings["GAP_UNITS"].split(",")]
        gap_density = readers.setting_float(settings, "GAP_DENSITY")
        if len(units) != len(slots):
            raise SystemExit(f"floorplan: GAP_UNITS needs {len(slots)} entries")
        needed = []
        for (name, master), prefixes in zip(slots, units):
            members = set(cones[name][0] + cones[name][1])
            members |= {n for n in netlist.instances for prefix in prefixes if n.startswith(prefix + ".")
                        and lef[netlist.instances[n]].kind != "BLOCK"}
            gap_members.append(sorted(members, key=readers.natural_key) if prefixes else None)
            gap_area = cell_area_of(members, netlist, lef, scan_map)
            needed.append(snap_up(gap_area / gap_density / (lef[master].width + halo_x) + 2 * halo_y, ROW_HEIGHT))
        needed.append(2 * halo_y)
        spare = free_height - sum(needed)
        if spare < 0:
            raise SystemExit(f"floorplan: the gaps need {-spare:.1f} um more than the column has")
        gaps = [need + spare * share / sum(shares) for need, share in zip(needed, shares)]
    east_channel = readers.setting_float(settings, "MACRO_EAST_CHANNEL") if "MACRO_EAST_CHANNEL" in settings else 0.0
    # width from the cell area at the target utilization, plus macros and halos
    macro_area = sum(lef[master].width * lef[master].height for _, master in slots)
    widest = max(lef[master].width for _, master in slots)
    free = area * (1.0 + growth) / utilization
    core_width = snap_up((free + macro_area) / (core_ury - core_lly) + 2 * halo_x, SITE_WIDTH)
    # A released outline is kept as it stands, and the utilization follows.
    fixed_width = "DIE_WIDTH" in settings
    if fixed_width:
        core_width = snap_down(readers.setting_float(settings, "DIE_WIDTH") - margin, SITE_WIDTH) - core_llx
    for _ in range(50):
        core_urx = core_llx + core_width
        places = []
        column_x = core_urx - east_channel
        y = core_lly + gaps[0]
        for pair, height, gap in zip(pairs, pair_heights, gaps[1:]):
            # macros start on a row edge so that the rows are cut cleanly
            lower_y = core_lly + round((y - core_lly) / ROW_HEIGHT) * ROW_HEIGHT
            lower_name, lower_master = pair[0]
            if len(pair) == 1:
                places.append((lower_name, lower_master, snap(column_x - lef[lower_master].width), snap(lower_y), "R0"))
            else:
                upper_name, upper_master = pair[1]
                upper_y = core_lly + snap_up(lower_y + lef[lower_master].height + channel - core_lly, ROW_HEIGHT)
                places.append((lower_name, lower_master, snap(column_x - lef[lower_master].width), snap(lower_y), "MX"))
                places.append((upper_name, upper_master, snap(column_x - lef[upper_master].width), snap(upper_y), "R0"))
            y += height + gap
        core = (core_llx, core_lly, core_urx, core_ury)
        macro_boxes = [(x, y0, x + lef[m].width, y0 + lef[m].height) for _, m, x, y0, _ in places]
        halo_boxes = [clip((b[0] - halo_x, b[1] - halo_y, b[2] + halo_x, b[3] + halo_y), core) for b in macro_boxes]
        blocked = union_area(halo_boxes)
        free_core = (core_urx - core_llx) * (core_ury - core_lly) - blocked
        if free_core >= free or fixed_width:
            break
        core_width += 10 * SITE_WIDTH
    die_width = snap_up(core_urx + margin, SITE_WIDTH)
    if fixed_width and abs(die_width - readers.setting_float(settings, "DIE_WIDTH")) > 1e-3:
        raise SystemExit(f"floorplan: die width {die_width:.3f} um, the settings keep {settings['DIE_WIDTH']} um")

    plan = {
        "level": "fex_group",
        "die": [0.0, 0.0, round(die_width, 3), die_height],
        "core": [round(v, 3) for v in core],
        "cell_area_scan": round(area, 1),
        "free_core_area": round(free_core, 1),
        "macro_area": round(macro_area, 1),
        "halo_area": round(blocked - macro_area, 1),
        "synthesis_utilization_pct": round(100 * area / free_core, 2),
        "planned_utilization_pct": round(100 * area * (1 + growth) / free_core, 2),
        "logic_width": round(core_urx - widest - halo_x - core_llx, 1),
        "gaps": [round(gap, 2) for gap in gaps],
        "macros": [{"name": n, "master": m, "x": round(x, 3), "y": round(y, 3), "orient": o}
                   for n, m, x, y, o in places],
    }

    lines = [f"initialize_floorplan -site {settings['PLACE_SITE']} "
             f"-die_area {{0 0 {die_width:.3f} {die_height:.3f}}} "
             f"-core_area {{{core_llx:.3f} {core_lly:.3f} {core_urx:.3f} {core_ury:.3f}}}"]
    lines.append("")
    for name, _, x, y, orient in places:
        lines.append(f"place_macro -macro_name {tcl_name(name)} -location {{{x:.3f} {y:.3f}}} -orientation {orient} -exact")
    lines.append("")
    lines.append(f"cut_rows -halo_width_x {halo_x} -halo_width_y {halo_y}")

    # read-data logic of each facing pair in its channel
    regions = []
    by_name = {name: (master, x, y, orient) for name, master, x, y, orient in places}
    if not paired:
        for index, ((name, master), gap) in enumerate(zip(slots, gaps)):
            top = by_name[name][2] - halo_y
            west = by_name[name][1] - halo_x
            if gap_members and gap_members[index] is not None:
                members = gap_members[index]
                depth = gap - 2 * halo_y
            else:
                # as deep as the read-data logic needs at the channel density, against the pins
                members = cones[name][0] + cones[name][1]
                needed = cell_area_of(members, netlist, lef, scan_map) / density
                depth = max(readers.setting_float(settings, "MIN_PIN_CHANNEL"),
                            snap_up(needed / (core_urx - west), ROW_HEIGHT))
                if depth > gap - 2 * halo_y:
                    raise SystemExit(f"floorplan: the gap under {name} is {gap:.1f} um, its logic needs {depth:.1f}")
            box = (snap(west), snap(top - depth), snap(core_urx), snap(top))
            regions.append({"name": f"read_data_{len(regions)}", "macros": [name], "box": list(box),
                            "count": len(members), "area": round(cell_area_of(members, netlist, lef, scan_map))})
            lines.append(f"add_region {regions[-1]['name']} {{{' '.join(f'{v:.3f}' for v in box)}}} "
                         f"{{{' '.join(tcl_name(i) for i in members)}}}")
    for pair in pairs:
        if len(pair) != 2:
            continue
        (lower, lower_master), (upper, upper_master) = pair
        low_y = by_name[lower][2] + lef[lower_master].height + halo_y
        high_y = by_name[upper][2] - halo_y
        west = min(by_name[lower][1], by_name[upper][1]) - halo_x
        members = [n for name, _ in pair for n in cones[name][1]]
        box = (snap(west), snap(low_y), snap(core_urx), snap(high_y))
        regions.append({"name": f"read_data_{len(regions)}", "macros": [lower, upper], "box": list(box),
                        "count": len(members), "area": round(cell_area_of(members, netlist, lef, scan_map))})
        lines.append(f"add_region {regions[-1]['name']} {{{' '.join(f'{v:.3f}' for v in box)}}} "
                     f"{{{' '.join(tcl_name(i) for i in members)}}}")
    plan["channel"] = channel
    plan["regions"] = regions

    # Wires into the memory pins enter each pin-side gap from its west mouth,
    # where global routing overflowed under full rows. The placer keeps the
    # cells there thinner.
    depth, mouth_density = (float(v) for v in settings["MOUTH_BLOCKAGE"].split())
    column = sorted(places, key=lambda place: place[3])
    mouths = []
    floor = ("", "", column[0][2], core_lly, "")
    for below, above in zip(column if paired else [floor] + column, column[1:] if paired else column):
        if above[4] != "R0":
            continue
        low = below[3] + (lef[below[1]].height if below[1] else 0.0)
        high = above[3]
        west = min(below[2], above[2]) - halo_x
        east = max(below[2], above[2]) - halo_x
        box = (snap(max(core_llx, west - depth)), snap(low), snap(east), snap(high))
        mouths.append(list(box))
        lines.append(f"add_partial_blockage {{{' '.join(f'{v:.3f}' for v in box)}}} {mouth_density:g}")
    plan["mouths"] = mouths

    # The rows between the top memory and the north edge take the input
    # registers of the pins above them and their hold buffers, and filled up
    # there, so that no spare could stand within reach. The placer keeps them
    # thinner.
    if "PIN_BAND_DENSITY" in settings:
        top = max(column, key=lambda place: place[3] + lef[place[1]].height)
        low = top[3] + lef[top[1]].height + halo_y
        box = (snap(top[2] - halo_x), snap(low), snap(core_urx - east_channel), snap(core_ury))
        plan["pin_band"] = list(box)
        lines.append(f"add_partial_blockage {{{' '.join(f'{v:.3f}' for v in box)}}} "
                     f"{readers.setting_float(settings, 'PIN_BAND_DENSITY'):g}")

    # Wires between the channel and the north side pass the memories at their
    # east ends as well, so the column stands clear of the core's east edge and
    # the strip beside it is kept for routing.
    if east_channel > 0:
        box = (snap(core_urx - east_channel), core_lly, core_urx, core_ury)
        plan["east_channel"] = list(box)
        lines.append(f"add_partial_blockage {{{' '.join(f'{v:.3f}' for v in box)}}} 0")

    pins = pin_commands(settings, netlist, die_width, die_height, core_llx, core_urx - widest - halo_x)
    return plan, lines, pins


def pin_commands(settings, netlist, die_width, die_height, west, east):
    lines = []
    middle = settings.get("PIN_NORTH_MIDDLE")
    layer_vertical = settings["PIN_LAYER_VERTICAL"]
    if middle:
        x = snap(die_width / 2, 0.42)
        lines.append(f"place_pin -pin_name {middle} -layer {layer_vertical} -location {{{x:.3f} {die_height:.3f}}} "
                     "-force_to_die_boundary")
    north = [p for p in bus_ports(netlist, settings["PINS_NORTH"].split()) if p != middle]
    south = bus_ports(netlist, settings["PINS_SOUTH"].split())
    # pins stand over the logic west of the column, and further east only where they need the room
    pitch = readers.setting_float(settings, "PIN_PITCH")
    for edge, names in (("top", north), ("bottom", south)):
        end = min(max(east, west + len(names) * pitch), die_width - west)
        lines.append(f"set_io_pin_constraint -region {edge}:{snap(west):.2f}-{snap(end):.2f} "
                     f"-pin_names {{{' '.join(tcl_name(p) for p in names)}}}")
    missing = set(bus_ports(netlist, ["*"])) - set(north) - set(south) - {middle}
    if missing:
        raise SystemExit(f"floorplan: ports without a side: {sorted(missing)[:8]}")
    return lines


def plan_top(settings, netlist, lef, block_lef):
    block = lef[settings["BLOCK_MASTER"]]
    margin_south = readers.setting_float(settings, "BLOCK_MARGIN_SOUTH")
    margin_west = readers.setting_float(settings, "BLOCK_MARGIN_WEST")
    margin_east = readers.setting_float(settings, "BLOCK_MARGIN_EAST")
    channel = readers.setting_float(settings, "BLOCK_CHANNEL")
    strip = readers.setting_float(settings, "STRIP_MIN_HEIGHT")
    halo_x, halo_y = (float(v) for v in settings["MACRO_HALO"].split())
    instances = settings["BLOCK_INSTANCES"].split()

    die_width = snap(margin_west + len(instances) * block.width + (len(instances) - 1) * channel + margin_east)

    # strip height from the top's cell area, never below the plan's
    scan = dict(zip(settings["SCAN_FLOPS"].split()[0::2], settings["SCAN_FLOPS"].split()[1::2]))
    area = cell_area(netlist, lef, scan)
    utilization = readers.setting_float(settings, "CORE_UTILIZATION") / 100.0
    growth = readers.setting_float(settings, "CELL_GROWTH") / 100.0
    memory = lef[settings["STRIP_MACRO"]]
    memory_count = sum(1 for m in netlist.instances.values() if m == settings["STRIP_MACRO"])
    blocked = memory_count * (memory.width + 2 * halo_x) * (memory.height + halo_y)
    needed = (area * (1.0 + growth) / utilization + blocked) / die_width + halo_y
    strip = max(strip, snap_up(needed, ROW_HEIGHT))
    die_height = snap_up(margin_south + block.height + strip, 2 * GRID)
    # an outline that the chip holds wins over the one that the cells ask for
    if "DIE_HEIGHT" in settings:
        held = readers.setting_float(settings, "DIE_HEIGHT")
        if held < margin_south + block.height + readers.setting_float(settings, "STRIP_MIN_HEIGHT"):
            raise SystemExit(f"floorplan: a die height of {held} um leaves the strip below STRIP_MIN_HEIGHT")
        die_height = held
    core = (0.0, 0.0, snap_down(die_width, SITE_WIDTH), snap_down(die_height, ROW_HEIGHT))

    lines = [f"initialize_floorplan -site {settings['PLACE_SITE']} -die_area {{0 0 {die_width:.3f} {die_height:.3f}}} "
             f"-core_area {{{core[0]:.3f} {core[1]:.3f} {core[2]:.3f} {core[3]:.3f}}}", ""]
    blocks = []
    for index, name in enumerate(instances):
        if name not in netlist.instances:
            raise SystemExit(f"floorplan: no partition instance {name}")
        x = snap(margin_west + index * (block.width + channel))
        blocks.append({"name": name, "master": block.name, "x": x, "y": margin_south, "orient": "R0"})
        lines.append(f"place_macro -macro_name {name} -location {{{x:.3f} {margin_south:.3f}}} -orientation R0 -exact")

    # hit-buffer memories side by side against the north edge, pins to the south
    memories = sorted((n for n, m in netlist.instances.items() if m == settings["STRIP_MACRO"]), key=readers.natural_key)
    gap = readers.setting_float(settings, "STRIP_MACRO_GAP")
    clock_between = [int(v) for v in settings["CLOCK_SOUTH_BETWEEN"].split()]
    middle = margin_west + clock_between[1] * (block.width + channel) - channel / 2
    macro_y = snap(core[3] - memory.height)
    for index, name in enumerate(memories):
        x = snap(middle - gap / 2 - memory.width if index == 0 else middle + gap / 2)
        blocks.append({"name": name, "master": memory.name, "x": x, "y": macro_y, "orient": "R0"})
        lines.append(f"place_macro -macro_name {tcl_name(name)} -location {{{x:.3f} {macro_y:.3f}}} -orientation R0 -exact")
    lines.append("")
    lines.append(f"cut_rows -halo_width_x {halo_x} -halo_width_y {halo_y}")

    # strip regions from the netlist hierarchy, each as large as its cells need at the region
    # density, because cells of a region keep out all others
    strip_low = margin_south + block.height + halo_y
    density = readers.setting_float(settings, "REGION_DENSITY")
    regions = []
    lines.append("")
    for entry in settings["TOP_REGIONS"].split(";"):
        words = entry.split()
        if not words:
            continue
        name, units = words[0], words[1:]
        members = sorted((n for n, m in netlist.instances.items()
                          if any(n.startswith(u + ".") for u in units) and m.startswith("sg13g2_")),
                         key=readers.natural_key)
        unit_area = sum(lef[scan.get(netlist.instances[n], netlist.instances[n])].width
                        * lef[scan.get(netlist.instances[n], netlist.instances[n])].height for n in members)
        if name == "west":
            box = (core[0], strip_low, snap_up(unit_area / density / (core[3] - strip_low), SITE_WIDTH), core[3])
        else:
            index = int(name[len("group"):])
            x = margin_west + index * (block.width + channel)
            height = snap_up(unit_area / density / block.width, ROW_HEIGHT)
            box = (x, strip_low, x + block.width, strip_low + height)
        box = tuple(snap(v) for v in box)
        regions.append({"name": name, "box": list(box), "units": units, "count": len(members), "area": round(unit_area)})
        if members:
            lines.append(f"add_region {name} {{{' '.join(f'{v:.3f}' for v in box)}}} "
                         f"{{{' '.join(tcl_name(i) for i in members)}}}")
    hub_low = readers.setting_float(settings, "HUB_WEST")
    hub_high = die_width - readers.setting_float(settings, "HUB_EAST")

    # The hub takes a band along the north edge of its span, around the hit-buffer memories,
    # as deep as its cells need at the region density. The rest of the strip below the band
    # stays open to the merge, the clamps and the glue of the top.
    spans = {"hub": (hub_low, hub_high)}
    memory_width = sum(memory.width + 2 * halo_x for _ in memories)
    for entry in settings["TOP_GUIDES"].split(";"):
        words = entry.split()
        if not words:
            continue
        name, units = words[0], words[1:]
        members = sorted((n for n, m in netlist.instances.items()
                          if any(n.startswith(u + ".") for u in units) and m.startswith("sg13g2_")),
                         key=readers.natural_key)
        unit_area = sum(lef[scan.get(netlist.instances[n], netlist.instances[n])].width
                        * lef[scan.get(netlist.instances[n], netlist.instances[n])].height for n in members)
        low, high = spans[name]
        depth = (unit_area / density + memory_width * (memory.height + halo_y)) / (high - low)
        box = tuple(snap(v) for v in (low, core[3] - snap_up(depth, ROW_HEIGHT), high, core[3]))
        regions.append({"name": name, "box": list(box), "units": units, "count": len(members), "area": round(unit_area)})
        lines.append(f"add_region {name} {{{' '.join(f'{v:.3f}' for v in box)}}} "
                     f"{{{' '.join(tcl_name(i) for i in members)}}}")

    # pins
    pins = []
    layer_vertical = settings["PIN_LAYER_VERTICAL"]
    adc_pins = block_pins(block_lef, settings["BLOCK_ADC_BUS"])
    width = len(adc_pins)
    for index, name in enumerate(instances):
        x0 = margin_west + index * (block.width + channel)
        for bit, (layer, x) in sorted(adc_pins.items()):
            pins.append(f"place_pin -pin_name {{adc_data[{index * width + bit}]}} -layer {layer} "
                         f"-location {{{x0 + x:.3f} 0}} -force_to_die_boundary")
    clock = settings["CLOCK_SOUTH"]
    x_clock = middle
    pins.append(f"place_pin -pin_name {clock} -layer {layer_vertical} -location {{{x_clock:.3f} 0}} -force_to_die_boundary")
    north = bus_ports(netlist, settings["PINS_NORTH"].split())
    west = bus_ports(netlist, settings["PINS_WEST"].split())
    memory_low = min(b["x"] for b in blocks if b["master"] == memory.name)
    memory_high = max(b["x"] for b in blocks if b["master"] == memory.name) + memory.width

    # The memories stand against the north edge in the middle, so the pins of the north
    # edge take a stretch beside one end of them, where the hub meets them.
    span = readers.setting_float(settings, "NORTH_PIN_SPAN")
    sides = {"west": (memory_low - halo_x - span, memory_low - halo_x),
             "east": (memory_high + halo_x, memory_high + halo_x + span)}
    for side, (low, high) in sides.items():
        names = bus_ports(netlist, settings.get(f"PINS_NORTH_{side.upper()}", "").split())
        if not names:
            continue
        pins.append(f"set_io_pin_constraint -region top:{low:.2f}-{high:.2f} -pin_names {{{' '.join(tcl_name(p) for p in names)}}}")
    pins.append(f"set_io_pin_constraint -region left:* -pin_names {{{' '.join(tcl_name(p) for p in west)}}}")
    pins.append(f"set PIN_EXCLUDE {{top:{memory_low:.2f}-{memory_high:.2f}}}")
    placed = set(bus_ports(netlist, ["adc_data"])) | {clock}
    missing = set(bus_ports(netlist, ["*"])) - set(north) - set(west) - placed
    if missing:
        raise SystemExit(f"floorplan: ports without a side: {sorted(missing)[:8]}")

    plan = {
        "level": "noatak_fex",
        "die": [0.0, 0.0, die_width, die_height],
        "core": list(core),
        "strip_height": strip,
        "cell_area_scan": round(area, 1),
        "area_mm2": round(die_width * die_height / 1e6, 3),
        "blocks": blocks,
        "regions": regions,
    }
    return plan, lines, pins


def block_pins(block_lef, bus):
    """x of each bit of a bus on the partition's south edge, from its abstract."""
    pins = {}
    for name, box in block_lef.pin_boxes.items():
        if name.startswith(bus + "["):
            bit = int(name[len(bus) + 1:-1])
            pins[bit] = (box[0], (box[1] + box[3]) / 2)
    return pins


def released_pins(path, netlist):
    """place_pin commands that put every signal pin where a released abstract has it."""
    text = Path(path).read_text()
    macros = re.findall(r"^MACRO (\S+)(.*?)^END \1", text, re.M | re.S)
    if len(macros) != 1:
        raise SystemExit(f"floorplan: {path} holds {len(macros)} macros, expected one")
    commands = []
    names = set()
    for name, body in re.findall(r"^\s*PIN (\S+)\s*$(.*?)^\s*END \1\s*$", macros[0][1], re.M | re.S):
        if re.search(r"USE\s+(POWER|GROUND)", body):
            continue
        layer = re.search(r"^\s*LAYER\s+(\S+)\s*;", body.split("PORT", 1)[-1], re.M)
        rect = re.search(r"RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)", body)
        if not layer or not rect:
            raise SystemExit(f"floorplan: pin {name} of {path} has no shape")
        x0, y0, x1, y1 = (float(v) for v in rect.groups())
        commands.append(f"place_pin -pin_name {tcl_name(name)} -layer {layer.group(1)} "
                        f"-location {{{(x0 + x1) / 2:.3f} {(y0 + y1) / 2:.3f}}} -pin_size {{{x1 - x0:.3f} {y1 - y0:.3f}}}")
        names.add(name)
    ports = set(bus_ports(netlist, ["*"]))
    if ports != names:
        raise SystemExit(f"floorplan: ports and {path} differ: {sorted(ports ^ names)[:8]}")
    return commands


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--settings", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--lef", action="append", default=[])
    parser.add_argument("--tcl", required=True)
    parser.add_argument("--pins", required=True)
    parser.add_argument("--plan", required=True)
    args = parser.parse_args()

    settings = readers.read_settings(args.settings)
    lef = readers.read_lef(args.lef)
    netlist = readers.read_netlist(args.netlist, settings["DESIGN_NAME"])
    if settings["DESIGN_NAME"] == "noatak_fex":
        plan, lines, pins = plan_top(settings, netlist, lef, lef[settings["BLOCK_MASTER"]])
    else:
        plan, lines, pins = plan_group(settings, netlist, lef)
    # A released level keeps its pins where its abstract has them.
    if "PIN_ABSTRACT" in settings:
        pins = released_pins(settings["PIN_ABSTRACT"], netlist)
    Path(args.tcl).write_text("\n".join(lines) + "\n")
    Path(args.pins).write_text("\n".join(pins) + "\n")
    Path(args.plan).write_text(json.dumps(plan, indent=1) + "\n")
    for key in ("die", "core", "synthesis_utilization_pct", "planned_utilization_pct", "logic_width", "gaps",
                "strip_height", "area_mm2"):
        if key in plan:
            print(f"floorplan: {key} {plan[key]}")
    for region in plan.get("regions", []):
        print(f"floorplan: region {region['name']} {region.get('count')} cells")


if __name__ == "__main__":
    main()
