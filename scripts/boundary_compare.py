#!/usr/bin/env python3
"""The partitions' views against flat timing at every partition pin, from the tables of flow/boundary_timing.tcl.

A view is judged by what it decides at its pin: the latest (setup) or earliest (hold) arrival at
an output, and the required time at an input. The worst slack at the pin is listed beside it; it
also holds the top's port budgets, whose reference register differs between the two runs.
"""

import argparse
import re
import sys
from pathlib import Path

CHECKS = {"max": "setup", "min": "hold"}
NUMBER = r"-?\d+(?:\.\d+)?(?:e-?\d+)?"
PIN = re.compile(rf"^(\S+)\t(input|output|bidirect|inout)\t(data|clock)\t(untimed|{NUMBER})\t(untimed|{NUMBER})$")


def read_table(path, level, failures):
    """Header fields and {pin: (direction, kind, slack, figure)} of one session's table."""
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
        name, direction, kind, slack, figure = match.groups()
        pins[name] = (direction, kind, None if slack == "untimed" else float(slack),
                      None if figure == "untimed" else float(figure))
    if not pins:
        failures.append(f"{path}: no pins")
    return header, pins


def bus_of(pin):
    return re.sub(r"\[\d+\]$", "", pin.split("/", 1)[-1])


def compare(view_path, flat_path, limit, flat_only, failures):
    """Rows of one mode and corner, and its summary figures.

    A pin whose mode and bus flat_only names is judged by its slack in flat timing alone: the top
    bounds its paths with -ignore_clock_latency, which a view's arcs, measured from the clock pin
    through the partition's own clock tree, cannot follow.
    """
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

    rows, counts = [], {"pins": 0, "timed": 0, "untimed": 0, "clock": 0, "flat only": []}
    for pin in sorted(set(view) | set(flat)):
        counts["pins"] += 1
        if pin not in view or pin not in flat:
            side = "the view run" if pin not in view else "flat timing"
            failures.append(f"{label} {pin}: missing from {side}")
            continue
        (view_direction, view_kind, view_slack, view_figure) = view[pin]
        (flat_direction, flat_kind, flat_slack, flat_figure) = flat[pin]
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
        if view_figure is None or flat_figure is None:
            side = "the view run" if view_figure is None else "flat timing"
            failures.append(f"{label} {pin}: a slack but no {'arrival' if view_direction == 'output' else 'required time'} in {side}")
            continue
        if (view_header["mode"], bus_of(pin)) in flat_only:
            counts["flat only"].append((pin, flat_slack, view_figure - flat_figure))
            if flat_slack < 0:
                failures.append(f"{label} {pin}: judged by flat timing alone, slack {flat_slack:.3f} ns")
            continue
        counts["timed"] += 1
        # optimism of the view: an output that arrives earlier (setup) or later (hold) than in
        # flat timing, an input that may arrive later (setup) or earlier (hold)
        sign = 1.0 if view_header["delay"] == "max" else -1.0
        if view_direction == "output":
            difference = sign * (flat_figure - view_figure)
        else:
            difference = sign * (view_figure - flat_figure)
        status = "optimistic" if difference > limit else "ok"
        rows.append((pin, view_direction, view_figure, flat_figure, difference, status,
                     view_slack, flat_slack))
        if status != "ok":
            failures.append(f"{label} {pin}: {'arrival' if view_direction == 'output' else 'required'} "
                            f"{view_figure:.3f} ns in the view run, {flat_figure:.3f} ns in flat timing, "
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
    if counts["flat only"]:
        least = min(counts["flat only"], key=lambda item: item[1])
        flat_buses = sorted({bus_of(pin) for pin, _, _ in counts["flat only"]})
        text.append(f"  judged by flat slack alone ({', '.join(flat_buses)}; bounded without clock latency): "
                    f"{len(counts['flat only'])} pins, least slack {least[1]:+.3f} ns at {least[0]}, "
                    f"view figures up to {max(item[2] for item in counts['flat only']):+.3f} ns away")
    if worst:
        text.append(f"  view most optimistic by {worst[4]:+.3f} ns at {worst[0]}")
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
    slack_rows = [row for row in rows if row[6] - row[7] > limit]
    if slack_rows:
        worst_slack = max(slack_rows, key=lambda row: row[6] - row[7])
        text.append(f"  slack higher in the view run by more than {limit:.3f} ns at {len(slack_rows)} pins, "
                    f"most {worst_slack[6] - worst_slack[7]:+.3f} ns at {worst_slack[0]}")
    text.append(f"  {'pin':32s} {'dir':6s} {'view':>7s} {'flat':>7s} {'optimism':>8s} "
                f"{'slack view':>10s} {'flat':>7s}")
    for row in sorted(rows, key=lambda row: -row[4])[:worst_count]:
        pin, direction, view_figure, flat_figure, difference, _, view_slack, flat_slack = row
        text.append(f"  {pin:32s} {direction:6s} {view_figure:7.3f} {flat_figure:7.3f} {difference:+8.3f} "
                    f"{view_slack:+10.3f} {flat_slack:+7.3f}")
    return text


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--pair", nargs=2, action="append", required=True, metavar=("VIEW", "FLAT"),
                        help="tables of one mode and corner")
    parser.add_argument("--limit", type=float, default=0.020, help="largest optimism of the view in ns")
    parser.add_argument("--worst", type=int, default=20, help="differences listed per mode and corner")
    parser.add_argument("--flat-only", action="append", default=[], metavar="MODE:BUS",
                        help="pins judged by their flat slack alone, since the top bounds them without clock latency")
    parser.add_argument("--summary", required=True)
    parser.add_argument("--table", required=True)
    args = parser.parse_args()

    failures, summary, table = [], [], ["mode\tcorner\tcheck\tpin\tdirection\tview_ns\tflat_ns\toptimism_ns\tstatus"
                                        "\tview_slack_ns\tflat_slack_ns"]
    for view_path, flat_path in args.pair:
        result = compare(view_path, flat_path, args.limit, {tuple(item.split(":", 1)) for item in args.flat_only}, failures)
        if result is None:
            continue
        label, rows, counts = result
        summary += summary_lines(label, rows, counts, args.limit, args.worst) + [""]
        for pin, direction, view_figure, flat_figure, difference, status, view_slack, flat_slack in rows:
            table.append("\t".join(label.split() + [pin, direction, f"{view_figure:.3f}", f"{flat_figure:.3f}",
                                                    f"{difference:.3f}", status, f"{view_slack:.3f}",
                                                    f"{flat_slack:.3f}"]))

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
