#!/usr/bin/env python3
"""A level's Liberty view against flat timing, port by port, under the same port budgets."""

import argparse
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
import check_items as items  # noqa: E402

DELAY = re.compile(r"^(set_(input|output)_delay) (\S+) (.*?)-reference_pin \[get_pins \{([^}]+)\}\] (.*)$")
PORT = re.compile(r"^\s*(input|output|inout)\s+(\[\d+:\d+\]\s+)?(\S+);", re.M)


def sdc_commands(path):
    """Commands of an SDC file, each on one line."""
    return Path(path).read_text().replace("\\\n", " ").splitlines()


def read_arrivals(path):
    arrivals = {}
    for line in Path(path).read_text().splitlines():
        pin, clock, early, late = line.rsplit(" ", 3)
        arrivals[pin.strip("{}")] = (float(early), float(late))
    if not arrivals:
        raise ValueError(f"{path}: no reference arrivals")
    return arrivals


def plain_delay(line, arrivals):
    """A port delay with its reference pin replaced by that pin's clock arrival.
    Inputs arrive later by the late arrival for setup and the early one for hold;
    outputs are captured later by the early arrival for setup and the late one for hold."""
    match = DELAY.match(line)
    if not match:
        return line
    command, kind, value, middle, pin, rest = match.groups()
    early, late = arrivals[pin]
    setup = "-max" in middle.split()
    if kind == "input":
        delay = float(value) + (late if setup else early)
    else:
        delay = float(value) - (early if setup else late)
    return f"{command} {delay:.6f} {middle}{rest}"


def prepare(args):
    arrivals = read_arrivals(args.arrivals)
    lines = [plain_delay(line, arrivals) for line in sdc_commands(args.sdc)]
    left = [line for line in lines if "-reference_pin" in line]
    if left:
        raise ValueError(f"{len(left)} port delays keep a reference pin, such as: {left[0]}")
    Path(args.flat_sdc).write_text("\n".join(lines) + "\n")

    # the view has no inner pins or cells, and its wrapper is the current design
    port_lines = [line for line in lines
                  if not re.search(r"get_(pins|cells)|^current_design", line)]
    Path(args.view_sdc).write_text("\n".join(port_lines) + "\n")

    netlist = Path(args.netlist).read_text()
    module = re.search(rf"^module {re.escape(args.top)}\b(.*?)^endmodule", netlist, re.M | re.S)
    if not module:
        raise ValueError(f"{args.netlist}: no module {args.top}")
    ports = PORT.findall(module.group(1))
    if not ports:
        raise ValueError(f"{args.netlist}: no port declarations of {args.top}")
    names = [name for _, _, name in ports]
    declarations = "".join(f"  {direction} {width}{name};\n" for direction, width, name in ports)
    connections = ",\n".join(f"    .{name}({name})" for name in names)
    Path(args.wrapper).write_text(
        f"module {args.top}_view ({', '.join(names)});\n{declarations}\n"
        f"  {args.top} u_view (\n{connections});\nendmodule\n")
    print(f"{args.view_sdc}: {len(port_lines)} of {len(lines)} commands, {len(arrivals)} reference pins resolved; "
          f"{args.wrapper}: {len(names)} ports")
    return 0


def read_slacks(path):
    """{port: (direction, setup, hold)}, None for a side without a timed path."""
    slacks = {}
    for line in Path(path).read_text().splitlines():
        port, direction, setup, hold = line.split()
        slacks[port] = (direction, None if setup == "none" else float(setup), None if hold == "none" else float(hold))
    if not slacks:
        raise ValueError(f"{path}: no ports")
    return slacks


def unlatched_ports(path):
    """Ports that a set_max_delay -ignore_clock_latency bounds. The view folds the registers'
    clock latency into its checks, so such a bound reads later by that latency through it."""
    ports = set()
    for line in sdc_commands(path):
        if line.startswith("set_max_delay") and "-ignore_clock_latency" in line:
            ports.update(re.findall(r"get_ports \{([^}]+)\}", line))
    return ports


