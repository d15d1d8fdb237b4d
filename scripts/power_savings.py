#!/usr/bin/env python3
"""Clock power of each register bank, and what a clock gate on it would save."""

import argparse
import csv
import re
import sys
from collections import defaultdict
from pathlib import Path

CLOCK_CELL = re.compile(r"sg13g2_(buf|inv|slgcp|lgcp)_")
GATE_CELL = re.compile(r"sg13g2_s?lgcp_")
LEVELS = ("fex_group", "noatak_fex")


class Failure(Exception):
    pass


def read_table(path, columns):
    if not Path(path).is_file():
        raise Failure(f"no file {path}")
    rows = {}
    with open(path) as handle:
        header = handle.readline().rstrip("\n").split("\t")
        if header[:len(columns)] != list(columns):
            raise Failure(f"{path}: header {header[:len(columns)]}, expected {list(columns)}")
        for number, line in enumerate(handle, 2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != len(header):
                raise Failure(f"{path}:{number}: {len(fields)} fields, expected {len(header)}")
            rows[fields[0]] = fields
    if not rows:
        raise Failure(f"{path}: no rows")
    return rows


def watts(fields, path):
    try:
        return [float(value) for value in fields[2:5]]
    except ValueError:
        raise Failure(f"{path}: unreadable power of {fields[0]}")


def read_netlist(path):
    """Pin nets, net drivers and net loads of the study's netlist table."""
    if not Path(path).is_file():
        raise Failure(f"no file {path}")
    pin_net, driver, loads, master = {}, {}, defaultdict(list), {}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            fields = line.rstrip("\n").replace("\\", "").split("\t")
            if fields[0] == "inst" and len(fields) >= 3:
                master[fields[1]] = fields[2]
            elif fields[0] == "pin" and len(fields) == 5:
                _, instance, pin, direction, net = fields
                pin_net[(instance, pin)] = net
                if direction == "OUTPUT":
                    driver[net] = instance
                elif direction == "INPUT":
                    loads[net].append((instance, pin))
            elif fields[0] in ("port", "net"):
                continue
            else:
                raise Failure(f"{path}:{number}: unparsed line")
    return pin_net, driver, loads, master


def read_activity(path):
    if not Path(path).is_file():
        raise Failure(f"no file {path}")
    toggles = {}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 4 or fields[0] not in ("port", "net"):
                raise Failure(f"{path}:{number}: unparsed line")
            if fields[0] == "net":
                toggles[fields[1]] = float(fields[2])
    return toggles


def flop_clock_power(level_dir):
    """Clock-caused power of each flop: its internal power with data held, and its share of the leaf buffer."""
    held_path, power_path = level_dir / "held.tsv", level_dir / "power.tsv"
    held = read_table(held_path, ("instance", "cell", "internal_w", "switching_w", "leakage_w"))
    power = read_table(power_path, ("instance", "cell", "internal_w", "switching_w", "leakage_w"))
    pin_net, driver, loads, master = read_netlist(level_dir / "netlist.tsv")
    result = {}
    for flop, fields in held.items():
        own = watts(fields, held_path)[0]
        net = pin_net.get((flop, "CLK"))
        if net is None:
            raise Failure(f"{level_dir}: {flop} has no clock pin")
        leaf = 0.0
        source = driver.get(net)
        if source is not None and CLOCK_CELL.match(master.get(source, "")):
            if source not in power:
                raise Failure(f"{power_path}: no power of {source}")
            internal, switching, _ = watts(power[source], power_path)
            leaf = (internal + switching) / max(1, len(loads[net]))
        result[flop] = (own, leaf)
    gates = [watts(fields, power_path) for name, fields in power.items() if GATE_CELL.match(fields[1])]
    return result, pin_net, gates


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--banks", required=True, help="folder of the bank table")
    parser.add_argument("--study", required=True, help="folder of the power split")
    parser.add_argument("--window", help="folder of the split while running")
    args = parser.parse_args()
    banks_dir, study = Path(args.banks), Path(args.study)

    shares = {}
    with open(banks_dir / "banks.csv") as handle:
        for row in csv.DictReader(handle):
            key = (row["level"], f"{row['module']}.{row['register']}", row["instance"] or row["level"])
            shares[key] = (float(row["share_percent"]) / 100.0, float(row["run_share_percent"]) / 100.0,
                           row["gated"], row["enable"], row["gate_needs"], row["source"])
    members = defaultdict(list)
    flops_path = banks_dir / "flops.tsv"
    if not flops_path.is_file():
        raise Failure(f"no file {flops_path}")
    with open(flops_path) as handle:
        if handle.readline().rstrip("\n").split("\t") != ["level", "bank", "instance", "flop"]:
            raise Failure(f"{flops_path}: unexpected header")
        for number, line in enumerate(handle, 2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 4:
                raise Failure(f"{flops_path}:{number}: unparsed line")
            members[tuple(fields[:3])].append(fields[3])
    if set(members) != set(shares):
        raise Failure(f"bank lists differ: {sorted(set(members) ^ set(shares))[:4]}")

    clock = {level: flop_clock_power(study / level) for level in LEVELS}
    running = {level: flop_clock_power(Path(args.window) / level)[0] for level in LEVELS} if args.window else None
    standby_clock, standby_pins, _ = flop_clock_power(study / "standby")
    standby_toggles = read_activity(study / "standby" / "activity.tsv")
    period_hz = 160e6

    gate_costs = [sum(values[:2]) for level in LEVELS for values in clock[level][2]]
    if not gate_costs:
        raise Failure("no clock gate in either level to price a new one")
    gate_cost = max(gate_costs)

    rows = []
    for (level, bank, instance), flops in sorted(members.items()):
        share, run_share, gated, enable, needs, source = shares[(level, bank, instance)]
        power, _, _ = clock[level]
        missing = [flop for flop in flops if flop not in power]
        if missing:
            raise Failure(f"{level}: no held power of {missing[0]}")
        own = sum(power[flop][0] for flop in flops)
        leaf = sum(power[flop][1] for flop in flops)
        saving = max(0.0, (own + leaf) * (1.0 - share) - gate_cost) if gated == "no" else 0.0
        standby = None
        if level == "noatak_fex":
            toggled = 0.0
            for flop in flops:
                net = standby_pins.get((flop, "Q"))
                if net is None or net not in standby_toggles:
                    raise Failure(f"standby: no activity of {flop}/Q")
                toggled += standby_toggles[net]
            duty = min(1.0, toggled / period_hz)
            standby_own = sum(standby_clock[flop][0] + standby_clock[flop][1] for flop in flops)
            standby = max(0.0, standby_own * (1.0 - duty) - gate_cost) if gated == "no" else 0.0
        while_running = None
        if running is not None:
            missing = [flop for flop in flops if flop not in running[level]]
            if missing:
                raise Failure(f"{level}: no held power of {missing[0]} while running")
            running_own = sum(running[level][flop][0] + running[level][flop][1] for flop in flops)
            while_running = max(0.0, running_own * (1.0 - run_share) - gate_cost) if gated == "no" else 0.0
        rows.append((level, bank, instance, len(flops), own, leaf, share, gated, saving, standby, while_running,
                     enable, needs, source))

    print(f"clock gate priced at {gate_cost * 1e3:.4f} mW (the costliest gate cell of the study)")
    print("level\tbank\tinstance\tflops\tclock_mw\tleaf_mw\tshare\tgated\tsaving_mw\tstandby_saving_mw\t"
          "running_saving_mw\tenable\tgate_needs\tsource")
    for level, bank, instance, count, own, leaf, share, gated, saving, standby, while_running, enable, needs, source in rows:
        standby_text = "" if standby is None else f"{standby * 1e3:.4f}"
        running_text = "" if while_running is None else f"{while_running * 1e3:.4f}"
        print(f"{level}\t{bank}\t{instance}\t{count}\t{own * 1e3:.4f}\t{leaf * 1e3:.4f}\t{share:.4f}\t{gated}\t"
              f"{saving * 1e3:.4f}\t{standby_text}\t{running_text}\t{enable}\t{needs}\t{source}")

    for level in LEVELS:
        level_rows = [row for row in rows if row[0] == level]
        total = sum(row[8] for row in level_rows)
        print(f"SUM {level} workload saving {total * 1e3:.3f} mW over {len(level_rows)} banks")
        if running is not None:
            print(f"SUM {level} running saving {sum(row[10] for row in level_rows) * 1e3:.3f} mW")
    top_rows = [row for row in rows if row[0] == "noatak_fex"]
    print(f"SUM noatak_fex standby saving {sum(row[9] for row in top_rows) * 1e3:.3f} mW")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except Failure as error:
        print(f"power savings: {error}", file=sys.stderr)
        sys.exit(1)
