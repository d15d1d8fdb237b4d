#!/usr/bin/env python3
"""Channels at the top: gaps between neighbouring partitions and from the partitions to the core edges."""

import argparse
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
import check_items as items  # noqa: E402


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", action="append", default=[])
    parser.add_argument("--block", required=True, help="master of the partition")
    parser.add_argument("--count", type=int, required=True, help="partition instances expected")
    parser.add_argument("--limit", type=float, required=True, help="widest channel in um")
    parser.add_argument("--edges", default="west south east", help="core edges that face a channel")
    args = parser.parse_args()

    def body(report):
        design, lef, _ = items.read_layout(args.def_file, args.lef, report)
        core = items.core_of(design)
        blocks = sorted((c for c in design.components.values() if c.master == args.block), key=lambda c: c.x)
        report.item(len(blocks) == args.count,
                    f"{len(blocks)} {args.block} instances (expected {args.count}): {' '.join(b.name for b in blocks)}")
        if not blocks:
            return
        boxes = [items.box_of(block, lef) for block in blocks]

        # one row, each neighbour facing the next across its channel
        low, high = max(box[1] for box in boxes), min(box[3] for box in boxes)
        report.item(high > low, f"{args.block} instances share one row ({high - low:.2f} um of common height)")
        for (left, left_box), (right, right_box) in zip(zip(blocks, boxes), zip(blocks[1:], boxes[1:])):
            gap = right_box[0] - left_box[2]
            report.item(0 <= gap <= args.limit,
                        f"channel {left.name} to {right.name}: {gap:.2f} um (at most {args.limit:g})")

        gaps = {
            "west": [("west core edge", boxes[0][0] - core[0])],
            "east": [("east core edge", core[2] - boxes[-1][2])],
            "south": [(f"south core edge below {block.name}", box[1] - core[1]) for block, box in zip(blocks, boxes)],
            "north": [(f"north core edge above {block.name}", core[3] - box[3]) for block, box in zip(blocks, boxes)],
        }
        for edge in args.edges.split():
            for text, gap in gaps[edge]:
                report.item(0 <= gap <= args.limit, f"{text}: {gap:.2f} um (at most {args.limit:g})")

    items.run("check_channels", body)


if __name__ == "__main__":
    main()
