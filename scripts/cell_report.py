#!/usr/bin/env python3
"""Cells, flip-flops and area of each unit of a flat gate-level netlist,
against the unit budgets of the architecture plan ("Noatak-FEX architecture",
section Budgets).

A cell belongs to the unit whose instance name appears in its hierarchical
name (u_hit_merge.fifo_data[3][97], boundary[0].u_iso_clamp._112_).
Instances and their modules are read from the level's own RTL file. Cells
that lie in no unit are the level's own glue logic.
"""

import argparse
import os
import re
import sys

# budget rows of each level: row name, cells, modules counted in it
BUDGETS = {
    "fex_group": {
        "total": 28000,
        "flops": 6000,
        "rows": [
            ("strips", 24000, ["fex_strip"]),
            ("ring buffers, merges, BIST and boundary", 4000, ["ring_buffer", "group_hit_merge", "group_raw_port", "group_bist", "reset_sync", "sync_2ff", None]),
        ],
    },
    "noatak_fex": {
        "total": 22000,
        "flops": 4500,
        "rows": [
            ("registers", 7000, ["cfg_regs"]),
            ("hub", 9500, ["hit_merge", "hit_buffer", "trigger_matcher", "raw_collect", "readout_framer"]),
            ("BIST", 2000, ["mbist_ctrl"]),
            ("hk side", 1000, ["reg_port", "power_seq"]),
            ("clamps and buffers", 1500, ["iso_clamp"]),
            ("time stamp and misc", 1000, ["timestamp", "reset_sync", "sync_2ff", None]),
        ],
    },
}

PLANNED_AREA_PER_CELL = 20.0


def read_liberty(paths):
    """Area of each cell and whether it is a flip-flop or latch."""
    cells = {}
    for path in paths:
        name = None
        depth = 0
        for line in open(path):
            match = re.match(r"\s*cell\s*\(\s*\"?([\w$]+)\"?\s*\)", line)
            if match and depth == 1:
                name = match.group(1)
                cells[name] = {"area": 0.0, "sequential": False}
            if name and depth == 2:
                area = re.match(r"\s*area\s*:\s*([\d.eE+-]+)", line)
                if area:
                    cells[name]["area"] = float(area.group(1))
                if re.match(r"\s*(ff|latch|ff_bank|latch_bank)\s*\(", line):
                    cells[name]["sequential"] = True
            depth += line.count("{") - line.count("}")
            if depth <= 1:
                name = None
    return cells


def read_instances(rtl_path):
    """Instance name to module name for the units that the level instantiates."""
    text = re.sub(r"//[^\n]*|/\*.*?\*/", "", open(rtl_path).read(), flags=re.S)
    instances = {}
    pattern = r"^\s*(\w+)\s*(?:#\s*\((?:[^()]|\([^()]*\))*\)\s*)?(u_\w+)\s*(?:\[[^\]]*\]\s*)?\("
    for module, instance in re.findall(pattern, text, re.M):
        instances[instance] = module
    return instances


