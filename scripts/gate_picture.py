#!/usr/bin/env python3
"""Draw a level's clock gates with the flops that each of them clocks, shaded by gate within the colour of its
unit, the flops on the free clock faint and the partitions and memories in grey."""

import argparse
import re
import sys
from pathlib import Path

import klayout.db as db
import klayout.lay as lay

sys.path.insert(0, str(Path(__file__).resolve().parent))
import readers  # noqa: E402
from layout_picture import TEXT_LAYER, UNITS, footprint, label  # noqa: E402

GATE_MASTER = re.compile(r"sg13g2_slgcp_")
FLOP_MASTER = re.compile(r"sg13g2_s?df")
OTHER_UNIT = ("top", 0x17BECF)

PARTITION, MEMORY, FREE, MARKER, DIE = 110, 111, 112, 113, 114


def shade(colour, step):
    """Mix a colour towards black (step below 0) or white (step above 0)."""
    channels = [(colour >> shift) & 0xFF for shift in (16, 8, 0)]
    target = 255 if step > 0 else 0
    channels = [round(c + (target - c) * abs(step)) for c in channels]
    return (channels[0] << 16) | (channels[1] << 8) | channels[2]


def family_name(gate):
    """A gate's name with its generate indices folded, so u_fifo_gate of g_fifo[0..3] is one family."""
    return re.sub(r"\[\d+\]", "[*]", gate.removesuffix(".u_cell"))


def index_range(gates):
    indices = sorted({int(i) for gate in gates for i in re.findall(r"\[(\d+)\]", gate)})
    return f"[{indices[0]}..{indices[-1]}]" if len(indices) > 1 else ""


