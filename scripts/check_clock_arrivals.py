#!/usr/bin/env python3
"""Hold the clock arrivals of a level after the tree or after routing to the skew, port and memory advance bounds."""

import argparse
import csv
import statistics
import sys
from collections import defaultdict
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
import check_items  # noqa: E402
import readers  # noqa: E402

# the tree is built to the advance at the slow corner, so only there is it held to it
ADVANCE_CORNER = "slow"
# a quarter above release 1.2's worst, 0.118 ns after routing, which passed sign-off
ADVANCE_TOLERANCE = 0.15
# a quarter above release 1.2's worst at either corner, 0.091 ns after the tree and 0.326 ns after routing
FLOP_SPREAD = {"cts": 0.12, "final": 0.41}
# sign-off's clocks check keeps port registers within the larger of 3% of the period and 0.5 ns of the mean
SIGNOFF_PORT_SHARE = 0.03
SIGNOFF_PORT_FLOOR = 0.5
# routing moved release 1.2's port registers by up to 0.160 ns, so the tree leaves a quarter more of the bound to it
PORT_ROOM_AFTER_TREE = {"cts": 0.2, "final": 0.0}
LISTED = 10

FLOP_KINDS = ("flop", "gated_flop")
KINDS = FLOP_KINDS + ("gate", "memory", "block_pin")


def arrival(row):
    return (float(row["max_ns"]) + float(row["min_ns"])) / 2


def spread(values):
    return max(values) - min(values) if values else 0.0


def port_bound(stage, period):
    return max(SIGNOFF_PORT_SHARE * period, SIGNOFF_PORT_FLOOR) - PORT_ROOM_AFTER_TREE[stage]


def table_order(key):
    level, stage, corner = key
    corners = ("slow", "typ", "fast")
    return level, list(FLOP_SPREAD).index(stage) if stage in FLOP_SPREAD else 9, \
        corners.index(corner) if corner in corners else 9, corner


def read_tables(paths):
    tables = defaultdict(list)
    for path in paths:
        with open(path, newline="") as file:
            rows = list(csv.DictReader(file, delimiter="\t"))
        if not rows:
            raise ValueError(f"{path} holds no clock sink")
        for row in rows:
            tables[row["level"], row["stage"], row["corner"]].append(row)
    return tables


def flop_means(tables):
    """Mean flop arrival of each level, stage, corner and clock."""
    means = {}
    for key, rows in tables.items():
        by_clock = defaultdict(list)
        for row in rows:
            if row["kind"] in FLOP_KINDS and row["clock"] != "-":
                by_clock[row["clock"]].append(arrival(row))
        for clock, values in by_clock.items():
            means[(*key, clock)] = statistics.fmean(values)
    return means