def netlist_cells(netlist_path, top):
    """(cell type, instance name) of every cell in the top module of a flat netlist."""
    text = open(netlist_path).read()
    body = re.search(r"^module\s+%s\b(.*?)^endmodule" % re.escape(top), text, re.M | re.S)
    if not body:
        sys.exit("cell_report: no module %s in %s" % (top, netlist_path))
    pattern = r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\("
    for cell, name in re.findall(pattern, body.group(1), re.M):
        if cell in ("module", "input", "output", "inout", "wire", "assign", "reg"):
            continue
        yield cell, name.lstrip("\\")


def split_path(name):
    """Hierarchy levels of a flat name; dots inside brackets belong to the level."""
    parts = []
    level = ""
    depth = 0
    for char in name:
        if char == "[":
            depth += 1
        elif char == "]":
            depth -= 1
        if char in "./" and depth == 0:
            parts.append(level)
            level = ""
        else:
            level += char
    parts.append(level)
    return parts


def unit_of(name, instances):
    parts = split_path(name)
    for index, part in enumerate(parts[:-1]):
        if part in instances:
            return ".".join(parts[: index + 1]), instances[part]
    return None, None


def main():
    parser = argparse.ArgumentParser(description=__doc__.split("\n\n")[0])
    parser.add_argument("netlist", help="flat gate-level Verilog")
    parser.add_argument("--level", required=True, choices=sorted(BUDGETS))
    parser.add_argument("--rtl", help="RTL of the level (default rtl/LEVEL.sv)")
    parser.add_argument("--liberty", action="append", help="Liberty files (default the kit's slow corner and SRAMs)")
    args = parser.parse_args()

    kit = os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), "ihp-sg13g2", "libs.ref")
    liberty = args.liberty or [
        os.path.join(kit, "sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib"),
        os.path.join(kit, "sg13g2_sram/lib/RM_IHPSG13_1P_64x64_c2_bm_bist_slow_1p08V_125C.lib"),
        os.path.join(kit, "sg13g2_sram/lib/RM_IHPSG13_2P_256x32_c2_bm_bist_slow_1p08V_125C.lib"),
    ]
    library = read_liberty(liberty)
    instances = read_instances(args.rtl or os.path.join("rtl", args.level + ".sv"))
    if not instances:
        sys.exit("cell_report: no unit instances (u_*) found in the level's RTL")

    units = {}
    boxes = []
    unknown = set()
    for cell, name in netlist_cells(args.netlist, args.level):
        if cell not in library:
            if cell in ("fex_group",):
                boxes.append(name)
                continue
            unknown.add(cell)
            continue
        path, module = unit_of(name, instances)
        key = (path or "(glue)", module)
        entry = units.setdefault(key, {"cells": 0, "flops": 0, "area": 0.0, "macros": 0, "macro_area": 0.0})
        info = library[cell]
        if cell.startswith("RM_IHPSG13"):
            entry["macros"] += 1
            entry["macro_area"] += info["area"]
        else:
            entry["cells"] += 1
            entry["flops"] += info["sequential"]
            entry["area"] += info["area"]
    if unknown:
        sys.exit("cell_report: cells without Liberty: " + ", ".join(sorted(unknown)))
    if not units:
        sys.exit("cell_report: the netlist holds no cells")

    print("Units of %s in %s" % (args.level, args.netlist))
    print()
    print("%-36s %-16s %8s %7s %11s %6s" % ("instance", "module", "cells", "flops", "area um2", "SRAMs"))
    for (path, module), entry in sorted(units.items(), key=lambda item: -item[1]["cells"]):
        print("%-36s %-16s %8d %7d %11.0f %6d" % (path, module or "-", entry["cells"], entry["flops"], entry["area"], entry["macros"]))
    for name in boxes:
        print("%-36s %-16s %8s %7s %11s %6s" % (name, "fex_group", "box", "-", "-", "-"))

    budget = BUDGETS[args.level]
    print()
    print("%-42s %8s %8s %7s" % ("budget row", "cells", "budget", "ratio"))
    counted = set()
    for row, limit, modules in budget["rows"]:
        cells = 0
        for key, entry in units.items():
            if key[1] in modules and key not in counted:
                cells += entry["cells"]
                counted.add(key)
        print("%-42s %8d %8d %6.2fx" % (row, cells, limit, cells / limit))
    left = [key for key in units if key not in counted]
    if left:
        print("not in any row: " + ", ".join("%s (%s)" % key for key in left))

    cells = sum(entry["cells"] for entry in units.values())
    flops = sum(entry["flops"] for entry in units.values())
    area = sum(entry["area"] for entry in units.values())
    macro_area = sum(entry["macro_area"] for entry in units.values())
    print()
    print("%-42s %8d %8d %6.2fx" % ("cells", cells, budget["total"], cells / budget["total"]))
    print("%-42s %8d %8d %6.2fx" % ("flip-flops", flops, budget["flops"], flops / budget["flops"]))
    print("%-42s %8.1f %8.1f" % ("standard-cell area per cell (um2)", area / cells, PLANNED_AREA_PER_CELL))
    print("%-42s %8.0f" % ("standard-cell area (um2)", area))
    print("%-42s %8.0f" % ("SRAM area (um2)", macro_area))


if __name__ == "__main__":
    main()
