#!/usr/bin/env python3
"""Spoiled copies of a layout's DEF, netlist or GDS, each of which one of the layout checks must refuse."""

import argparse
import fnmatch
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
import check_scan  # noqa: E402
import readers  # noqa: E402

PLACEMENT = re.compile(r"^(\s*-\s+(\S+)\s+(\S+)\s+\+\s+(?:PLACED|FIXED)\s+\(\s*)(-?\d+)(\s+)(-?\d+)(\s*\).*)$")


def components(lines):
    """Line numbers of the placed components, with name, master, x and y in DEF units."""
    inside, found = False, []
    for number, line in enumerate(lines):
        if line.startswith("COMPONENTS "):
            inside = True
        elif line.startswith("END COMPONENTS"):
            break
        elif inside:
            match = PLACEMENT.match(line)
            if match:
                found.append((number, match.group(2), match.group(3), int(match.group(4)), int(match.group(6))))
    if not found:
        raise SystemExit("no placed components found")
    return found


def place(line, x, y):
    match = PLACEMENT.match(line)
    return f"{match.group(1)}{x}{match.group(5)}{y}{match.group(7)}"


def thin(lines, args):
    """Drop every second standard cell, as if half the logic were missing."""
    dropped = {number for position, (number, _, master, _, _) in
               enumerate(c for c in components(lines) if c[2].startswith("sg13g2_")) if position % 2}
    kept = [line for number, line in enumerate(lines) if number not in dropped]
    for number, line in enumerate(kept):
        if line.startswith("COMPONENTS "):
            count = int(line.split()[1]) - len(dropped)
            kept[number] = f"COMPONENTS {count} ;"
    print(f"thin: {len(dropped)} standard cells dropped")
    return kept


def move_instance(lines, args):
    for number, name, _, x, y in components(lines):
        if name == args.instance:
            units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", "\n".join(lines[:50])).group(1))
            lines[number] = place(lines[number], x + round(args.dx * units), y)
            print(f"move: {name} from x = {x / units:.2f} to {x / units + args.dx:.2f} um")
            return lines
    raise SystemExit(f"no instance {args.instance}")


def crowd(lines, args):
    """Move standard cells from east of a line into a box, on a legal-looking grid of rows."""
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", "\n".join(lines[:50])).group(1))
    x0, y0, x1, y1 = (round(v * units) for v in args.box)
    movers = [c for c in components(lines) if c[2].startswith("sg13g2_") and c[3] >= args.from_x * units
              and c[4] >= y0 and c[4] < y1][:args.count]
    if len(movers) < args.count:
        raise SystemExit(f"only {len(movers)} cells to move")
    row, site = round(3.78 * units), round(0.48 * units)
    x, y = x0, y0
    for number, _, _, _, _ in movers:
        lines[number] = place(lines[number], x, y)
        x += 8 * site
        if x >= x1:
            x, y = x0, y + row
            if y >= y1:
                x, y = x0 + site, y0
    print(f"crowd: {len(movers)} cells moved into ({args.box[0]:g}, {args.box[1]:g}) to ({args.box[2]:g}, {args.box[3]:g}) um")
    return lines


def verilog_name(name, text=""):
    """A name as the netlist spells it: escaped, unless it is a plain name or the bit of a declared bus."""
    if "\\" + name + " " in text or not re.fullmatch(r"[A-Za-z_][\w$]*(\[\d+\])?", name):
        return "\\" + name + " "
    return name


def set_pin(text, instance, pin, net):
    start = re.search(r"\s" + re.escape(verilog_name(instance, text).rstrip()) + r"\s*\(", text)
    if not start:
        raise SystemExit(f"no instance {instance}")
    end = text.index(";", start.end())
    statement = text[start.start():end]
    connection = f".{pin}({verilog_name(net, text)})"
    changed, count = re.subn(r"\." + pin + r"\((?:[^()]*)\)", lambda _: connection, statement)
    if count != 1:
        raise SystemExit(f"{instance} has no pin {pin}")
    return text[:start.start()] + changed + text[end:]


