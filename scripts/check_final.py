#!/usr/bin/env python3
"""Judge a level's final layout from the figures of its check sessions, and make spoiled DEF copies for the bad inputs."""

import argparse
import fnmatch
import re
import sys
from pathlib import Path

ITEMS = ("macros", "supply", "unrouted", "drc", "unmatched", "unconstrained", "setup", "hold")
CORNERS = ("slow", "fast")
SHOWN = 3


def read_figures(folder, modes):
    """Figure lines of each mode's session; a session that did not reach its end is named in `unfinished`."""
    lines, unfinished = [], []
    for mode in modes:
        path = Path(folder) / f"{mode}.figures"
        text = path.read_text().splitlines() if path.exists() else []
        if f"done {mode}" not in text:
            unfinished.append(mode)
        lines += [line.split(maxsplit=1) + [""] for line in text if line.strip()]
    return [(parts[0], parts[1]) for parts in lines], unfinished


def values(lines, key):
    return [rest for name, rest in lines if name == key]


def listing(names):
    shown = "; ".join(name.replace("\\", "") for name in names[:SHOWN])
    return shown + (f" and {len(names) - SHOWN} more" if len(names) > SHOWN else "")


def judge_macros(lines):
    (figure,) = values(lines, "macros")
    count, illegal, grid = figure.split()
    faults = values(lines, "macro_fault")
    if int(count) == 0:
        return False, "no macro found"
    if int(illegal):
        return False, f"{len(faults)} fault{'s' if len(faults) > 1 else ''} on {count} macros: {listing(faults)}"
    return True, f"{count} macros inside the core, on the {grid} um grid, fixed, apart and in their orientations"


def judge_supply(lines):
    (figure,) = values(lines, "supply")
    pins, count, _, _ = figure.split()
    faults = values(lines, "supply_fault")
    if int(pins) == 0:
        return False, "no supply pin found"
    if int(count):
        return False, f"{count} of {int(pins):,} supply pins: {listing(faults)}"
    return True, f"{int(pins):,} supply pins, each on its level's supply"


def judge_unrouted(lines):
    (figure,) = values(lines, "unrouted")
    nets, count = (int(value) for value in figure.split())
    if nets == 0:
        return False, "no net with two or more pins found"
    text = f"{count} of {nets:,} nets with two or more pins have no wire"
    return count == 0, text + (f": {listing(values(lines, 'unrouted_net'))}" if count else "")


def judge_drc(lines):
    (figure,) = values(lines, "drc")
    markers, layout = figure.split()
    return int(markers) == 0, f"{markers} markers from the router's check of {layout}"


def judge_unmatched(lines, modes):
    counts = dict(figure.split()[:2] for figure in values(lines, "unmatched"))
    missing = [mode for mode in modes if mode not in counts]
    if missing:
        return False, f"constraints of {', '.join(missing)} not read"
    queries = [f"{query.split(maxsplit=1)[1]} in {query.split()[0]}" for query in values(lines, "unmatched_query")]
    total = sum(int(counts[mode]) for mode in modes)
    if total:
        return False, f"{total} quer{'ies' if total > 1 else 'y'} of the constraints match nothing: {listing(queries)}"
    return True, f"every query of the constraints matches in {', '.join(modes)}"


def judge_unconstrained(lines, modes):
    counts, bounded = {}, {}
    for figure in values(lines, "unconstrained"):
        mode, count, setup_only, _ = figure.split()
        counts[mode], bounded[mode] = int(count), int(setup_only)
    missing = [mode for mode in modes if mode not in counts]
    if missing:
        return False, f"endpoints of {', '.join(missing)} not checked"
    endpoints = sorted({name.split()[1] for name in values(lines, "unconstrained_endpoint")})
    unread = sorted({name.split()[1] for name in values(lines, "unread_input")})
    by_count = {}
    for mode, count in bounded.items():
        if count:
            by_count.setdefault(count, []).append(mode)
    notes = [f"{count} bounded for setup alone in {' and '.join(names)}" for count, names in by_count.items()]
    if unread:
        notes.append(f"unread inputs left out: {listing(unread)}")
    note = f" ({'; '.join(notes)})" if notes else ""
    worst = max(counts, key=counts.get)
    if counts[worst]:
        return False, f"{counts[worst]} unconstrained endpoints in {worst}, {listing(endpoints)}{note}"
    return True, f"0 unconstrained endpoints in {', '.join(modes)}{note}"


def judge_slack(lines, item):
    corners = {}
    for figure in values(lines, item):
        corner, worst, total = figure.split()
        corners[corner] = (float(worst), float(total))
    missing = [corner for corner in CORNERS if corner not in corners]
    if missing:
        return False, f"not timed at {', '.join(missing)}"
    parts = []
    for corner in CORNERS:
        worst, total = corners[corner]
        parts.append(f"{worst:.3f} ns at {corner}" + (f" (total {total:.2f} ns)" if worst < 0 else ""))
    return all(corners[c][0] >= 0 for c in CORNERS), "worst " + ", ".join(parts)


