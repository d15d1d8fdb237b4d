#!/usr/bin/env python3
"""Write the sign-off figures of each level's report into runs/signoff.csv."""
import argparse
import csv
import json
import sys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--csv", default="runs/signoff.csv")
    parser.add_argument("--report", action="append", required=True, metavar="NAME=REPORT",
                        help="a level's name and its report.json")
    args = parser.parse_args()

    with open(args.csv, newline="") as handle:
        rows = list(csv.DictReader(handle))
    for item in args.report:
        name, path = item.split("=", 1)
        figures = json.load(open(path)).get("figures")
        if not figures:
            sys.exit(f"record_figures: {path} has no figures")
        kept = [row for row in rows if row["name"] == name]
        if not kept:
            sys.exit(f"record_figures: no rows of {name} in {args.csv}")
        for row in kept:
            if row["figure"] not in figures:
                sys.exit(f"record_figures: {path} has no figure {row['figure']}")
            value = figures[row["figure"]]
            row["value"] = f"{value:.6g}" if isinstance(value, float) and not value.is_integer() else str(int(value))
    with open(args.csv, "w", newline="") as handle:
        writer = csv.DictWriter(handle, fieldnames=["name", "figure", "value"], lineterminator="\n")
        writer.writeheader()
        writer.writerows(rows)


if __name__ == "__main__":
    main()
