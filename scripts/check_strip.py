#!/usr/bin/env python3
"""Utilization of the top's north strip in windows stepped along its length."""

import argparse
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
import check_items as items  # noqa: E402


def window_starts(left, right, width, step):
    starts = []
    x = left
    while x + width < right - 1e-6:
        starts.append(x)
        x += step
    starts.append(max(left, right - width))
    return starts


def strip_of(design, lef, block):
    """The core above the partitions, or None where no partition is placed."""
    core = items.core_of(design)
    blocks = [c for c in design.components.values() if c.master == block]
    if not blocks:
        return None
    return (core[0], max(items.box_of(b, lef)[3] for b in blocks), core[2], core[3])


def windows(design, lef, classes, halo, block, width, step):
    """Cell area over free area in each window of the strip, as (left, right, percent, used, free)."""
    strip = strip_of(design, lef, block)
    macros = [c for c in design.components.values() if lef[c.master].kind == "BLOCK" and c.master != block]
    cells = [items.box_of(c, lef) for c in design.components.values() if items.is_standard_cell(c.master, classes)]
    cells = [box for box in cells if box[3] > strip[1]]
    found = []
    for start in window_starts(strip[0], strip[2], width, step):
        window = (start, strip[1], min(start + width, strip[2]), strip[3])
        blocked = items.union_area(items.blocked_boxes(macros, lef, halo, window))
        free = (window[2] - window[0]) * (window[3] - window[1]) - blocked
        used = sum(items.overlap_area(box, window) for box in cells if box[0] < window[2] and box[2] > window[0])
        found.append((window[0], window[2], used / free * 100 if free > 0 else float("inf"), used, free))
    return found


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", action="append", default=[])
    parser.add_argument("--settings", required=True, help="the top's flow settings, for the macro halo")
    parser.add_argument("--block", required=True, help="master of the partition, whose tops bound the strip")
    parser.add_argument("--window", type=float, required=True, help="um")
    parser.add_argument("--step", type=float, required=True, help="um")
    parser.add_argument("--limit", type=float, required=True, help="percent")
    args = parser.parse_args()

    def body(report):
        design, lef, classes = items.read_layout(args.def_file, args.lef, report)
        halo = items.halo_of(args.settings)
        strip = strip_of(design, lef, args.block)
        report.item(strip is not None and strip[3] > strip[1], f"{args.block} instances below the strip"
                    + (f", which runs from y = {strip[1]:.2f} to {strip[3]:.2f} um ({strip[3] - strip[1]:.2f} um high,"
                       f" {strip[2] - strip[0]:.2f} um long)" if strip else ""))
        if strip is None:
            return
        for left, right, percent, used, free in windows(design, lef, classes, halo, args.block, args.window, args.step):
            report.item(percent <= args.limit, f"window {left:.0f} to {right:.0f} um: {percent:.1f}%"
                        f" ({used:,.0f} of {free:,.0f} um2 free, at most {args.limit:g}%)")

    items.run("check_strip", body)


if __name__ == "__main__":
    main()
