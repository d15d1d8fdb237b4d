#!/usr/bin/env python3
"""An abstract against an earlier release's: outline and pins must be equal, obstructions are listed."""

import argparse
import re
import sys


def read_abstract(path):
    text = open(path).read()
    macros = re.findall(r"^MACRO (\S+)(.*?)^END \1", text, re.M | re.S)
    if len(macros) != 1:
        sys.exit(f"lef_compare: {path} holds {len(macros)} macros, expected one")
    name, body = macros[0]
    size = re.search(r"^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", body, re.M)
    origin = re.search(r"^\s*ORIGIN\s+(-?[\d.]+)\s+(-?[\d.]+)", body, re.M)
    kind = re.search(r"^\s*CLASS\s+([^;]+);", body, re.M)
    if not size:
        sys.exit(f"lef_compare: {path} gives no SIZE")
    outline = (size.groups(), origin.groups() if origin else ("0", "0"), kind.group(1).strip() if kind else "")
    pins = {}
    for pin, pin_body in re.findall(r"^\s*PIN (\S+)\s*$(.*?)^\s*END \1\s*$", body, re.M | re.S):
        shapes = []
        layer = None
        for line in pin_body.splitlines():
            words = line.replace(";", " ").split()
            if not words:
                continue
            if words[0] == "LAYER":
                layer = words[1]
            elif words[0] == "RECT":
                shapes.append((layer, tuple(words[1:5])))
        direction = re.search(r"DIRECTION\s+(\w+)", pin_body)
        use = re.search(r"USE\s+(\w+)", pin_body)
        pins[pin] = (direction.group(1) if direction else "", use.group(1) if use else "", sorted(shapes))
    obstructions = {}
    block = re.search(r"^\s*OBS\b(.*?)^\s*END\b", body, re.M | re.S)
    if block:
        layer = None
        for line in block.group(1).splitlines():
            words = line.replace(";", " ").split()
            if not words:
                continue
            if words[0] == "LAYER":
                layer = words[1]
            elif words[0] == "RECT":
                obstructions.setdefault(layer, []).append(tuple(float(w) for w in words[1:5]))
    return name, outline, pins, obstructions


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("earlier", help="abstract of the earlier release")
    parser.add_argument("later", help="abstract of this release")
    args = parser.parse_args()

    name, outline, pins, obstructions = read_abstract(args.earlier)
    later_name, later_outline, later_pins, later_obstructions = read_abstract(args.later)
    failed = 0

    def item(ok, text):
        nonlocal failed
        print(f"{'PASS' if ok else 'FAIL'}  {text}")
        failed += not ok

    item(name == later_name, f"macro {later_name} (earlier {name})")
    item(outline == later_outline, f"{later_name}: outline {' x '.join(later_outline[0])} um, origin "
         f"{' '.join(later_outline[1])}, class {later_outline[2]} (earlier {' x '.join(outline[0])} um)")
    missing = sorted(set(pins) - set(later_pins))
    added = sorted(set(later_pins) - set(pins))
    item(not missing and not added, f"{later_name}: {len(later_pins)} pins, {len(missing)} gone, {len(added)} new"
         + (f" such as {(missing + added)[0]}" if missing or added else ""))
    changed = sorted(pin for pin in set(pins) & set(later_pins) if pins[pin] != later_pins[pin])
    item(not changed, f"{later_name}: {len(changed)} pins with other shapes, direction or use"
         + (f" such as {changed[0]}" if changed else ""))
    for layer in sorted(set(obstructions) | set(later_obstructions)):
        before = sorted(obstructions.get(layer, []))
        after = sorted(later_obstructions.get(layer, []))
        area = lambda boxes: sum((b[2] - b[0]) * (b[3] - b[1]) for b in boxes)
        if before == after:
            print(f"same  obstruction {layer}: {len(after)} rectangles, {area(after):,.1f} um2")
        else:
            print(f"note  obstruction {layer}: {len(before)} rectangles of {area(before):,.1f} um2 before, "
                  f"{len(after)} of {area(after):,.1f} um2 now")
    print(f"lef_compare: {args.later} against {args.earlier}: {'FAIL' if failed else 'PASS'}")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
