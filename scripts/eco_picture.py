#!/usr/bin/env python3
"""Draw the part of a level that a metal-only ECO touched: the cells around
it in grey, the changed flops in red, the spares that the patch used in blue
and the unused spares in light blue, with a flight line from each spare to
the flops that it serves. Flight lines show connections, not routes."""

import argparse
import json
import sys
from pathlib import Path

import klayout.db as db
import klayout.lay as lay

sys.path.insert(0, str(Path(__file__).resolve().parent))
import readers  # noqa: E402

CELLS, FLOPS, USED, SPARES, LINES, TEXT, FRAME = range(100, 107)
SKIPPED = ("sg13g2_fill", "sg13g2_decap")
MARGIN = 110.0


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", action="append", default=[])
    parser.add_argument("--spares", required=True, help="the patch's report, eco_spares.json")
    parser.add_argument("--width", type=int, default=1000)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    design = readers.read_def(args.def_file)
    macros = readers.read_lef(args.lef)
    report = json.load(open(args.spares))

    # spare, flop pairs
    links = [(report["scan_enable"]["spare"], entry["register"]) for entry in report["spares"]]
    links += [(entry["spare"], entry["register"]) for entry in report["spares"]]
    used = {spare for spare, _ in links}
    flops = {flop for _, flop in links}
    for name in used | flops:
        if name not in design.components:
            raise SystemExit(f"eco_picture: {name} is not in {args.def_file}")

    def box(name):
        component = design.components[name]
        macro = macros[component.master]
        width, height = macro.width, macro.height
        if component.orient in ("E", "W", "FE", "FW"):
            width, height = height, width
        return db.DBox(component.x, component.y, component.x + width, component.y + height)

    window = db.DBox()
    for name in used | flops:
        window += box(name)
    window = window.enlarged(MARGIN, MARGIN)

    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell(design.name)
    regions = {index: db.Region() for index in (CELLS, FLOPS, USED, SPARES)}
    for name, component in design.components.items():
        if component.master.startswith(SKIPPED) or macros.get(component.master) is None:
            continue
        shape = box(name)
        if not shape.overlaps(window):
            continue
        if name in flops:
            index = FLOPS
        elif name in used:
            index = USED
        elif name.startswith("spare_") and not name.endswith("_tie"):
            index = SPARES
        else:
            index = CELLS
        regions[index].insert(shape.to_itype(layout.dbu))
    for index, region in regions.items():
        top.shapes(layout.layer(index, 0)).insert(region.merged() if index == CELLS else region)

    # flight lines and names of the spares used
    text_size = window.width() / 80
    for spare, flop in links:
        path = db.DPath([box(spare).center(), box(flop).center()], text_size / 8)
        top.shapes(layout.layer(LINES, 0)).insert(path)
    for spare in sorted(used):
        centre = box(spare).center()
        top.shapes(layout.layer(TEXT, 0)).insert(db.DText(spare, db.DTrans(db.DVector(centre.x, centre.y + text_size)),
                                                           text_size, -1))
    top.shapes(layout.layer(FRAME, 0)).insert(window)

    view = lay.LayoutView()
    view.show_layout(layout, False)
    view.clear_layers()
    for index, fill, hollow, width in ((CELLS, 0xD0D0D0, False, 0), (SPARES, 0x9ECAE9, False, 0),
                                       (USED, 0x1F4E9E, False, 0), (FLOPS, 0xD62728, False, 0),
                                       (LINES, 0x1F4E9E, False, 0), (TEXT, 0x000000, False, 0),
                                       (FRAME, 0x000000, True, 1)):
        node = lay.LayerPropertiesNode()
        node.source = f"{index}/0"
        node.fill_color = fill
        node.frame_color = fill
        node.dither_pattern = 1 if hollow else 0
        node.width = width
        view.insert_layer(view.end_layers(), node)
    for name, value in (("background-color", "#ffffff"), ("grid-visible", "false"), ("text-font", "2"),
                        ("apply-text-trans", "true"), ("text-point-mode", "false")):
        view.set_config(name, value)
    view.max_hier()
    height = round(args.width * window.height() / window.width())
    view.save_image_with_options(args.out, args.width, height, 0, 2, 0, window, False)
    print(f"eco_picture: {len(used)} spares and {len(flops)} flops in a window of "
          f"{window.width():.0f} x {window.height():.0f} um, {args.out} {args.width} x {height} px")


if __name__ == "__main__":
    main()
