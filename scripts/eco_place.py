#!/usr/bin/env python3
"""Places an ECO's new cells and the spare cells on free sites of a routed level.

Free sites are those that filler cells hold in the routed start. Every new
cell and spare takes the run of fillers nearest its target, only those fillers
go, and no other cell moves. Spares stand in clusters on a grid over the
standard-cell area, one cluster for each tile that holds placed cells, and
the script fails if a placed cell is left farther than the allowed distance
from a spare of each kind.
"""

import argparse
import json
import math
import re
import sys

from readers import read_def, read_lef

FILL = re.compile(r"sg13g2_(fill|decap)_\d+$")

# kind, cell, inputs tied high
SPARE_KINDS = [
    ("inv", "sg13g2_inv_2", ["A"]),
    ("buf", "sg13g2_buf_2", ["A"]),
    ("nand2", "sg13g2_nand2_1", ["A", "B"]),
    ("nor2", "sg13g2_nor2_1", ["A", "B"]),
    ("aoi21", "sg13g2_a21oi_1", ["A1", "A2", "B1"]),
    ("mux2", "sg13g2_mux2_1", ["A0", "A1", "S"]),
    ("dff", "sg13g2_dfrbpq_1", ["D", "CLK", "RESET_B"]),
]
TIE = "sg13g2_tiehi"
ORIENT = {"N": "R0", "S": "R180", "FN": "MY", "FS": "MX", "W": "R90", "E": "R270", "FW": "MY90", "FE": "MX90"}


