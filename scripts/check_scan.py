#!/usr/bin/env python3
"""Scan chains traced in the netlist from each scan input port to its scan output port."""

import argparse
import fnmatch
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
import check_items as items  # noqa: E402
import readers  # noqa: E402

BUFFER = re.compile(r"sg13g2_(buf|dlygate|dlyb)")
INVERTER = re.compile(r"sg13g2_inv")
CLOCK_GATE = re.compile(r"sg13g2_(s?lgcp)")
ANTENNA = re.compile(r"sg13g2_antenna")
MULTIPLEXER = re.compile(r"sg13g2_mux2")


class Netlist:
    """A flat netlist with each net's driver and loads; assigned nets are one net."""

    def __init__(self, path, top, lef, blocks=None):
        text = Path(path).read_text()
        netlist = readers.read_netlist(path, top)
        if not netlist.instances:
            raise ValueError(f"{path} holds no instances of {top}")
        self.name = top
        self.masters = netlist.instances
        self.ports = {}
        for port, (direction, msb, lsb) in netlist.ports.items():
            if msb is None:
                self.ports[port] = direction
            else:
                for bit in range(min(msb, lsb), max(msb, lsb) + 1):
                    self.ports[f"{port}[{bit}]"] = direction
        self.alias = {}
        for match in re.finditer(r"^\s*assign\s+(.*?)\s*=\s*(.*?)\s*;", text, re.M):
            left = readers._bits(list(readers._tokens(match.group(1))))
            right = readers._bits(list(readers._tokens(match.group(2))))
            for a, b in zip(left, right):
                if a is not None and b is not None:
                    self.join(a, b)

        blocks = blocks or {}
        self.driver, self.loads, self.pin_net = {}, {}, {}
        for instance, pins in netlist.pins.items():
            master = self.masters[instance]
            for pin, nets in pins.items():
                direction = self.direction(master, pin, lef, blocks)
                width = len(nets)
                for position, net in enumerate(nets):
                    if net is None:
                        continue
                    net = self.find(net)
                    name = pin if width == 1 else f"{pin}[{width - 1 - position}]"
                    self.pin_net[(instance, name)] = net
                    if direction == "OUTPUT":
                        self.driver[net] = (instance, name)
                    else:
                        self.loads.setdefault(net, []).append((instance, name))
        self.port_of = {}
        for port in self.ports:
            self.port_of.setdefault(self.find(port), []).append(port)

    def join(self, a, b):
        a, b = self.find(a), self.find(b)
        if a != b:
            self.alias[a] = b

    def find(self, net):
        while net in self.alias:
            net = self.alias[net]
        return net

    @staticmethod
    def direction(master, pin, lef, blocks):
        if master in blocks:
            return blocks[master].ports.get(re.sub(r"\[\d+\]$", "", pin), ("input",))[0].upper()
        macro = lef.get(master)
        if macro is None:
            raise ValueError(f"no LEF view of {master}")
        return macro.pins.get(pin, "INPUT").upper()

    def output_of(self, instance):
        outputs = [net for (name, pin), net in self.pin_net.items() if name == instance and net in self.driver
                   and self.driver[net][0] == instance]
        return outputs

    def reached(self, net):
        """Loads and ports that a net reaches through buffers and inverters, with the inversion of each."""
        found, ports, todo, seen = [], [], [(self.find(net), False)], set()
        while todo:
            current, inverted = todo.pop()
            if current in seen:
                continue
            seen.add(current)
            ports.extend((port, inverted) for port in self.port_of.get(current, []) if self.ports[port] == "output")
            for instance, pin in self.loads.get(current, []):
                master = self.masters[instance]
                if ANTENNA.match(master):
                    continue
                if pin == "A" and (BUFFER.match(master) or INVERTER.match(master)):
                    output = self.pin_net.get((instance, "X")) or self.pin_net.get((instance, "Y"))
                    if output:
                        todo.append((output, inverted ^ bool(INVERTER.match(master))))
                else:
                    found.append((instance, pin, inverted))
        return found, ports

    def source_port(self, net):
        """The input port that drives a net through buffers, inverters and clock gates."""
        net = self.find(net)
        for _ in range(200):
            ports = [p for p in self.port_of.get(net, []) if self.ports[p] == "input"]
            if ports:
                return ports[0]
            if net not in self.driver:
                return None
            instance, _ = self.driver[net]
            master = self.masters[instance]
            if BUFFER.match(master) or INVERTER.match(master):
                net = self.pin_net.get((instance, "A"))
            elif CLOCK_GATE.match(master):
                net = self.pin_net.get((instance, "CLK"))
            else:
                return None
            if net is None:
                return None
        return None


