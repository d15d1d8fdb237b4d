#!/usr/bin/env python3
"""Job file of the equivalence checker for one netlist against the RTL reference."""

import argparse
import sys


def quoted(items):
    return "[" + ", ".join(f"'{item}'" for item in items) + "]"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--top", required=True)
    parser.add_argument("--reference", required=True, help="reference, relative to the run folder")
    parser.add_argument("--netlist", required=True, help="netlist, relative to the run folder")
    parser.add_argument("--lib", action="append", default=[])
    parser.add_argument("--clock", action="append", default=[])
    parser.add_argument("--constant", action="append", default=[], metavar="PORT=VALUE")
    parser.add_argument("--name", required=True, help="stem of the report and log")
    parser.add_argument("--wall", type=int, default=1800)
    parser.add_argument("--threads", type=int, default=2)
    args = parser.parse_args()

    if not args.clock:
        sys.exit("job: no clock given")
    for path in (args.reference, args.netlist):
        if path.startswith("/") or "/" not in path:
            sys.exit(f"job: {path} must lie in a folder below the run folder")

    boxes = args.reference + ".boxes"
    lines = [
        "input_paths:",
        f"  - {quoted([args.reference, boxes])}",
        f"  - {quoted([args.netlist, boxes])}",
        f"verilog_design1_top: '{args.top}'",
        f"verilog_design2_top: '{args.top}'",
        f"liberty_files: {quoted(args.lib)}",
        "mode: replace",
        "golden_x: free",
        "coarse_cells: true",
        f"clock: {quoted(args.clock)}",
    ]

    # The partition's preset flops are reset flops that hold the complement,
    # which the pulse rule cannot pair, and the top has two clocks, so the
    # rule is off at both levels and glitches on clocks and clears go unseen.
    lines.append("control_rule: off")

    if args.constant:
        pairs = []
        for item in args.constant:
            port, _, value = item.partition("=")
            if value not in ("0", "1"):
                sys.exit(f"job: constant {item} is not PORT=0 or PORT=1")
            pairs.append(f"{port}: {value}")
        lines.append("constants: {" + ", ".join(pairs) + "}")

    lines += [
        f"threads: {args.threads}",
        f"budget_wall_s: {args.wall}",
        f"report_json: '{args.name}.json'",
        f"log_file: '{args.name}.log'",
    ]
    print("\n".join(lines))


if __name__ == "__main__":
    main()
