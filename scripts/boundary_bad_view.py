#!/usr/bin/env python3
"""Copy of a partition's Liberty view whose setup check at one input pin is made optimistic."""

import argparse
import re
import sys
from pathlib import Path


def block_end(lines, start):
    """Index of the line that closes the group opened on lines[start]."""
    depth = 0
    for index in range(start, len(lines)):
        depth += lines[index].count("{") - lines[index].count("}")
        if depth == 0:
            return index
    raise ValueError(f"group at line {start + 1} is not closed")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--input", required=True)
    parser.add_argument("--output", required=True)
    parser.add_argument("--pin", required=True, help="input pin, as the view names it")
    parser.add_argument("--shift", type=float, required=True, help="ns taken off every setup value of the pin")
    args = parser.parse_args()

    lines = Path(args.input).read_text().splitlines(keepends=True)
    opening = f'pin("{args.pin}")'
    starts = [index for index, line in enumerate(lines) if line.strip().startswith(opening)]
    if len(starts) != 1:
        print(f"FAIL  {args.input}: {len(starts)} groups {opening}")
        return 1
    pin_end = block_end(lines, starts[0])

    changed = 0
    index = starts[0]
    while index < pin_end:
        if lines[index].strip().startswith("timing()"):
            timing_end = block_end(lines, index)
            if any("timing_type : setup_rising;" in line for line in lines[index:timing_end]):
                inside = False
                for row in range(index, timing_end):
                    inside = inside or "values(" in lines[row]
                    if inside:
                        lines[row] = re.sub(r'"[^"]*"', lambda match: '"' + ",".join(
                            f"{float(value) - args.shift:.5f}" for value in match.group(0)[1:-1].split(",")) + '"',
                            lines[row])
                        changed += 1
                    inside = inside and ");" not in lines[row]
            index = timing_end
        index += 1
    if not changed:
        print(f"FAIL  {args.input}: {opening} has no setup_rising values")
        return 1

    Path(args.output).write_text("".join(lines))
    print(f"{args.output}: setup of {args.pin} lowered by {args.shift:.3f} ns on {changed} lines")
    return 0


if __name__ == "__main__":
    sys.exit(main())
