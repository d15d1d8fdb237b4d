#!/usr/bin/env python3
"""Slack at the partitions' pins in the top's run against flat timing, from the tables of flow/boundary_timing.tcl."""

import argparse
import re
import sys
from pathlib import Path

CHECKS = {"max": "setup", "min": "hold"}
PIN = re.compile(r"^(\S+)\t(input|output|bidirect|inout)\t(data|clock)\t(untimed|-?\d+(?:\.\d+)?(?:e-?\d+)?)$")


def read_table(path, level, failures):
    """Header fields and {pin: (direction, kind, slack or None)} of one session's table."""
    try:
        lines = Path(path).read_text().splitlines()
    except OSError as error:
        failures.append(f"{path}: cannot read ({error.strerror})")
        return None, {}
    fields = lines[0].split("\t") if lines else []
    header = dict(zip(fields[::2], fields[1::2]))
    if len(fields) != 10 or header.get("level") != level or header.get("delay") not in CHECKS:
        failures.append(f"{path}: no header of a {level} table")
        return None, {}
    pins = {}
    for number, line in enumerate(lines[1:], 2):
        match = PIN.match(line)
        if not match:
            failures.append(f"{path}:{number}: cannot parse '{line[:80]}'")
            continue
        name, direction, kind, slack = match.groups()
        pins[name] = (direction, kind, None if slack == "untimed" else float(slack))
    if not pins:
        failures.append(f"{path}: no pins")
    return header, pins


def bus_of(pin):
    return re.sub(r"\[\d+\]$", "", pin.split("/", 1)[-1])


def compare(view_path, flat_path, limit, failures):
    """Rows of one mode and corner, and its summary figures."""
    view_header, view = read_table(view_path, "view", failures)
    flat_header, flat = read_table(flat_path, "flat", failures)
    if view_header is None or flat_header is None:
        return None
    keys = ("mode", "corner", "delay", "groups")
    if any(view_header[key] != flat_header[key] for key in keys):
        failures.append(f"{view_path} and {flat_path}: different sessions "
                        f"({' '.join(view_header[k] for k in keys)} against {' '.join(flat_header[k] for k in keys)})")
        return None
    label = f"{view_header['mode']} {view_header['corner']} {CHECKS[view_header['delay']]}"

    rows, counts = [], {"pins": 0, "timed": 0, "untimed": 0, "clock": 0}
    for pin in sorted(set(view) | set(flat)):
        counts["pins"] += 1
        if pin not in view or pin not in flat:
            side = "the view run" if pin not in view else "flat timing"
            failures.append(f"{label} {pin}: missing from {side}")
            continue
        (view_direction, view_kind, view_slack), (flat_direction, flat_kind, flat_slack) = view[pin], flat[pin]
        if view_direction != flat_direction:
            failures.append(f"{label} {pin}: {view_direction} in the view run, {flat_direction} in flat timing")
            continue
        if view_kind == "clock" or flat_kind == "clock":
            counts["clock"] += 1
            continue
        if view_slack is None and flat_slack is None:
            counts["untimed"] += 1
            continue
        if view_slack is None or flat_slack is None:
            side = "the view run" if view_slack is None else "flat timing"
            failures.append(f"{label} {pin}: untimed in {side} only")
            continue
        counts["timed"] += 1
        difference = view_slack - flat_slack
        status = "optimistic" if difference > limit else "ok"
        rows.append((pin, view_direction, view_slack, flat_slack, difference, status))
        if status != "ok":
            failures.append(f"{label} {pin}: view {view_slack:+.3f} ns, flat {flat_slack:+.3f} ns, "
                            f"optimistic by {difference:.3f} ns")
    return label, rows, counts


def summary_lines(label, rows, counts, limit, worst_count):
    over = [row for row in rows if row[5] != "ok"]
    buses = {}
    for row in over:
        buses.setdefault(bus_of(row[0]), []).append(row[4])
    worst = max(rows, key=lambda row: row[4], default=None)
    text = [f"{label}: {counts['pins']} pins, {counts['timed']} timed in both, {counts['untimed']} untimed, "
            f"{counts['clock']} clock pins; {len(over)} over {limit:.3f} ns"]
    if worst:
        text.append(f"  worst view minus flat {worst[4]:+.3f} ns at {worst[0]}")
    if buses:
        items = [f"{bus} {len(values)} (to {max(values):.3f})"
                 for bus, values in sorted(buses.items(), key=lambda item: -max(item[1]))]
        items = [item + "," for item in items[:-1]] + items[-1:]
        line = "  over the limit by bus:"
        for item in items:
            if len(line) + len(item) > 110:
                text.append(line)
                line = "   "
            line += f" {item}"
        text.append(line)
    text.append(f"  {'pin':40s} {'direction':9s} {'view':>8s} {'flat':>8s} {'view-flat':>9s}")
    for pin, direction, view_slack, flat_slack, difference, _ in sorted(rows, key=lambda row: -row[4])[:worst_count]:
        text.append(f"  {pin:40s} {direction:9s} {view_slack:+8.3f} {flat_slack:+8.3f} {difference:+9.3f}")
    return text


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--pair", nargs=2, action="append", required=True, metavar=("VIEW", "FLAT"),
                        help="tables of one mode and corner")
    parser.add_argument("--limit", type=float, default=0.020, help="largest optimism of the view in ns")
    parser.add_argument("--worst", type=int, default=20, help="differences listed per mode and corner")
    parser.add_argument("--summary", required=True)
    parser.add_argument("--table", required=True)
    args = parser.parse_args()

    failures, summary, table = [], [], ["mode\tcorner\tcheck\tpin\tdirection\tview_ns\tflat_ns\tview_minus_flat_ns\tstatus"]
    for view_path, flat_path in args.pair:
        result = compare(view_path, flat_path, args.limit, failures)
        if result is None:
            continue
        label, rows, counts = result
        summary += summary_lines(label, rows, counts, args.limit, args.worst) + [""]
        for pin, direction, view_slack, flat_slack, difference, status in rows:
            table.append("\t".join(label.split() + [pin, direction, f"{view_slack:.3f}", f"{flat_slack:.3f}",
                                                    f"{difference:.3f}", status]))

    summary.append(f"{'FAIL' if failures else 'PASS'}  boundary: {len(failures)} failures over {len(args.pair)} "
                   f"modes and corners, limit {args.limit:.3f} ns")
    Path(args.summary).write_text("\n".join(summary) + "\n")
    Path(args.table).write_text("\n".join(table) + "\n")
    for line in failures:
        print(f"FAIL  {line}")
    print("\n".join(summary))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