def is_scan_flop(lef, master):
    macro = lef.get(master)
    return macro is not None and {"SCD", "SCE", "CLK"} <= set(macro.pins)


def is_plain_flop(lef, master):
    macro = lef.get(master)
    return macro is not None and macro.kind == "CORE" and "CLK" in macro.pins and "D" in macro.pins \
        and "SCD" not in macro.pins


class Chain:
    def __init__(self, index, clock):
        self.index = index
        self.clock = clock
        self.flops = []
        self.domains = set()
        self.inverted = False
        self.gates = []
        self.end = None
        self.problem = None
        self.inner = []
        self.multiplexers = []


def trace(netlist, lef, scan_in, scan_out, block_chains, enables=()):
    """Follow one chain; block_chains maps (instance, scan input pin) to the chain inside that instance.

    A multiplexer whose select is on the scan enable tree passes the chain on
    its A1 input, which it selects while scan enable is high."""
    chain = Chain(None, None)
    net = netlist.find(scan_in)
    if scan_in not in netlist.ports:
        chain.problem = f"no port {scan_in}"
        return chain
    for _ in range(100000):
        loads, ports = netlist.reached(net)
        nexts = [(i, p, inv) for i, p, inv in loads if p == "SCD" and is_scan_flop(lef, netlist.masters[i])]
        nexts += [(i, p, inv) for i, p, inv in loads if (i, p) in block_chains]
        outs = [(p, inv) for p, inv in ports if re.sub(r"\[\d+\]$", "", p) == re.sub(r"\[\d+\]$", "", scan_out)]
        if outs and not nexts:
            if len(outs) != 1 or outs[0][0] != scan_out:
                chain.problem = f"ends on {', '.join(p for p, _ in outs)}"
            chain.end = outs[0][0]
            chain.inverted ^= outs[0][1]
            return chain
        passing = [(i, p, inv) for i, p, inv in loads if p == "A1" and MULTIPLEXER.match(netlist.masters[i])
                   and netlist.find(netlist.pin_net.get((i, "S"), "")) in enables]
        if not nexts and len(passing) == 1:
            output = netlist.pin_net.get((passing[0][0], "X"))
            if output is None:
                chain.problem = f"{passing[0][0]}/X is open"
                return chain
            chain.multiplexers.append(passing[0][0])
            chain.inverted ^= passing[0][2]
            net = output
            continue
        if not nexts:
            # one gate behind a partition, the isolation clamp that test_mode holds open
            gates = [(i, p, inv) for i, p, inv in loads if lef.get(netlist.masters[i]) is not None
                     and lef[netlist.masters[i]].kind == "CORE" and not is_scan_flop(lef, netlist.masters[i])]
            single = len(gates) == 1 and len(loads) == 1 and chain.inner and not chain.gates
            outputs = netlist.output_of(gates[0][0]) if single else []
            if len(outputs) != 1:
                chain.problem = f"stops at {', '.join(f'{i}/{p}' for i, p, _ in loads[:3]) or 'an open net'}"
                return chain
            chain.gates.append(gates[0][0])
            chain.inverted ^= gates[0][2]
            net = outputs[0]
            continue
        if len(nexts) != 1:
            chain.problem = f"forks to {', '.join(f'{i}/{p}' for i, p, _ in nexts[:3])}"
            return chain
        instance, pin, inverted = nexts[0]
        chain.inverted ^= inverted
        if (instance, pin) in block_chains:
            inner, out_pin = block_chains[(instance, pin)]
            chain.inner.append((instance, inner))
            chain.flops.extend(f"{instance}/{name}" for name in inner.flops)
            chain.domains.update((instance, domain) for domain in inner.domains)
            chain.inverted ^= inner.inverted
            net = netlist.pin_net.get((instance, out_pin))
            if net is None:
                chain.problem = f"{instance}/{out_pin} is open"
                return chain
            continue
        if instance in chain.flops:
            chain.problem = f"loops at {instance}"
            return chain
        chain.flops.append(instance)
        chain.domains.add(netlist.source_port(netlist.pin_net.get((instance, "CLK"), "")))
        net = netlist.pin_net.get((instance, "Q"))
        if net is None:
            chain.problem = f"{instance}/Q is open"
            return chain
    chain.problem = "does not end"
    return chain


