#!/usr/bin/env python3
"""Failing paths of a summary timing report, grouped by the units of their start and end points."""

import argparse
import re
from collections import defaultdict


def unit_of(point):
    name = point.split()[0]
    if "(input)" in point or "(output)" in point:
        return "port " + re.sub(r"\[\d+\]$", "", name)
    name = name.split("/")[0]
    parts = name.split(".")
    if len(parts) == 1:
        return "(top)"
    # a generate loop's copies count as one unit, named down to the unit inside the copy
    depth = 3 if "[" in parts[0] else 1
    unit = ".".join(parts[:min(depth, len(parts) - 1)])
    return re.sub(r"\[\d+\]", "[*]", unit)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("report")
    parser.add_argument("--paths", type=int, default=3)
    args = parser.parse_args()

    pairs = defaultdict(list)
    for line in open(args.report):
        match = re.match(r"^(\S+(?: \([^)]*\))?)\s+(\S+(?: \([^)]*\))?)\s+(-?\d+\.\d+)\s*$", line)
        if not match:
            continue
        start, end, slack = match.group(1), match.group(2), float(match.group(3))
        pairs[(unit_of(start), unit_of(end))].append((slack, start.split()[0], end.split()[0]))

    print(f"{'from':32s} {'to':32s} {'paths':>6s} {'worst':>7s} {'total':>8s}")
    rows = sorted(pairs.items(), key=lambda item: min(p[0] for p in item[1]))
    for (start, end), paths in rows:
        worst = min(p[0] for p in paths)
        total = sum(p[0] for p in paths if p[0] < 0)
        print(f"{start:32s} {end:32s} {len(paths):6d} {worst:7.3f} {total:8.2f}")
    print()
    for (start, end), paths in rows[:12]:
        print(f"{start} -> {end}")
        for slack, first, last in sorted(paths)[:args.paths]:
            print(f"  {slack:7.3f}  {first}  ->  {last}")


if __name__ == "__main__":
    main()
