#!/usr/bin/env python3
"""Draw a level's layout with its standard cells coloured by unit, its memories and partitions, and a legend."""

import argparse
import sys
from pathlib import Path

import klayout.db as db
import klayout.lay as lay

sys.path.insert(0, str(Path(__file__).resolve().parent))
import readers  # noqa: E402

# instance name prefixes of each unit, legend label, colour
UNITS = {
    "noatak_fex": [
        (("u_cfg_regs.",), "cfg_regs", 0x1F77B4),
        (("u_hit_merge.",), "hit_merge", 0xFF7F0E),
        (("u_hit_buffer.",), "hit_buffer", 0x2CA02C),
        (("u_trigger_matcher.",), "trigger_matcher", 0xD62728),
        (("u_raw_collect.",), "raw_collect", 0x9467BD),
        (("u_readout_framer.",), "readout_framer", 0x8C564B),
        (("boundary[",), "group boundary", 0xE6B800),
        (("u_reg_port.", "u_hk_reset."), "reg_port", 0xE377C2),
        (("u_power_seq.", "u_power_reset."), "power_seq", 0x17BECF),
        (("u_mbist_ctrl.",), "mbist_ctrl", 0x9ACD32),
    ],
    "fex_group": [
        (("strip[0].",), "strip 0", 0x1F77B4),
        (("strip[1].",), "strip 1", 0x2CA02C),
        (("ring[",), "ring buffer", 0xD62728),
        (("u_raw_port.",), "raw port", 0x9467BD),
        (("u_hit_merge.",), "hit merge", 0xFF7F0E),
        (("u_bist.",), "BIST", 0xE6B800),
    ],
}
GLUE = ("buffers and glue", 0xC8C8C8)
MEMORY = ("SRAM", 0x505050)
SKIPPED = ("sg13g2_fill", "sg13g2_decap")

GLUE_LAYER, MEMORY_LAYER, OUTLINE_LAYER, TEXT_LAYER, DIE_LAYER = 100, 101, 102, 103, 104


def footprint(component, macro):
    width, height = macro.width, macro.height
    if component.orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    return db.DBox(component.x, component.y, component.x + width, component.y + height)


def label(layout, cell, text, x, y, size, halign=db.HAlign.HAlignLeft):
    shape = db.DText(text, db.DTrans(db.DVector(x, y)), size, -1)
    shape.halign = halign
    shape.valign = db.VAlign.VAlignCenter
    cell.shapes(layout.layer(TEXT_LAYER, 0)).insert(shape)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", action="append", default=[])
    parser.add_argument("--width", type=int, default=1000, help="picture width in pixels")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    design = readers.read_def(args.def_file)
    macros = readers.read_lef(args.lef)
    if design.name not in UNITS:
        raise SystemExit(f"layout_picture: no units listed for {design.name}")
    units = UNITS[design.name]

    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell(design.name)
    regions = {index: db.Region() for index in range(len(units))}
    regions[GLUE_LAYER] = db.Region()
    memories, blocks = [], []
    counts = dict.fromkeys(regions, 0)

    for component in design.components.values():
        macro = macros.get(component.master)
        if macro is None:
            raise SystemExit(f"layout_picture: no LEF view of {component.master} ({component.name})")
        if component.master.startswith(SKIPPED):
            continue
        box = footprint(component, macro)
        if macro.kind == "BLOCK":
            (memories if component.master.startswith("RM_") else blocks).append((component.name, box))
            continue
        index = next((i for i, (prefixes, _, _) in enumerate(units) if component.name.startswith(prefixes)), GLUE_LAYER)
        regions[index].insert(box.to_itype(layout.dbu))
        counts[index] += 1

    for index, region in regions.items():
        top.shapes(layout.layer(index, 0)).insert(region.merged())
    for _, box in memories:
        top.shapes(layout.layer(MEMORY_LAYER, 0)).insert(box)

    # partition outlines with their names
    x0, y0, x1, y1 = design.die
    die_width = x1 - x0
    text_size = die_width / 70
    for name, box in blocks:
        top.shapes(layout.layer(OUTLINE_LAYER, 0)).insert(box)
        label(layout, top, name, box.center().x, box.center().y, 1.2 * text_size, db.HAlign.HAlignCenter)
    top.shapes(layout.layer(DIE_LAYER, 0)).insert(db.DBox(x0, y0, x1, y1))

    # legend in rows under the die
    entries = [(index, name, colour) for index, (_, name, colour) in enumerate(units)]
    entries.append((GLUE_LAYER, *GLUE))
    if memories:
        entries.append((MEMORY_LAYER, *MEMORY))
    swatch = text_size
    column = max(len(name) for _, name, _ in entries) * 0.85 * text_size + 2.5 * swatch
    per_row = max(1, int(die_width // column))
    row_height = 1.8 * text_size
    for position, (index, name, _) in enumerate(entries):
        row, place = divmod(position, per_row)
        x = x0 + place * column
        y = y0 - (row + 1) * row_height
        layer = layout.layer(index, 0)
        top.shapes(layer).insert(db.DBox(x, y - swatch / 2, x + swatch, y + swatch / 2))
        label(layout, top, name, x + 1.5 * swatch, y, text_size)
    rows = (len(entries) + per_row - 1) // per_row
    frame = db.DBox(x0 - text_size, y0 - (rows + 0.7) * row_height, x1 + text_size, y1 + text_size)

    # shown from memory, because OASIS drops the size and alignment of texts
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

    show(GLUE_LAYER, GLUE[1], GLUE[1])
    for index, (_, _, colour) in enumerate(units):
        show(index, colour, colour)
    show(MEMORY_LAYER, MEMORY[1], 0x000000)
    show(OUTLINE_LAYER, 0x000000, 0x000000, hollow=True, width=2)
    show(DIE_LAYER, 0x000000, 0x000000, hollow=True, width=1)
    show(TEXT_LAYER, 0x000000, 0x000000)

    for name, value in (("background-color", "#ffffff"), ("grid-visible", "false"), ("inst-visible", "false"),
                        ("text-font", "2"), ("apply-text-trans", "true"), ("text-point-mode", "false")):
        view.set_config(name, value)
    view.max_hier()
    height = round(args.width * frame.height() / frame.width())
    view.save_image_with_options(args.out, args.width, height, 0, 2, 0, frame, False)

    for index, (_, name, _) in enumerate(units):
        print(f"layout_picture: {name} {counts[index]} cells")
    print(f"layout_picture: {GLUE[0]} {counts[GLUE_LAYER]} cells, {len(memories)} memories, {len(blocks)} partitions")
    print(f"layout_picture: {args.out} {args.width} x {height} px")


if __name__ == "__main__":
    main()
