#!/usr/bin/env python3
"""Copies of a layout netlist with one deliberate fault, for the runs that must fail."""

import argparse
import re
import sys
from pathlib import Path

OUTPUT_PINS = ("Q", "X", "Y")
PASS_CELLS = re.compile(r"sg13g2_(buf|inv|dlygate)\w*$")
INSTANCE = re.compile(r"^\s*(\S+)\s+(\\\S+|\S+)\s*\((.*)\)\s*$", re.S)
PIN = re.compile(r"\.(\w+)\(\s*([^()]*?)\s*\)")
ASSIGN = re.compile(r"^\s*assign\s+(.+?)\s*=\s*(.+?)\s*$", re.S)


def net_name(text):
    return text.strip()


def replace_once(text, old, new, what):
    count = text.count(old)
    if count != 1:
        sys.exit(f"netlist_fault: {what} found {count} times, expected once")
    return text.replace(old, new)


def memory(args):
    """Give one group instance its own module, with one memory of another cell."""
    group = Path(args.group).read_text()
    top = Path(args.top).read_text()

    group = replace_once(group, "module fex_group (", f"module {args.module} (", "module fex_group")
    cell = re.compile(r"^(\s*)(\S+)(\s+\\" + re.escape(args.memory) + r" )", re.M)
    matches = cell.findall(group)
    if len(matches) != 1:
        sys.exit(f"netlist_fault: memory {args.memory} found {len(matches)} times, expected once")
    group = cell.sub(lambda match: match.group(1) + args.cell + match.group(3), group)
    top = replace_once(top, f" fex_group {args.instance} (", f" {args.module} {args.instance} (",
                       f"instance {args.instance}")

    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    (out / f"{args.module}.v").write_text(group)
    (out / "noatak_fex.v").write_text(top)
    print(f"netlist_fault: {args.instance}/{args.memory} ({matches[0][1]}) is now {args.cell}")


def unreset(args):
    """Tie the reset of the flop behind an output port inactive."""
    text = Path(args.netlist).read_text()
    statements = text.split(";")
    drivers = {}
    assigns = {}
    for index, statement in enumerate(statements):
        found = ASSIGN.match(statement)
        if found:
            assigns[net_name(found.group(1))] = net_name(found.group(2))
            continue
        found = INSTANCE.match(statement)
        if not found or found.group(1) in ("module", "input", "output", "wire"):
            continue
        pins = dict((pin, net_name(net)) for pin, net in PIN.findall(found.group(3)))
        for pin in OUTPUT_PINS:
            if pin in pins:
                drivers[pins[pin]] = (index, found.group(1), found.group(2), pins)

    net = args.port
    for _ in range(64):
        if net in assigns:
            net = assigns[net]
            continue
        if net not in drivers:
            sys.exit(f"netlist_fault: no driver of {net} behind port {args.port}")
        index, cell, name, pins = drivers[net]
        if PASS_CELLS.match(cell):
            net = pins["A"]
            continue
        if "RESET_B" not in pins:
            sys.exit(f"netlist_fault: {name} ({cell}) drives {args.port} and has no reset")
        statement = statements[index]
        statements[index] = re.sub(r"\.RESET_B\(\s*[^()]*?\s*\)", ".RESET_B(1'b1)", statement)
        Path(args.out).parent.mkdir(parents=True, exist_ok=True)
        Path(args.out).write_text(";".join(statements))
        print(f"netlist_fault: reset of {name} ({cell}) behind port {args.port} tied inactive")
        return
    sys.exit(f"netlist_fault: no flop found behind port {args.port}")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)

    command = commands.add_parser("memory", help=memory.__doc__)
    command.add_argument("--group", required=True, help="netlist of fex_group")
    command.add_argument("--top", required=True, help="netlist of noatak_fex")
    command.add_argument("--instance", required=True, help="group instance, such as u_group2")
    command.add_argument("--memory", required=True, help="memory instance inside the group")
    command.add_argument("--cell", required=True, help="module that replaces the memory")
    command.add_argument("--module", default="fex_group_fault", help="name of the changed group module")
    command.add_argument("--out", required=True, help="folder for both netlists")
    command.set_defaults(run=memory)

    command = commands.add_parser("unreset", help=unreset.__doc__)
    command.add_argument("--netlist", required=True)
    command.add_argument("--port", required=True, help="output port, such as test_mbist_done")
    command.add_argument("--out", required=True, help="netlist to write")
    command.set_defaults(run=unreset)

    args = parser.parse_args()
    args.run(args)


if __name__ == "__main__":
    main()
