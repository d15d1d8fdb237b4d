#!/usr/bin/env python3
"""Current at each supply tap of the top, from the sign-off's IR run: the
current of the wires that leave each tap's area."""
import argparse
import csv
import re
import sys
from pathlib import Path


def tap_boxes(script):
    """Tap areas as the IR run's own script lists them, in um."""
    match = re.search(r"set ::so::sources \[list (.*)\]\n", script)
    if not match:
        raise ValueError("no source list in the IR script")
    boxes = re.findall(r'\[list "([A-Za-z0-9_]+)" \[list "(-?\d+)" "(-?\d+)" "(-?\d+)" "(-?\d+)"\]\]', match.group(1))
    if not boxes:
        raise ValueError("the source list holds no tap")
    return [(layer, *(int(v) / 1000 for v in box)) for layer, *box in boxes]


def currents(table, boxes):
    totals = [0.0] * len(boxes)

    def inside(box, x, y):
        _, x0, y0, x1, y1 = box
        return x0 - 1e-3 <= x <= x1 + 1e-3 and y0 - 1e-3 <= y <= y1 + 1e-3

    with open(table) as handle:
        rows = csv.reader(handle)
        header = next(rows)
        if len(header) != 7 or header[-1] != "Current":
            raise ValueError(f"{table}: unexpected header {header}")
        for number, row in enumerate(rows, 2):
            if len(row) != 7:
                raise ValueError(f"{table}:{number}: {len(row)} fields")
            x0, y0, x1, y1, current = (float(row[i]) for i in (1, 2, 4, 5, 6))
            for index, box in enumerate(boxes):
                if inside(box, x0, y0) != inside(box, x1, y1):
                    totals[index] += abs(current)
    return totals


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--ir", required=True, help="the sign-off run's ir folder")
    parser.add_argument("--nets", nargs="+", default=["VDD_AON", "VDD_SW", "VSS"])
    args = parser.parse_args()

    failed = False
    for net in args.nets:
        script = Path(args.ir) / f"{net}.tcl"
        table = Path(args.ir) / f"{net}.current.csv"
        try:
            boxes = tap_boxes(script.read_text())
            totals = currents(table, boxes)
        except (OSError, ValueError) as error:
            print(f"FAIL  {net}: {error}")
            failed = True
            continue
        taps = ", ".join(f"{(box[1] + box[3]) / 2:.1f}: {total * 1000:.1f}" for box, total in zip(boxes, totals))
        print(f"{net}  taps (x um: mA) {taps}; {sum(totals) * 1000:.1f} mA in all")
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
