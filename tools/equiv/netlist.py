#!/usr/bin/env python3
"""Copies of a flat netlist for the equivalence checker: the stitched scan
chain ends tied low as the RTL drives them, or one gate changed."""

import argparse
import json
import re
import sys
from pathlib import Path


def tie_chain_ends(args):
    text = Path(args.netlist).read_text()
    chains = sorted(entry["chain"] for entry in json.loads(Path(args.chains).read_text()))
    if not chains:
        sys.exit("netlist: the chain report lists no chain")

    declaration = re.compile(rf"^(\s*output\s*\[(\d+):(\d+)\]\s*{re.escape(args.port)}\s*;)$", re.M)
    found = declaration.search(text)
    if not found:
        sys.exit(f"netlist: no output bus {args.port} in {args.netlist}")
    high, low = int(found.group(2)), int(found.group(3))
    outside = [chain for chain in chains if not low <= chain <= high]
    if outside:
        sys.exit(f"netlist: chains {outside} lie outside {args.port}[{high}:{low}]")

    # Every use of a chain end's bit moves to a wire of its own, so the
    # chain keeps its last flop and the port bit is freed for the tie.
    counts = {}

    def rename(match):
        bit = int(match.group(1))
        if bit not in chains:
            return match.group(0)
        counts[bit] = counts.get(bit, 0) + 1
        return f"{args.port}_chain_end_{bit}"

    reference = re.compile(rf"(?<![\w\\$.]){re.escape(args.port)}\s*\[(\d+)\]")
    body_start = found.end()
    body = reference.sub(rename, text[body_start:])
    missing = [chain for chain in chains if chain not in counts]
    if missing:
        sys.exit(f"netlist: {args.port} bits {missing} are not used in {args.netlist}")

    ties = [f" wire {args.port}_chain_end_{bit};" for bit in chains]
    ties += [f" assign {args.port}[{bit}] = 1'b0;" for bit in chains]
    Path(args.output).write_text(text[:body_start] + "\n" + "\n".join(ties) + body)
    print(f"netlist: {args.port} bits {', '.join(map(str, chains))} tied low in {args.output}")


def change_gate(args):
    text = Path(args.netlist).read_text()
    instance = re.compile(rf"^(\s*){re.escape(args.cell)}(\s+)(\S+)(\s*\()", re.M)
    found = None
    for match in instance.finditer(text):
        if args.instance is None or match.group(3) == args.instance:
            found = match
            break
    if not found:
        sys.exit(f"netlist: no {args.cell} instance to change in {args.netlist}")
    changed = text[:found.start()] + found.group(1) + args.to + found.group(2) + found.group(3) + found.group(4) \
        + text[found.end():]
    Path(args.output).write_text(changed)
    print(f"netlist: {found.group(3)} changed from {args.cell} to {args.to} in {args.output}")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)

    tie = commands.add_parser("tie-chain-ends", help="tie the stitched chain ends low")
    tie.add_argument("--chains", required=True, help="chain report of the stitching step")
    tie.add_argument("--port", default="test_scan_out")
    tie.add_argument("netlist")
    tie.add_argument("output")
    tie.set_defaults(run=tie_chain_ends)

    change = commands.add_parser("change-gate", help="give one gate another cell of the same pins")
    change.add_argument("--cell", required=True)
    change.add_argument("--to", required=True)
    change.add_argument("--instance", help="instance to change, the first of the cell if not given")
    change.add_argument("netlist")
    change.add_argument("output")
    change.set_defaults(run=change_gate)

    args = parser.parse_args()
    args.run(args)


if __name__ == "__main__":
    main()
