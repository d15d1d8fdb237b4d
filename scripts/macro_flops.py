#!/usr/bin/env python3
"""Put the flops at each macro's pins beside those pins before global placement: read-data flops of memories, and flops that drive only the macro."""

import argparse
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
import readers  # noqa: E402

# most a flop may move along its row before it goes to the next row
SHIFT_LIMIT = 24.0
MAX_LEVELS = 8
# free sites after each flop, so that repair can size one up without moving it
GAP_SITES = 2


def pin_point(macro, master, pin):
    layer, x0, y0, x1, y1 = master.pin_boxes[pin]
    x = macro.x + (x0 + x1) / 2
    y = macro.y + master.height - (y0 + y1) / 2 if macro.orient == "FS" else macro.y + (y0 + y1) / 2
    return x, y


def drivers_of(design, lef):
    driver = {}
    for net, pins in design.nets.items():
        for instance, pin in pins:
            component = design.components.get(instance)
            if component and lef[component.master].pins.get(pin) == "OUTPUT":
                driver[net] = (instance, pin)
    return driver


def read_data_flops(design, lef, flops, macro, loads, net_of):
    master = lef[macro.master]
    found = []
    for pin in sorted(master.pins, key=readers.natural_key):
        if master.pins[pin] != "OUTPUT" or (macro.name, pin) not in net_of:
            continue
        x, y = pin_point(macro, master, pin)
        for instance, load_pin in readers.reached(design, loads, net_of, net_of[(macro.name, pin)]):
            if load_pin == "D" and design.components[instance].master in flops:
                found.append((instance, x, y))
    return found


def input_flops(design, lef, flops, macro, loads, net_of, driver, inputs):
    """Flops whose output reaches this macro alone, directly or through one gate, at the mean place of the pins reached."""
    master = lef[macro.master]
    candidates = set()
    for pin in master.pins:
        net = net_of.get((macro.name, pin))
        if master.pins[pin] != "INPUT" or net not in driver:
            continue
        instance, _ = driver[net]
        if design.components[instance].master in flops:
            candidates.add(instance)
        else:
            candidates.update(driver[n][0] for n in inputs.get(instance, [])
                              if n in driver and design.components[driver[n][0]].master in flops)
    found = []
    for flop in sorted(candidates, key=readers.natural_key):
        pins_reached = []
        alone = True
        for instance, pin in loads.get(net_of.get((flop, "Q")), []):
            if instance == flop:
                continue
            if instance == macro.name:
                pins_reached.append(pin)
                continue
            outputs = [net for net, (source, _) in driver.items() if source == instance] if instance != "PIN" else []
            ends = [(i, p) for i, p in loads.get(outputs[0], []) if i != instance] if len(outputs) == 1 else []
            if not ends or any(end != macro.name for end, _ in ends):
                alone = False
                break
            pins_reached.extend(p for _, p in ends)
        points = [pin_point(macro, master, p) for p in pins_reached if p in master.pin_boxes]
        if alone and points:
            found.append((flop, sum(x for x, _ in points) / len(points), sum(y for _, y in points) / len(points)))
    return found


def pack(targets, rows, widths, site):
    """Rows of flops along the pin edge, each as near its target x as the ones before it allow."""
    ends = [row[0] for row in rows]
    places = []
    for instance, x, _ in sorted(targets, key=lambda item: item[1]):
        width = widths[instance]
        best = None
        for level, (low, high, row_y, orient) in enumerate(rows):
            wanted = min(max(x - width / 2, low), high - width)
            start = low + -(-(max(wanted, ends[level]) - low) // site) * site
            if start + width > high:
                continue
            shift = start - wanted
            if best is None or shift < best[0] - 1e-6:
                best = (shift, level, start)
            if shift <= SHIFT_LIMIT:
                break
        if best is None:
            raise SystemExit(f"macro_flops: no room for {instance} in {len(rows)} rows")
        _, level, start = best
        ends[level] = start + width + GAP_SITES * site
        places.append((instance, start, rows[level][2], "MX" if rows[level][3] == "FS" else "R0"))
    return places


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--settings", required=True)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", action="append", default=[])
    parser.add_argument("--tcl", required=True)
    args = parser.parse_args()

    settings = readers.read_settings(args.settings)
    design = readers.read_def(args.def_file)
    lef = readers.read_lef(args.lef)
    flops = set(settings["SCAN_FLOPS"].split()[1::2])
    halo_x, halo_y = (float(v) for v in settings["MACRO_HALO"].split())
    loads, net_of = readers.net_tables(design)
    driver = drivers_of(design, lef)
    inputs = {}
    for (instance, pin), net in net_of.items():
        component = design.components.get(instance)
        if component and lef[component.master].pins.get(pin) == "INPUT":
            inputs.setdefault(instance, []).append(net)
    row_height = lef[next(iter(flops))].height

    lines = []
    for macro in sorted(design.components.values(), key=lambda c: readers.natural_key(c.name)):
        master = lef.get(macro.master)
        if master is None or master.kind != "BLOCK" or macro.orient not in ("N", "FS"):
            continue
        # a partition's outputs reach the top's flops through clamps, so only its inputs count
        targets = input_flops(design, lef, flops, macro, loads, net_of, driver, inputs)
        if macro.master != settings.get("BLOCK_MASTER"):
            targets += read_data_flops(design, lef, flops, macro, loads, net_of)
        if not targets:
            continue

        # rows on the side of the macro where its pins are, over the macro's width
        low, high = macro.x - halo_x, macro.x + master.width + halo_x
        if sum(y for _, _, y in targets) / len(targets) < macro.y + master.height / 2:
            edge = macro.y - halo_y
            near = [r for r in design.rows if r[2] + row_height <= edge + 1e-6]
        else:
            edge = macro.y + master.height + halo_y
            near = [r for r in design.rows if r[2] >= edge - 1e-6]
        rows = []
        for row in sorted(near, key=lambda r: abs(r[2] - edge)):
            start, end = max(row[1], low), min(row[1] + row[3] * row[5], high)
            if end - start > 0.5 * master.width:
                rows.append((row[1] + -(-(start - row[1]) // row[5]) * row[5], end, row[2], row[6]))
            if len(rows) == MAX_LEVELS:
                break
        widths = {name: lef[design.components[name].master].width for name, _, _ in targets}
        for name, x, y, orient in pack(targets, rows, widths, design.rows[0][5]):
            lines.append(f"place_at_pin {{{name}}} {x:.3f} {y:.3f} {orient}")
        print(f"macro_flops: {macro.name} {len(targets)} flops")
    Path(args.tcl).write_text("\n".join(lines) + "\n")


if __name__ == "__main__":
    main()