def compare(args):
    def body(report):
        unlatched = unlatched_ports(args.sdc)
        sides = {"setup": (read_slacks(args.flat_slow), read_slacks(args.view_slow), 1),
                 "hold": (read_slacks(args.flat_fast), read_slacks(args.view_fast), 2)}
        for side, (flat, view, index) in sides.items():
            report.item(set(flat) == set(view), f"{side}: {len(view)} ports of the view, {len(flat)} flat"
                        + (f" (differing: {' '.join(sorted(set(flat) ^ set(view))[:4])})" if set(flat) != set(view) else ""))
            worst, compared, only_view = None, 0, []
            for port in sorted(set(flat) & set(view)):
                flat_slack, view_slack = flat[port][index], view[port][index]
                if flat_slack is None:
                    if view_slack is not None:
                        only_view.append(port)
                    continue
                if view_slack is None:
                    report.item(False, f"{side} {port}: flat {flat_slack:+.4f} ns, no timed path in the view")
                    continue
                optimism = view_slack - flat_slack
                if port in unlatched:
                    report.note(f"{side} {port}: view {view_slack:+.4f} ns against flat {flat_slack:+.4f} ns "
                                f"({optimism * 1000:+.1f} ps), bounded without clock latency and not judged")
                    continue
                compared += 1
                if worst is None or optimism > worst[0]:
                    worst = (optimism, port, view_slack, flat_slack)
                if optimism > args.limit:
                    report.item(False, f"{side} {port}: view {view_slack:+.4f} ns against flat {flat_slack:+.4f} ns "
                                f"({optimism * 1000:+.1f} ps optimistic, at most {args.limit * 1000:g})")
            if only_view:
                report.note(f"{side}: {len(only_view)} ports timed in the view only, such as {only_view[0]}")
            if worst is None:
                report.item(False, f"{side}: no port is timed both ways")
                continue
            optimism, port, view_slack, flat_slack = worst
            report.item(optimism <= args.limit,
                        f"{side}: largest optimism of the view {optimism * 1000:+.1f} ps at {port} "
                        f"(view {view_slack:+.4f}, flat {flat_slack:+.4f} ns; {compared} ports; "
                        f"at most {args.limit * 1000:g})")

    items.run("view_timing", body)


def bad_view(args):
    """A copy of the view whose clock-to-output arcs at one pin come earlier."""
    text = Path(args.input).read_text()
    start = text.find(f'pin("{args.pin}")')
    if start < 0:
        raise SystemExit(f"{args.input}: no pin {args.pin}")
    following = [at for at in (text.find('pin("', start + 1), text.find("bus(", start + 1)) if at >= 0]
    end = min(following) if following else len(text)

    def earlier(match):
        values = re.sub(r"-?\d+\.?\d*(?:e-?\d+)?",
                        lambda number: f"{max(0.0, float(number.group()) - args.earlier):.5f}", match.group(2))
        return match.group(1) + values + match.group(3)

    changed, count = re.subn(r"(cell_(?:rise|fall)\(\w+\) \{\s*values\()(.*?)(\);)", earlier, text[start:end], flags=re.S)
    if not count:
        raise SystemExit(f"{args.input}: pin {args.pin} has no clock-to-output table")
    Path(args.output).write_text(text[:start] + changed + text[end:])
    print(f"{args.output}: {count} tables of {args.pin} {args.earlier:g} ns earlier")
    return 0


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)

    step = commands.add_parser("prepare", help="plain budgets for both sessions and the view's wrapper")
    step.add_argument("--sdc", required=True, help="handed-over constraints of the mode")
    step.add_argument("--arrivals", required=True, help="clock arrival at each reference pin, from flow/handoff_timing.tcl")
    step.add_argument("--netlist", required=True, help="netlist whose top ports the wrapper takes")
    step.add_argument("--top", required=True)
    step.add_argument("--flat-sdc", required=True)
    step.add_argument("--view-sdc", required=True)
    step.add_argument("--wrapper", required=True)
    step.set_defaults(run=prepare)

    step = commands.add_parser("compare", help="port slacks of the view against flat timing")
    for name in ("flat-slow", "flat-fast", "view-slow", "view-fast"):
        step.add_argument(f"--{name}", required=True, help="port slacks from flow/port_slacks.tcl")
    step.add_argument("--sdc", required=True, help="the view's constraints, for the bounds without clock latency")
    step.add_argument("--limit", type=float, required=True, help="largest optimism of the view in ns")
    step.set_defaults(run=compare)

    step = commands.add_parser("bad-view", help="a copy of the view with one output too early")
    step.add_argument("--input", required=True)
    step.add_argument("--output", required=True)
    step.add_argument("--pin", required=True)
    step.add_argument("--earlier", type=float, required=True, help="ns")
    step.set_defaults(run=bad_view)

    args = parser.parse_args()
    sys.exit(args.run(args))


if __name__ == "__main__":
    main()