class Runs:
    """Runs of filler cells in each row, which new cells may take."""

    def __init__(self, design, macros):
        self.site = design.rows[0][5]
        self.rows = {}
        self.fillers = {}
        for name, component in design.components.items():
            if FILL.match(component.master) and not component.master.startswith("sg13g2_decap"):
                width = macros[component.master].width
                self.fillers.setdefault(round(component.y, 3), []).append(
                    [component.x, component.x + width, name, ORIENT[component.orient]])
        for y, items in self.fillers.items():
            items.sort()
            runs = []
            for x0, x1, name, orient in items:
                if runs and abs(runs[-1][1] - x0) < 1e-3:
                    runs[-1][1] = x1
                    runs[-1][3].append((x0, x1, name))
                else:
                    runs.append([x0, x1, orient, [(x0, x1, name)]])
            self.rows[y] = runs
        self.removed = []

    def take(self, width, x, y, limit=400.0):
        """The free span nearest (x, y) that holds width; its fillers go."""
        best = None
        for row_y, runs in self.rows.items():
            if abs(row_y - y) > limit:
                continue
            for run in runs:
                if run[1] - run[0] < width - 1e-6:
                    continue
                left = min(max(x, run[0]), run[1] - width)
                left = run[0] + round((left - run[0]) / self.site) * self.site
                left = min(max(left, run[0]), run[1] - width)
                distance = abs(left - x) + abs(row_y - y)
                if best is None or distance < best[0]:
                    best = (distance, row_y, run, left)
        if best is None:
            sys.exit(f"eco_place: no free span of {width} um near ({x:.1f}, {y:.1f})")
        _, row_y, run, left = best
        right = left + width
        for filler in run[3]:
            if filler[0] < right - 1e-6 and filler[1] > left + 1e-6:
                self.removed.append(filler[2])
        runs = self.rows[row_y]
        index = runs.index(run)
        pieces = []
        if left - run[0] > 1e-6:
            pieces.append([run[0], left, run[2], [f for f in run[3] if f[1] <= left + 1e-6]])
        if run[1] - right > 1e-6:
            pieces.append([right, run[1], run[2], [f for f in run[3] if f[0] >= right - 1e-6]])
        runs[index:index + 1] = pieces
        return left, row_y, run[2]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True, help="DEF of the routed start")
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--patch", help="report of the functional patch, whose new cells are placed first")
    parser.add_argument("--patch-places", help="targets of the patch's new cells")
    parser.add_argument("--pitch", type=float, default=200.0, help="largest tile side of the spare grid, um")
    parser.add_argument("--reach", type=float, default=150.0, help="largest distance from a placed cell to a spare of each kind, um")
    parser.add_argument("--kind-reach", action="append", default=[], metavar="KIND=UM",
                        help="a larger distance for one kind of spare")
    parser.add_argument("--level", required=True)
    parser.add_argument("--tcl", required=True)
    parser.add_argument("--report", required=True)
    args = parser.parse_args()

    macros = read_lef(args.lef)
    design = read_def(args.def_file)
    runs = Runs(design, macros)
    units = design.units

    placed_cells = [c for c in design.components.values()
                    if c.status != "UNPLACED" and macros[c.master].kind == "CORE" and not FILL.match(c.master)
                    and not c.master.startswith("sg13g2_antenna")]
    cell_area = sum(macros[c.master].width * macros[c.master].height for c in placed_cells)

    lines = [f"# generated by scripts/eco_place.py from {args.def_file}", "set block [ord::get_db_block]",
             "set db [ord::get_db]", ""]

    # the patch's cells first, each on the free span nearest its target
    patch_cells = []
    if args.patch_places:
        targets = json.load(open(args.patch_places))
        lines.append("# the patch's cells")
        # the two tie cells of a REVISION bit abut, so that a metal change can move the bit between them
        partners = {name: name[:-len("u_high")] + "u_low" for name in targets if name.endswith(".u_high")}
        partners = {high: low for high, low in partners.items() if low in targets}
        for name, (master, x, y) in targets.items():
            if name in partners.values():
                continue
            group = [name] + ([partners[name]] if name in partners else [])
            width = sum(macros[targets[member][0]].width for member in group)
            left, row_y, orient = runs.take(width, x - width / 2, y)
            for member in group:
                lines.append(f"set inst [$block findInst {{{member}}}]")
                lines.append(f"$inst setOrient {orient}")
                lines.append(f"$inst setLocation {round(left * units)} {round(row_y * units)}")
                patch_cells.append(member)
                left += macros[targets[member][0]].width
        lines.append("")

    # spare clusters: one for each tile of the grid that holds placed cells
    x0 = min(r[1] for r in design.rows)
    y0 = min(r[2] for r in design.rows)
    x1 = max(r[1] + r[3] * r[5] for r in design.rows)
    y1 = max(r[2] for r in design.rows) + 3.78
    columns = math.ceil((x1 - x0) / args.pitch)
    rows = math.ceil((y1 - y0) / args.pitch)
    tile_w, tile_h = (x1 - x0) / columns, (y1 - y0) / rows
    occupied = set()
    for cell in placed_cells:
        occupied.add((min(int((cell.x - x0) / tile_w), columns - 1), min(int((cell.y - y0) / tile_h), rows - 1)))

    spares = []
    nearest = {kind: [float("inf")] * len(placed_cells) for kind, _, _ in SPARE_KINDS}
    lines.append("# spare cells, each with its own tie cell beside it")

    def add_spare(kind, master, inputs, x, y):
        name = f"spare_{sum(1 for s in spares if s[1] == kind):03d}_{kind}"
        width = macros[master].width
        left, row_y, orient = runs.take(width, x - width / 2, y)
        spares.append((name, kind, master, left, row_y))
        tie = name + "_tie"
        tie_left, tie_y, tie_orient = runs.take(macros[TIE].width, left + width, row_y)
        lines.append(f"set inst [odb::dbInst_create $block [$db findMaster {master}] {name}]")
        lines.append(f"$inst setOrient {orient}")
        lines.append(f"$inst setLocation {round(left * units)} {round(row_y * units)}")
        lines.append("$inst setPlacementStatus PLACED")
        lines.append(f"set net [odb::dbNet_create $block {name}_high]")
        for pin in inputs:
            lines.append(f"[$inst findITerm {pin}] connect $net")
        lines.append(f"set tie [odb::dbInst_create $block [$db findMaster {TIE}] {tie}]")
        lines.append(f"$tie setOrient {tie_orient}")
        lines.append(f"$tie setLocation {round(tie_left * units)} {round(tie_y * units)}")
        lines.append("$tie setPlacementStatus PLACED")
        lines.append("[$tie findITerm L_HI] connect $net")
        lines.append("foreach object [list $inst $tie $net] {\n  $object setDoNotTouch 1\n}")
        distances = nearest[kind]
        for index, cell in enumerate(placed_cells):
            squared = (cell.x - left) ** 2 + (cell.y - row_y) ** 2
            if squared < distances[index]:
                distances[index] = squared

    # a cluster at the middle of each tile that holds cells
    for row in range(rows):
        for column in range(columns):
            if (column, row) in occupied:
                for kind, master, inputs in SPARE_KINDS:
                    add_spare(kind, master, inputs, x0 + (column + 0.5) * tile_w, y0 + (row + 0.5) * tile_h)
    cluster = len(spares) // len(SPARE_KINDS)

    reach = {kind: args.reach for kind, _, _ in SPARE_KINDS}
    for item in args.kind_reach:
        kind, value = item.split("=")
        if kind not in reach:
            sys.exit(f"eco_place: no spare kind {kind}")
        reach[kind] = float(value)

    # one more spare of a kind where a cell is still too far from one
    for kind, master, inputs in SPARE_KINDS:
        for _ in range(cluster):
            distances = nearest[kind]
            index = max(range(len(distances)), key=distances.__getitem__)
            if distances[index] <= reach[kind] ** 2:
                break
            add_spare(kind, master, inputs, placed_cells[index].x, placed_cells[index].y)
    worst = {}
    for kind, _, _ in SPARE_KINDS:
        distances = nearest[kind]
        index = max(range(len(distances)), key=distances.__getitem__)
        worst[kind] = (round(math.sqrt(distances[index]), 1), placed_cells[index].name)
    lines.append("")

    lines.append("# fillers that the new cells displace")
    lines.append("set eco_displaced_fillers {")
    lines.extend(f"  {{{name}}}" for name in runs.removed)
    lines.append("}")
    lines.append("foreach name $eco_displaced_fillers {\n  odb::dbInst_destroy [$block findInst $name]\n}")
    with open(args.tcl, "w") as out:
        out.write("\n".join(lines) + "\n")

    spare_area = sum((macros[s[2]].width + macros[TIE].width) * macros[s[2]].height for s in spares)
    report = {
        "level": args.level,
        "clusters": cluster,
        "added_for_reach": len(spares) - cluster * len(SPARE_KINDS),
        "tiles": f"{columns} x {rows} of {tile_w:.1f} x {tile_h:.1f} um",
        "spares": {kind: sum(1 for s in spares if s[1] == kind) for kind, _, _ in SPARE_KINDS},
        "tie_cells": len(spares),
        "spare_area_um2": round(spare_area, 1),
        "cell_area_um2": round(cell_area, 1),
        "spare_share_pct": round(100 * spare_area / cell_area, 2),
        "patch_cells_placed": len(patch_cells),
        "fillers_displaced": len(runs.removed),
        "farthest_um": worst,
        "reach_um": reach,
    }
    json.dump(report, open(args.report, "w"), indent=1)
    print(json.dumps(report))
    misses = [kind for kind, (far, _) in worst.items() if far > reach[kind]]
    if misses:
        sys.exit(f"eco_place: cells farther than {args.reach} um from a spare: {', '.join(misses)}")


if __name__ == "__main__":
    main()
