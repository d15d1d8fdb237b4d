#!/usr/bin/env python3
"""Scan insertion: the flop swap after the floorplan, and chains stitched by location after global placement."""

import argparse
import fnmatch
import json
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
import readers  # noqa: E402


def scan_map(settings):
    words = settings["SCAN_FLOPS"].split()
    return dict(zip(words[0::2], words[1::2]))


def chain_plan(settings):
    words = settings["SCAN_CHAINS"].split()
    return [(words[index], int(words[index + 1])) for index in range(0, len(words), 2)]


def swap(args, settings):
    netlist = readers.read_netlist(args.netlist, settings["DESIGN_NAME"])
    mapping = scan_map(settings)
    lines = []
    counts = {}
    for name in sorted(netlist.instances, key=readers.natural_key):
        master = netlist.instances[name]
        if master in mapping:
            lines.append(f"swap_flop {{{name}}} {mapping[master]} $scan_enable")
            counts[master] = counts.get(master, 0) + 1
    header = [f"set scan_enable [port_net {settings['SCAN_ENABLE']}]"]
    Path(args.tcl).write_text("\n".join(header + lines) + "\n")
    for master, count in sorted(counts.items()):
        print(f"scan: {count} {master} swapped")


class Tracer:
    """Finds the clock port that reaches a flop, through buffers, inverters and clock gates."""

    def __init__(self, design, lef):
        self.design = design
        self.lef = lef
        self.driver = {}
        self.port_of = {}
        for net, pins in design.nets.items():
            for instance, pin in pins:
                if instance == "PIN":
                    self.port_of[net] = pin
                    continue
                component = design.components.get(instance)
                macro = lef.get(component.master) if component else None
                if macro and macro.pins.get(pin) == "OUTPUT":
                    self.driver[net] = (instance, pin)
        self.net_of = {}
        for net, pins in design.nets.items():
            for instance, pin in pins:
                self.net_of[(instance, pin)] = net
        self.cache = {}

    def clock_of(self, instance, pin="CLK"):
        net = self.net_of.get((instance, pin))
        for _ in range(64):
            if net is None:
                return None
            if net in self.cache:
                return self.cache[net]
            if net in self.port_of:
                return self.port_of[net]
            if net not in self.driver:
                return None
            cell, _ = self.driver[net]
            master = self.design.components[cell].master
            source = "CLK" if "gcp" in master else "A"
            net = self.net_of.get((cell, source))
        return None


def order_by_location(flops):
    """Serpentine order over bands of rows, which keeps each link short."""
    if not flops:
        return []
    ys = sorted(f[2] for f in flops)
    bands = max(1, int(len(flops) ** 0.5 / 4))
    band_height = (ys[-1] - ys[0]) / bands + 1e-6
    ordered = []
    for band in range(bands):
        members = [f for f in flops if int((f[2] - ys[0]) / band_height) == band]
        members.sort(key=lambda f: f[1], reverse=band % 2 == 1)
        ordered.extend(members)
    return ordered


def split_by_location(flops, count):
    """Cut the flops into count groups of equal size, as vertical stripes ordered west to east."""
    flops = sorted(flops, key=lambda f: (f[1], f[2]))
    size = -(-len(flops) // count)
    return [flops[index:index + size] for index in range(0, len(flops), size)]


def stitch(args, settings):
    design = readers.read_def(args.def_file)
    lef = readers.read_lef(args.lef)
    scan_masters = set(scan_map(settings).values())
    tracer = Tracer(design, lef)
    domains = {}
    for name, component in design.components.items():
        if component.master in scan_masters:
            clock = tracer.clock_of(name)
            domains.setdefault(clock, []).append((name, component.x, component.y))
    plan = chain_plan(settings)
    planned = {clock for clock, _ in plan}
    stray = {clock: len(flops) for clock, flops in domains.items() if clock not in planned}
    if stray:
        raise SystemExit(f"scan: flops on clocks without chains: {stray}")
    limit = int(settings["SCAN_MAX_LENGTH"])
    no_end = settings.get("SCAN_NO_END", "").split()
    lines = []
    report = []
    index = int(settings.get("SCAN_FIRST", 0))
    for clock, count in plan:
        for group in split_by_location(domains.get(clock, []), count):
            chain = order_by_location(group)
            if len(chain) > limit:
                print(f"scan: chain {index} holds {len(chain)} flops, over the limit of {limit}")
            # never end on the first stage of a synchronizer
            for position in range(len(chain) - 1, -1, -1):
                if not any(fnmatch.fnmatchcase(chain[position][0], p) for p in no_end):
                    chain.append(chain.pop(position))
                    break
            names = [flop[0] for flop in chain]
            length = sum(abs(a[1] - b[1]) + abs(a[2] - b[2]) for a, b in zip(chain, chain[1:]))
            scan_in = f"{settings['SCAN_IN']}[{index}]"
            scan_out = f"{settings['SCAN_OUT']}[{index}]"
            lines.append(f"link_chain {{{scan_in}}} {{{scan_out}}} {{{' '.join('{' + n + '}' for n in names)}}}")
            report.append({"chain": index, "clock": clock, "flops": len(names), "wire_um": round(length),
                           "first": names[0] if names else None, "last": names[-1] if names else None})
            index += 1
    Path(args.tcl).write_text("\n".join(lines) + "\n")
    Path(args.report).write_text(json.dumps(report, indent=1) + "\n")
    for entry in report:
        print(f"scan: chain {entry['chain']:2d} {entry['clock']:9s} {entry['flops']:5d} flops {entry['wire_um']:7d} um")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("step", choices=["swap", "stitch"])
    parser.add_argument("--settings", required=True)
    parser.add_argument("--netlist")
    parser.add_argument("--def", dest="def_file")
    parser.add_argument("--lef", action="append", default=[])
    parser.add_argument("--tcl", required=True)
    parser.add_argument("--report")
    args = parser.parse_args()
    settings = readers.read_settings(args.settings)
    if args.step == "swap":
        swap(args, settings)
    else:
        stitch(args, settings)


if __name__ == "__main__":
    main()