def pending_keys(path):
    keys = set()
    for line in Path(path).read_text().splitlines():
        if line.strip() and not line.startswith("#"):
            keys.add(line.split()[0])
    return keys


def judge(args):
    modes = args.modes.split()
    items = args.items.split()
    unknown = [item for item in items if item not in ITEMS]
    if unknown:
        raise SystemExit(f"unknown items: {' '.join(unknown)}")
    keys = pending_keys(args.pending) if args.pending else set()
    level_key = f"flow_check:{args.level}"
    lines, unfinished = read_figures(args.folder, modes)
    absent = args.layout and not Path(args.layout).exists()
    judges = {
        "macros": judge_macros, "supply": judge_supply, "unrouted": judge_unrouted, "drc": judge_drc,
        "unmatched": lambda found: judge_unmatched(found, modes),
        "unconstrained": lambda found: judge_unconstrained(found, modes),
        "setup": lambda found: judge_slack(found, "setup"), "hold": lambda found: judge_slack(found, "hold"),
    }
    passed = opened = failed = 0
    for item in items:
        try:
            ok, text = judges[item](lines)
        except ValueError:
            ok, text = False, "not measured"
        if not ok and absent:
            text = f"not measured, since {args.layout} does not exist"
        elif not ok and unfinished:
            text += f" (sessions that did not finish: {', '.join(unfinished)}, see their logs in {args.folder})"
        item_key = f"{level_key}:{item}"
        listed = [key for key in (item_key, level_key) if key in keys]
        if ok and item_key in keys:
            print(f"FAIL  {args.level} {item}: {text}, but {item_key} is listed as open: remove the row")
            failed += 1
        elif ok:
            print(f"PASS  {args.level} {item}: {text}")
            passed += 1
        elif listed:
            print(f"OPEN  {args.level} {item}: {text} (listed as {listed[0]})")
            opened += 1
        else:
            print(f"FAIL  {args.level} {item}: {text}")
            failed += 1
    if level_key in keys and not opened:
        print(f"FAIL  {args.level}: {level_key} is listed as open, but no item fails: remove the row")
        failed += 1
    print(f"{args.level}: {passed} passed, {opened} open, {failed} failed")
    return 1 if failed else 0


# spoiled copies

COMPONENT = re.compile(r"^(\s*-\s+(\S+)\s+(\S+)\s+\+\s+)(PLACED|FIXED)(\s+\(\s*)(-?\d+)(\s+)(-?\d+)(\s*\)\s*)(\S+)(.*)$")


def component_lines(lines, master):
    found = []
    inside = False
    for number, line in enumerate(lines):
        if line.startswith("COMPONENTS "):
            inside = True
        elif line.startswith("END COMPONENTS"):
            break
        elif inside:
            match = COMPONENT.match(line)
            if match and fnmatch.fnmatchcase(match.group(3), master):
                found.append(number)
    return found


def rewrite(line, status=None, x=None, y=None, orient=None):
    match = COMPONENT.match(line)
    parts = list(match.groups())
    for index, value in ((3, status), (5, x), (7, y), (9, orient)):
        if value is not None:
            parts[index] = str(value)
    return "".join(parts[:1] + parts[3:])


def field(line, index):
    return COMPONENT.match(line).group(index)


def units(lines):
    return int(re.search(r"UNITS DISTANCE MICRONS (\d+)", "\n".join(lines[:20])).group(1))


def spoil_component(lines, args):
    targets = component_lines(lines, args.master)
    if args.instance:
        targets = [n for n in targets if field(lines[n], 2).replace("\\", "") == args.instance]
    if len(targets) < (2 if args.kind == "overlap" else 1):
        raise SystemExit(f"too few components of {args.master} to spoil")
    number = targets[0]
    name = field(lines[number], 2).replace("\\", "")
    x, y = int(field(lines[number], 6)), int(field(lines[number], 8))
    if args.kind == "offgrid":
        lines[number] = rewrite(lines[number], x=x - 2)
        return f"{name} moved 0.002 um west"
    if args.kind == "overlap":
        other = targets[1]
        lines[other] = rewrite(lines[other], y=y + units(lines) * 10)
        return f"{field(lines[other], 2).replace(chr(92), '')} moved 10 um above the foot of {name}"
    if args.kind == "outside":
        lines[number] = rewrite(lines[number], x=0)
        return f"{name} moved to the west edge of the die"
    if args.kind == "loose":
        lines[number] = rewrite(lines[number], status="PLACED")
        return f"{name} placed, no longer fixed"
    lines[number] = rewrite(lines[number], orient=args.orient)
    return f"{name} turned to {args.orient}"