def check_clock(report, key, clock, rows, advance, means):
    level, stage, corner = key
    name = f"{level} {stage} {corner} {clock}"
    period = float(rows[0]["period_ns"])
    flops = [row for row in rows if row["kind"] in FLOP_KINDS]
    if not report.item(bool(flops), f"{name}: {len(flops)} flops"):
        return
    mean = statistics.fmean(arrival(row) for row in flops)
    every = spread([arrival(row) for row in flops])
    free = [arrival(row) for row in flops if row["kind"] == "flop"]
    gated = [arrival(row) for row in flops if row["kind"] == "gated_flop"]
    print(f"{name}: {len(flops)} flops ({len(free)} free, {len(gated)} gated), mean arrival {mean:.3f} ns, "
          f"period {period:g} ns")
    print(f"  spread: all {every:.3f}, free {spread(free):.3f}, gated {spread(gated):.3f} ns")

    # gated banks against the free flops
    if gated:
        base = statistics.fmean(free) if free else mean
        banks = defaultdict(list)
        for row in flops:
            if row["kind"] == "gated_flop":
                banks[row["gate"]].append(arrival(row))
        offsets = sorted(((statistics.fmean(values) - base, gate, len(values)) for gate, values in banks.items()),
                         key=lambda item: -abs(item[0]))
        print(f"  gates, mean offset of their flops from the free flops' mean ({len(offsets)} gates):")
        for offset, gate, count in offsets[:LISTED]:
            print(f"    {offset:+.3f}  {gate} ({count} flops)")

    # port registers
    ports = sorted(((arrival(row) - mean, row["pin"], row["port"]) for row in flops if row["port"] != "-"),
                   key=lambda item: -abs(item[0]))
    if ports:
        print(f"  port registers, offset from the mean ({len(ports)} registers):")
        for offset, pin, side in ports[:LISTED]:
            print(f"    {offset:+.3f}  {pin} ({side})")
        bound = port_bound(stage, period)
        worst, pin, _ = ports[0]
        report.item(abs(worst) <= bound, f"{name}: port registers within {abs(worst):.3f} ns of the mean "
                    f"(at most {bound:.3f}), {pin}")

    report.item(every <= FLOP_SPREAD[stage], f"{name}: flop spread {every:.3f} ns (at most {FLOP_SPREAD[stage]})")

    # memories
    for row in (row for row in rows if row["kind"] == "memory"):
        lead = mean - arrival(row)
        text = f"{name} memory {row['pin']}: arrival {arrival(row):.3f} ns, advance {lead:.3f} ns"
        if corner == ADVANCE_CORNER:
            report.item(abs(lead - advance) <= ADVANCE_TOLERANCE,
                        f"{text} ({advance} +/- {ADVANCE_TOLERANCE})")
        else:
            print(f"  {text}")

    # partitions: their pin's lead on the flops, and the partition's own flops where its table is given
    for row in (row for row in rows if row["kind"] == "block_pin"):
        lead = mean - arrival(row)
        text = f"  block pin {row['pin']}: arrival {arrival(row):.3f} ns, {lead:.3f} ns ahead of the flops"
        inner = means.get((row["cell"], "final", corner, row["pin"].split("/")[-1]))
        if inner is not None:
            text += (f", the routed partition's flops {inner:.3f} ns behind it, "
                     f"{arrival(row) + inner - mean:+.3f} ns from the mean")
        print(text)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("tables", nargs="+", help="clock sink tables of the layout session")
    parser.add_argument("--settings", action="append", default=[], help="flow settings of a level")
    args = parser.parse_args()

    def body(report):
        advances = {}
        for path in args.settings:
            settings = readers.read_settings(path)
            advances[settings["DESIGN_NAME"]] = readers.setting_float(settings, "MEMORY_CLOCK_ADVANCE")
        print(f"bound  memory advance within {ADVANCE_TOLERANCE} ns of the level's MEMORY_CLOCK_ADVANCE "
              f"at the {ADVANCE_CORNER} corner")
        for stage in FLOP_SPREAD:
            room = f" less {PORT_ROOM_AFTER_TREE[stage]} ns" if PORT_ROOM_AFTER_TREE[stage] else ""
            print(f"bound  {stage}: flop spread at most {FLOP_SPREAD[stage]} ns, port registers within "
                  f"the larger of {SIGNOFF_PORT_SHARE:.0%} of the period and {SIGNOFF_PORT_FLOOR} ns{room} of the mean")

        tables = read_tables(args.tables)
        means = flop_means(tables)
        for key in sorted(tables, key=table_order):
            level, stage, corner = key
            rows = tables[key]
            if stage not in FLOP_SPREAD:
                report.item(False, f"{level} {stage} {corner}: stage is none of {', '.join(FLOP_SPREAD)}")
                continue
            if level not in advances:
                report.item(False, f"{level}: no settings with its MEMORY_CLOCK_ADVANCE")
                continue
            strays = [row for row in rows if row["clock"] == "-" or row["kind"] not in KINDS
                      or "-" in (row["max_ns"], row["min_ns"])]
            for row in strays[:LISTED]:
                report.item(False, f"{level} {stage} {corner} {row['pin']}: {row['kind']} pin of {row['cell']} "
                            f"with clock {row['clock']} and arrival {row['max_ns']}")
            if len(strays) > LISTED:
                report.item(False, f"{level} {stage} {corner}: {len(strays) - LISTED} more such pins")
            stray_ids = {id(row) for row in strays}
            by_clock = defaultdict(list)
            for row in rows:
                if id(row) not in stray_ids:
                    by_clock[row["clock"]].append(row)
            for clock in sorted(by_clock):
                check_clock(report, key, clock, by_clock[clock], advances[level], means)

    check_items.run("clock_arrivals", body)


if __name__ == "__main__":
    main()