def set_output(text, port, net):
    value = net if net.startswith("1'b") else verilog_name(net, text)
    pattern = r"^(\s*assign\s+" + re.escape(port) + r"\s*=\s*)(.*?)(\s*;)"
    if re.search(pattern, text, re.M):
        return re.sub(pattern, lambda m: m.group(1) + value + m.group(3), text, count=1, flags=re.M)

    # A port that a cell drives directly: its pins move to a spare wire and
    # the port is assigned the new value.
    connection = re.compile(r"\(\s*" + re.escape(port) + r"\s*\)")
    if not connection.search(text):
        raise SystemExit(f"{port} is driven neither by an assign nor by a cell")
    spare = re.sub(r"\W", "_", port) + "_cut"
    text = connection.sub(f"({spare})", text)
    end = text.rindex("endmodule")
    return text[:end] + f" wire {spare};\n assign {port} = {value};\n" + text[end:]


def chains_of(args):
    lef = readers.read_lef(args.lef)
    netlist = check_scan.Netlist(args.netlist, args.top, lef)
    chains = {}
    for index in args.chains:
        chain = check_scan.trace(netlist, lef, f"test_scan_in[{index}]", f"test_scan_out[{index}]", {})
        if chain.problem or not chain.flops:
            raise SystemExit(f"chain {index} cannot be traced: {chain.problem}")
        chains[index] = chain
    return netlist, lef, chains


def splice(text, args):
    """Join the listed chains behind the first, which keeps the first chain's ports."""
    netlist, _, chains = chains_of(args)
    order = [chains[index] for index in args.chains]
    for previous, following in zip(order, order[1:]):
        text = set_pin(text, following.flops[0], "SCD", netlist.pin_net[(previous.flops[-1], "Q")])
    text = set_output(text, f"test_scan_out[{args.chains[0]}]", netlist.pin_net[(order[-1].flops[-1], "Q")])
    for index in args.chains[1:]:
        text = set_output(text, f"test_scan_out[{index}]", "1'b0")
    print(f"splice: chains {' '.join(map(str, args.chains))} joined into chain {args.chains[0]} of "
          f"{sum(len(c.flops) for c in order)} flops")
    return text


def end_on(text, args):
    """Move the first flop that matches the pattern, on the first chain that holds one, to that chain's end."""
    netlist, _, chains = chains_of(args)
    found = [(index, f) for index in args.chains for f in chains[index].flops if fnmatch.fnmatchcase(f, args.pattern)]
    if not found:
        raise SystemExit(f"no flop matching {args.pattern} on chains {' '.join(map(str, args.chains))}")
    index, stage = found[0]
    chain = chains[index]
    position = chain.flops.index(stage)
    if position + 1 < len(chain.flops):
        text = set_pin(text, chain.flops[position + 1], "SCD", netlist.pin_net[(stage, "SCD")])
        text = set_pin(text, stage, "SCD", netlist.pin_net[(chain.flops[-1], "Q")])
    text = set_output(text, f"test_scan_out[{index}]", netlist.pin_net[(stage, "Q")])
    print(f"end: {stage} moved from place {position + 1} of {len(chain.flops)} to the end of chain {index}")
    return text


def gds_box(args):
    """Add one box on one layer to the top cell of a GDS, as if a wire were drawn there."""
    import klayout.db as kdb

    layout = kdb.Layout()
    layout.read(args.input)
    cell = layout.cell(args.top)
    if cell is None:
        raise SystemExit(f"no cell {args.top} in {args.input}")
    number, datatype = (int(part) for part in args.layer.split("/"))
    cell.shapes(layout.layer(number, datatype)).insert(kdb.DBox(*args.box))
    layout.write(args.output)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("spoil", choices=["thin", "move-instance", "crowd", "splice", "end-on", "gds-box"])
    parser.add_argument("--input", required=True)
    parser.add_argument("--output", required=True)
    parser.add_argument("--instance")
    parser.add_argument("--dx", type=float)
    parser.add_argument("--box", type=float, nargs=4)
    parser.add_argument("--from-x", type=float)
    parser.add_argument("--count", type=int)
    parser.add_argument("--top")
    parser.add_argument("--lef", action="append", default=[])
    parser.add_argument("--chains", type=int, nargs="+")
    parser.add_argument("--pattern")
    parser.add_argument("--layer", help="GDS layer/datatype for gds-box")
    args = parser.parse_args()

    if args.spoil == "gds-box":
        gds_box(args)
        return

    text = Path(args.input).read_text()
    if args.spoil in ("splice", "end-on"):
        args.netlist = args.input
        spoiled = {"splice": splice, "end-on": end_on}[args.spoil](text, args)
    else:
        lines = text.splitlines()
        spoiled = "\n".join({"thin": thin, "move-instance": move_instance, "crowd": crowd}[args.spoil](lines, args)) + "\n"
    Path(args.output).write_text(spoiled)


if __name__ == "__main__":
    main()