def spoil_supply(lines, args):
    """Take a pin name off one supply net, and put it on another when one is named."""
    pattern = f"( * {args.pin} )"
    start = lines.index(next(line for line in lines if line.startswith("SPECIALNETS ")))
    heads = {line.split()[1]: number for number, line in enumerate(lines[start:], start)
             if line.startswith("    - ") and "( PIN " in line}
    if args.net not in heads or pattern not in lines[heads[args.net]]:
        raise SystemExit(f"no {pattern} on {args.net}")
    lines[heads[args.net]] = lines[heads[args.net]].replace(" " + pattern, "")
    if not args.to:
        return f"{args.pin} pins taken off {args.net}"
    if args.to not in heads:
        raise SystemExit(f"no supply net {args.to}")
    lines[heads[args.to]] = lines[heads[args.to]].replace(f"( PIN {args.to} )", f"( PIN {args.to} ) {pattern}", 1)
    return f"{args.pin} pins moved from {args.net} to {args.to}"


def net_spans(lines):
    """Start and end line of each regular net's statement."""
    start = lines.index(next(line for line in lines if line.startswith("NETS ")))
    spans, first = [], None
    for number in range(start + 1, len(lines)):
        line = lines[number]
        if line.startswith("END NETS"):
            break
        if line.lstrip().startswith("- "):
            first = number
        if first is not None and line.rstrip().endswith(";"):
            spans.append((first, number))
            first = None
    return spans


def spoil_unrouted(lines, args):
    """Drop the wires of the first routed net with at least the given number of pins."""
    for first, last in net_spans(lines):
        statement = lines[first:last + 1]
        text = " ".join(statement)
        if "+ ROUTED" not in text or "+ USE SIGNAL" not in text or text.count("( ") < args.pins:
            continue
        routed = next(n for n, line in enumerate(statement) if "+ ROUTED" in line)
        head = statement[routed].split("+ ROUTED")[0].rstrip()
        kept = statement[:routed] + ([head] if head.strip() else [])
        kept += [line for line in statement[routed + 1:] if line.strip().startswith("+ USE")]
        kept[-1] = kept[-1].rstrip(" ;") + " ;"
        lines[first:last + 1] = kept
        return f"wires of {statement[0].split()[1]} dropped"
    raise SystemExit("no routed signal net found")


def spoil_short(lines, args):
    """Add a Metal2 wire across the core to the first routed signal net, which shorts it to the wires it crosses."""
    die = re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", "\n".join(lines[:20]))
    x0, y0, x1, y1 = (int(value) for value in die.groups())
    middle = (y0 + y1) // 2
    for first, last in net_spans(lines):
        text = " ".join(lines[first:last + 1])
        if "+ ROUTED" in text and "+ USE SIGNAL" in text:
            for number in range(first, last + 1):
                if "+ ROUTED" in lines[number]:
                    lines[number] = lines[number].replace(
                        "+ ROUTED", f"+ ROUTED {args.layer} ( {x0 + (x1 - x0) // 4} {middle} ) ( {x1 - (x1 - x0) // 4} {middle} )\n      NEW", 1)
                    return f"a {args.layer} wire across the middle half of the die added to {lines[first].split()[1]}"
    raise SystemExit("no routed signal net found")


def spoil(args):
    lines = Path(args.input).read_text().splitlines()
    if args.kind in ("offgrid", "overlap", "outside", "loose", "turned"):
        done = spoil_component(lines, args)
    elif args.kind == "supply":
        done = spoil_supply(lines, args)
    elif args.kind == "unrouted":
        done = spoil_unrouted(lines, args)
    else:
        done = spoil_short(lines, args)
    Path(args.output).write_text("\n".join(lines) + "\n")
    print(f"{args.kind}: {done}")
    return 0


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)
    judging = commands.add_parser("judge", help="one PASS, FAIL or OPEN line an item from the sessions' figures")
    judging.add_argument("--level", required=True)
    judging.add_argument("--folder", required=True)
    judging.add_argument("--modes", required=True, help="modes whose sessions wrote figures, the layout's first")
    judging.add_argument("--items", default=" ".join(ITEMS))
    judging.add_argument("--pending", help="open-items list; without it no row is read")
    judging.add_argument("--layout", help="the layout that the sessions read, named when it is missing")
    spoiling = commands.add_parser("spoil", help="a DEF copy with one fault")
    spoiling.add_argument("kind", choices=("offgrid", "overlap", "outside", "loose", "turned", "supply", "unrouted", "short"))
    spoiling.add_argument("--input", required=True)
    spoiling.add_argument("--output", required=True)
    spoiling.add_argument("--master", default="RM_IHPSG13_*")
    spoiling.add_argument("--instance")
    spoiling.add_argument("--orient", default="S")
    spoiling.add_argument("--net", default="VDD_SW")
    spoiling.add_argument("--pin", default="VDDARRAY!")
    spoiling.add_argument("--to")
    spoiling.add_argument("--pins", type=int, default=3)
    spoiling.add_argument("--layer", default="Metal2")
    args = parser.parse_args()
    return judge(args) if args.command == "judge" else spoil(args)


if __name__ == "__main__":
    sys.exit(main())
