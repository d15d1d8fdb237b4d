#!/usr/bin/env python3
"""Header for the netlist runs of netsim_tb: the netlist names of the memory macros in fex_group and of the clamp state in noatak_fex."""

import argparse
import re
import sys
from pathlib import Path

INSTANCE = re.compile(r"^\s*(\S+)\s+(\\\S+|[A-Za-z_]\w*)\s*\(", re.M)


def instances(path):
    text = Path(path).read_text()
    found = {}
    for match in INSTANCE.finditer(text):
        cell, name = match.groups()
        if cell in ("module", "input", "output", "inout", "wire", "assign"):
            continue
        found[name.lstrip("\\")] = (cell, name, match.end())
    return text, found


def pair(text):
    key, separator, value = text.partition("=")
    if not separator or not key or not value:
        raise argparse.ArgumentTypeError(f"expected NAME=PATH, got {text}")
    return key, value


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--group", required=True, help="netlist of fex_group")
    parser.add_argument("--top", required=True, help="netlist of noatak_fex")
    parser.add_argument("--macro", type=pair, action="append", default=[],
                        help="MACRO=PATH, a memory macro of fex_group by its RTL path")
    parser.add_argument("--state", type=pair, action="append", default=[],
                        help="MACRO=REGISTER, a flop of noatak_fex by its RTL register")
    parser.add_argument("--pin", default="Q", help="output pin of the flops")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    lines = [f"// traced from {args.group} and {args.top}"]
    _, group = instances(args.group)
    for macro, path in args.macro:
        if path not in group:
            sys.exit(f"netsim_names: no instance {path} in {args.group}")
        cell, name, _ = group[path]
        lines.append(f"`define {macro} {name}")
        print(f"netsim_names: {macro} is {name} ({cell})")

    text, top = instances(args.top)
    for macro, register in args.state:
        pattern = re.compile(re.escape(register) + r"(\$\S*|_reg\S*)?$")
        found = [key for key in top if pattern.match(key)]
        if len(found) != 1:
            sys.exit(f"netsim_names: register {register} found as {len(found)} flops in {args.top}, expected one")
        cell, name, start = top[found[0]]
        pins = text[start:text.index(";", start)]
        if not re.search(r"\." + re.escape(args.pin) + r"\s*\(", pins):
            sys.exit(f"netsim_names: {name} ({cell}) has no pin {args.pin}")
        separator = " ." if name.startswith("\\") else "."
        lines.append(f"`define {macro} {name}{separator}{args.pin}")
        print(f"netsim_names: {macro} is pin {args.pin} of {name} ({cell})")

    out = Path(args.out)
    out.parent.mkdir(parents=True, exist_ok=True)
    out.write_text("\n".join(lines) + "\n")


if __name__ == "__main__":
    main()
