#!/usr/bin/env python3
"""Partition utilization: standard-cell area over the core less its SRAMs and their halos."""

import argparse
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
import check_items as items  # noqa: E402


def measure(design, lef, classes, halo):
    core = items.core_of(design)
    macros = [c for c in design.components.values() if lef[c.master].kind == "BLOCK"]
    blocked = items.union_area(items.blocked_boxes(macros, lef, halo, core))
    free = (core[2] - core[0]) * (core[3] - core[1]) - blocked
    cells = sum(lef[c.master].width * lef[c.master].height for c in design.components.values()
                if items.is_standard_cell(c.master, classes))
    return core, macros, free, cells


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", action="append", default=[])
    parser.add_argument("--settings", required=True, help="the level's flow settings, for the macro halo")
    parser.add_argument("--target", type=float, required=True, help="percent")
    parser.add_argument("--tolerance", type=float, required=True, help="points either side of the target")
    parser.add_argument("--macros", type=int, help="SRAMs the partition must hold")
    args = parser.parse_args()

    def body(report):
        design, lef, classes = items.read_layout(args.def_file, args.lef, report)
        halo = items.halo_of(args.settings)
        core, macros, free, cells = measure(design, lef, classes, halo)
        if args.macros is not None:
            report.item(len(macros) == args.macros, f"{design.name}: {len(macros)} SRAMs (expected {args.macros})")
        report.item(free > 0, f"{design.name}: core {core[2] - core[0]:.2f} x {core[3] - core[1]:.2f} um,"
                    f" {free:,.0f} um2 free of SRAMs and their {halo[0]:g} x {halo[1]:g} um halos")
        percent = cells / free * 100 if free > 0 else 0.0
        low, high = args.target - args.tolerance, args.target + args.tolerance
        report.item(low <= percent <= high,
                    f"{design.name}: utilization {percent:.1f}% ({cells:,.0f} um2 of standard cells,"
                    f" target {args.target:g} within {args.tolerance:g} points)")

    items.run("check_utilization", body)


if __name__ == "__main__":
    main()