def main():
    parser = argparse.ArgumentParser(description=" ".join(__doc__.split()))
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", action="append", default=[])
    parser.add_argument("--width", type=int, default=2000, help="picture width in pixels")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    design = readers.read_def(args.def_file)
    macros = readers.read_lef(args.lef)
    units = UNITS.get(design.name)
    if units is None:
        raise SystemExit(f"gate_picture: no units listed for {design.name}")
    for component in design.components.values():
        if component.master not in macros:
            raise SystemExit(f"gate_picture: no LEF view of {component.master} ({component.name})")

    # flops behind each gate
    loads, net_of = readers.net_tables(design)
    gates = sorted((name for name, component in design.components.items() if GATE_MASTER.match(component.master)),
                   key=readers.natural_key)
    if not gates:
        raise SystemExit(f"gate_picture: no clock gate in {args.def_file}")
    flops_of = {}
    for gate in gates:
        net = net_of.get((gate, "GCLK"))
        found = readers.reached(design, loads, net_of, net) if net else []
        flops_of[gate] = sorted({instance for instance, pin in found if instance != "PIN" and pin == "CLK"
                                 and FLOP_MASTER.match(design.components[instance].master)})
    empty = [gate for gate in gates if not flops_of[gate]]
    for gate in empty:
        print(f"gate_picture: FAIL {gate} clocks no flop")
    if empty:
        raise SystemExit(1)
    gated = {flop for flops in flops_of.values() for flop in flops}
    free = [name for name, component in design.components.items()
            if FLOP_MASTER.match(component.master) and name not in gated]

    # families of gates, shaded within their unit's colour
    families = {}
    for gate in gates:
        families.setdefault(family_name(gate), []).append(gate)

    def unit_of(name):
        return next(((unit, colour) for prefixes, unit, colour in units if name.startswith(prefixes)), OTHER_UNIT)

    order = [unit for _, unit, _ in units] + [OTHER_UNIT[0]]
    ranked = sorted(families, key=lambda f: (order.index(unit_of(f)[0]), -sum(len(flops_of[g]) for g in families[f])))
    entries = []
    for family in ranked:
        unit, colour = unit_of(family)
        siblings = [f for f in ranked if unit_of(f)[0] == unit]
        position = siblings.index(family)
        step = 0.0 if len(siblings) == 1 else -0.45 + 0.9 * position / (len(siblings) - 1)
        members = families[family]
        counts = [len(flops_of[g]) for g in members]
        text = family.replace("[*]", index_range(members), 1).replace("[*]", "[.]")
        count = f"{len(members)} x {counts[0]}" if len(set(counts)) == 1 and len(members) > 1 else str(sum(counts))
        entries.append((members, f"{len(entries) + 1}  {text}  {count}", shade(colour, step)))

    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell(design.name)
    x0, y0, x1, y1 = design.die
    die_width = x1 - x0
    text_size = die_width * 13 / args.width

    # partitions, memories and free flops in grey
    for component in design.components.values():
        macro = macros[component.master]
        box = footprint(component, macro)
        if macro.kind == "BLOCK":
            layer = MEMORY if component.master.startswith("RM_") else PARTITION
            top.shapes(layout.layer(layer, 0)).insert(box)
            if layer == PARTITION:
                label(layout, top, component.name, box.center().x, box.center().y, 1.2 * text_size,
                      db.HAlign.HAlignCenter)
    for name in free:
        component = design.components[name]
        top.shapes(layout.layer(FREE, 0)).insert(footprint(component, macros[component.master]))
    top.shapes(layout.layer(DIE, 0)).insert(db.DBox(x0, y0, x1, y1))

    # gated flops and their gates
    marker = text_size * 0.6
    for index, (members, _, _) in enumerate(entries):
        layer = layout.layer(index, 0)
        for gate in members:
            for flop in flops_of[gate]:
                top.shapes(layer).insert(footprint(design.components[flop], macros[design.components[flop].master]))
            centre = footprint(design.components[gate], macros[design.components[gate].master]).center()
            top.shapes(layout.layer(MARKER, 0)).insert(db.DBox(centre.x - marker / 2, centre.y - marker / 2,
                                                               centre.x + marker / 2, centre.y + marker / 2))
            label(layout, top, str(index + 1), centre.x + 0.7 * marker, centre.y + 0.7 * marker, text_size)

    # legend in rows under the die
    legend = [(index, text) for index, (_, text, _) in enumerate(entries)]
    legend += [(FREE, f"flops on the free clock  {len(free)}"), (MEMORY, "SRAM"), (MARKER, "clock gate cell")]
    swatch = text_size
    column = max(len(text) for _, text in legend) * 0.85 * text_size + 2.5 * swatch
    per_row = max(1, int(die_width // column))
    row_height = 1.8 * text_size
    for position, (index, text) in enumerate(legend):
        row, place = divmod(position, per_row)
        x = x0 + place * column
        y = y0 - (row + 1) * row_height
        top.shapes(layout.layer(index, 0)).insert(db.DBox(x, y - swatch / 2, x + swatch, y + swatch / 2))
        label(layout, top, text, x + 1.5 * swatch, y, text_size)
    rows = (len(legend) + per_row - 1) // per_row
    frame = db.DBox(x0 - text_size, y0 - (rows + 0.7) * row_height, x1 + text_size, y1 + text_size)

    view = lay.LayoutView()
    view.show_layout(layout, False)
    view.clear_layers()

    def show(index, fill, frame_colour, hollow=False, width=0):
        node = lay.LayerPropertiesNode()
        node.source = f"{index}/0"
        node.fill_color = fill
        node.frame_color = frame_colour
        node.dither_pattern = 1 if hollow else 0
        node.width = width
        view.insert_layer(view.end_layers(), node)

    show(PARTITION, 0xEEEEEE, 0x909090, width=2)
    show(MEMORY, 0xA8A8A8, 0x707070)
    show(FREE, 0xDADADA, 0xDADADA)
    for index, (_, _, colour) in enumerate(entries):
        show(index, colour, colour)
    show(MARKER, 0x000000, 0x000000, hollow=True, width=1)
    show(DIE, 0x000000, 0x000000, hollow=True, width=1)
    show(TEXT_LAYER, 0x000000, 0x000000)

    for name, value in (("background-color", "#ffffff"), ("grid-visible", "false"), ("inst-visible", "false"),
                        ("text-font", "2"), ("apply-text-trans", "true"), ("text-point-mode", "false")):
        view.set_config(name, value)
    view.max_hier()
    height = round(args.width * frame.height() / frame.width())
    view.save_image_with_options(args.out, args.width, height, 0, 2, 0, frame, False)

    for gate in gates:
        print(f"gate_picture: {gate} {len(flops_of[gate])} flops")
    print(f"gate_picture: {len(gates)} gates over {len(gated)} flops, {len(free)} flops on the free clock")
    print(f"gate_picture: {args.out} {args.width} x {height} px")


if __name__ == "__main__":
    main()