def scan_enable_tree(netlist, lef, port):
    """Nets from the scan enable port through buffers, with the sinks of each and the pins reached."""
    nets, sinks, todo = {}, [], [(netlist.find(port), False)]
    while todo:
        net, inverted = todo.pop()
        if net in nets:
            continue
        loads = [(i, p) for i, p in netlist.loads.get(net, []) if not ANTENNA.match(netlist.masters[i])]
        nets[net] = len(loads)
        for instance, pin in loads:
            master = netlist.masters[instance]
            output = netlist.pin_net.get((instance, "X")) or netlist.pin_net.get((instance, "Y"))
            if pin == "A" and output and (BUFFER.match(master) or INVERTER.match(master)):
                todo.append((output, inverted ^ bool(INVERTER.match(master))))
            elif pin in ("A0", "A1") and output and MULTIPLEXER.match(master):
                # an input of a multiplexer that makes SCE, scan enable OR a functional select
                sinks.append((instance, pin, inverted))
                todo.append((output, inverted))
            else:
                sinks.append((instance, pin, inverted))
    return nets, sinks


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--lef", action="append", default=[])
    parser.add_argument("--plan", required=True, help="clock and chain count pairs, in port order")
    parser.add_argument("--first", type=int, default=0, help="port bit of the level's first own chain")
    parser.add_argument("--block", help="master of the partition instances")
    parser.add_argument("--block-netlist")
    parser.add_argument("--block-plan", help="clock and chain count pairs of the partition")
    parser.add_argument("--total", type=int, required=True, help="chains expected at this level")
    parser.add_argument("--max-length", type=int, required=True)
    parser.add_argument("--max-fanout", type=int, required=True)
    parser.add_argument("--no-end", default="*stage1*", help="first stages of synchronizers")
    parser.add_argument("--scan-in", default="test_scan_in")
    parser.add_argument("--scan-out", default="test_scan_out")
    parser.add_argument("--scan-enable", default="test_scan_en")
    parser.add_argument("--spare", help="spare flops, whose clock and data are tied and which are on no chain")
    parser.add_argument("--lengths", help="write the chain lengths as a SystemVerilog include")
    parser.add_argument("--offset", type=int, default=0, help="added to every written length")
    args = parser.parse_args()

    def body(report):
        report.design = args.top
        lef = readers.read_lef(args.lef)
        blocks, block_chains, inner_chains = {}, {}, {}
        if args.block:
            block = Netlist(args.block_netlist, args.block, lef)
            report.item(True, f"{args.block}: {len(block.masters)} instances in {args.block_netlist}")
            blocks[args.block] = readers.read_netlist(args.block_netlist, args.block)
            plan = args.block_plan.split()
            index = 0
            for clock, count in zip(plan[0::2], plan[1::2]):
                for _ in range(int(count)):
                    scan_in, scan_out = f"{args.scan_in}[{index}]", f"{args.scan_out}[{index}]"
                    inner = trace(block, lef, scan_in, scan_out, {})
                    inner.index, inner.clock = index, clock
                    inner_chains[scan_in] = (inner, scan_out)
                    index += 1
        netlist = Netlist(args.netlist, args.top, lef, blocks)
        report.item(True, f"{args.top}: {len(netlist.masters)} instances in {args.netlist}")

        # every flop a scan flop
        flops = {i for i, m in netlist.masters.items() if is_scan_flop(lef, m)}
        plain = sorted(i for i, m in netlist.masters.items() if is_plain_flop(lef, m))
        if args.spare:
            spares = [i for i in plain if fnmatch.fnmatchcase(i, args.spare)]
            plain = [i for i in plain if i not in spares]
            report.item(True, f"{args.top}: {len(spares)} spare flops ({args.spare}) left off the chains, their clocks tied")
        report.item(bool(flops) and not plain, f"{args.top}: {len(flops)} scan flops, {len(plain)} plain flops"
                    + (f" such as {plain[0]}" if plain else ""))

        # chains, the partitions' first, each in the port order of its level
        expected = []
        if args.block:
            instances = sorted((i for i, m in netlist.masters.items() if m == args.block), key=readers.natural_key)
            for position, instance in enumerate(instances):
                for pin, (inner, out_pin) in inner_chains.items():
                    block_chains[(instance, pin)] = (inner, out_pin)
                    expected.append((position * len(inner_chains) + inner.index, inner.clock, instance))
        plan = args.plan.split()
        index = args.first
        for clock, count in zip(plan[0::2], plan[1::2]):
            for _ in range(int(count)):
                expected.append((index, clock, None))
                index += 1
        report.item(len(expected) == args.total,
                    f"{args.top}: {len(expected)} chains planned (expected {args.total})")

        bits = sorted(int(p.split("[")[1][:-1]) for p in netlist.ports if p.startswith(args.scan_in + "["))
        report.item(len(bits) == args.total, f"{args.top}: {len(bits)} scan input ports (expected {args.total})")

        sync_first = {i for i in flops if fnmatch.fnmatchcase(i, args.no_end)}
        if args.block:
            for inner, _ in inner_chains.values():
                sync_first.update(f"{instance}/{name}" for instance in instances for name in inner.flops
                                  if fnmatch.fnmatchcase(name, args.no_end))
        report.item(bool(sync_first), f"{args.top}: {len(sync_first)} first synchronizer stages ({args.no_end})")

        traced = []
        seen = set()
        enable_nets = {netlist.find(net) for net in scan_enable_tree(netlist, lef, args.scan_enable)[0]}
        for index, clock, instance in sorted(expected):
            scan_in, scan_out = f"{args.scan_in}[{index}]", f"{args.scan_out}[{index}]"
            chain = trace(netlist, lef, scan_in, scan_out, block_chains, enable_nets)
            chain.index, chain.clock = index, clock
            traced.append(chain)
            domains = set()
            for domain in chain.domains:
                if isinstance(domain, tuple):
                    inner_instance, inner_clock = domain
                    domains.add(netlist.source_port(netlist.pin_net.get((inner_instance, inner_clock), "")))
                else:
                    domains.add(domain)
            through = "".join(f" through {name}" for name, _ in chain.inner)
            through += "".join(f" and gate {name}" if chain.inner else f" through gate {name}" for name in chain.gates)
            if chain.multiplexers:
                through += f" and {len(chain.multiplexers)} scan multiplexers ({', '.join(chain.multiplexers)})"
            if chain.problem:
                report.item(False, f"chain {index}: {scan_in} {chain.problem} after {len(chain.flops)} flops{through}")
                continue
            last = chain.flops[-1] if chain.flops else None
            ends_badly = last in sync_first
            ok = (chain.end == scan_out and 0 < len(chain.flops) <= args.max_length and domains == {clock}
                  and not ends_badly)
            report.item(ok, f"chain {index}: {len(chain.flops)} flops on {' '.join(sorted(str(d) for d in domains))}"
                        f" from {scan_in}{through} to {chain.end} (at most {args.max_length} on {clock})"
                        + (", inverted" if chain.inverted else "")
                        + (f", ends on the synchronizer stage {last}" if ends_badly else ""))
            seen.update(name for name in chain.flops if "/" not in name)
        missing = sorted(flops - seen, key=readers.natural_key)
        report.item(not missing, f"{args.top}: every scan flop on a chain ({len(missing)} not"
                    + (f", such as {missing[0]})" if missing else ")"))

        # scan enable through a buffer tree
        nets, sinks = scan_enable_tree(netlist, lef, args.scan_enable)
        enables = {i for i, p, inv in sinks if p == "SCE" and i in flops and not inv}
        stray = sorted(flops - enables)
        report.item(not stray, f"{args.scan_enable} reaches SCE of every scan flop through buffers and scan enable multiplexers"
                    + (f" ({len(stray)} not, such as {stray[0]})" if stray else ""))
        widest = max(nets.items(), key=lambda item: item[1])
        report.item(widest[1] <= args.max_fanout,
                    f"{args.scan_enable} tree of {len(nets) - 1} buffers over {len(nets)} nets, largest fanout"
                    f" {widest[1]} on {widest[0]} (at most {args.max_fanout})")

        broken = [c.index for c in traced if c.problem]
        if args.lengths and broken:
            report.item(False, f"no lengths written to {args.lengths}, since chains {broken} do not trace")
        elif args.lengths:
            ordered = sorted(traced, key=lambda c: c.index)
            lengths = ", ".join(str(len(c.flops) + args.offset) for c in ordered)
            inverted = ", ".join(str(int(c.inverted)) for c in ordered)
            Path(args.lengths).write_text(
                f"// written by scripts/check_scan.py from {args.netlist}\n"
                f"localparam int CHAINS = {len(ordered)};\n"
                f"localparam int LENGTH [CHAINS] = '{{{lengths}}};\n"
                f"localparam bit INVERTED [CHAINS] = '{{{inverted}}};\n")

    items.run("check_scan", body)


if __name__ == "__main__":
    main()
