#!/usr/bin/env python3
"""Metal-only patch of a routed level on its placed spare cells.

The registers whose next state differs between the routed netlist and a
resynthesized one come from the equivalence checker's report, which also
gives a counterexample for each. Both netlists are simulated bit-parallel on
random patterns, on the counterexamples and on variants of them, with
registers, memories and ports as shared inputs. Each changed register must
take the form new = select ? data : old, with select and data nets of the
routed netlist, and a MUX2 spare builds it. A changed REVISION bit moves to
the other tie cell of its pair, and the cell that it leaves keeps an open net.
Each spare is chosen by its distance to the pins that
it serves and by the slack of the nets that it joins, and the choice is
printed.
"""

import argparse
import json
import random
import re
import sys
from collections import defaultdict

from readers import read_def, read_lef, read_netlist

PREFIX = "eco_1_2_"
SEQUENTIAL = re.compile(r"sg13g2_(s?df|dl|\w*gcp|sighold)")
REPEATER = re.compile(r"sg13g2_(buf|dlygate)\w*$")
INVERTER = re.compile(r"sg13g2_inv_\d+$")
SPARE = re.compile(r"spare_(\d+)_(\w+)$")
REVISION_TIE = re.compile(r"u_cfg_regs\.u_revision\.g_bit\[(\d+)\]\.u_(high|low)$")
RANDOM_PATTERNS = 512
VARIANTS = 64
FLIPS = 16
SELECT_CANDIDATES = 40


def read_functions(path):
    """Output functions of the library's combinational cells, as Python expressions."""
    text = open(path).read()
    functions = {}
    for match in re.finditer(r'\n\s*cell\s*\(\s*"?([\w]+)"?\s*\)\s*\{', text):
        name = match.group(1)
        start = match.end()
        depth = 1
        position = start
        while depth and position < len(text):
            if text[position] == "{":
                depth += 1
            elif text[position] == "}":
                depth -= 1
            position += 1
        body = text[start:position]
        if re.search(r"\b(ff|latch|statetable|clock_gating_integrated_cell)\b", body):
            continue
        outputs = {}
        for pin in re.finditer(r'pin\s*\(\s*"?(\w+)"?\s*\)\s*\{([^{}]*)', body):
            function = re.search(r'function\s*:\s*"([^"]*)"', pin.group(2))
            if function:
                expression = function.group(1).replace("!", "~").replace("*", "&").replace("+", "|")
                outputs[pin.group(1)] = expression
        if outputs:
            functions[name] = outputs
    return functions


class Netlist:
    """Drivers, loads and a bit-parallel simulation of a flat netlist."""

    def __init__(self, path, macros, functions):
        self.netlist = read_netlist(path)
        self.functions = functions
        self.driver = {}
        self.loads = defaultdict(list)
        for name, master in self.netlist.instances.items():
            pins = macros[master].pins if master in macros else {}
            for pin, nets in self.netlist.pins[name].items():
                for net in nets:
                    if net is None:
                        continue
                    if pins.get(pin) == "OUTPUT":
                        self.driver[net] = (name, pin)
                    else:
                        self.loads[net].append((name, pin))

    def combinational(self, instance):
        master = self.netlist.instances[instance]
        return master in self.functions and not SEQUENTIAL.match(master)

    def simulate(self, leaf, width, flipped=()):
        """Values of every net; leaf(key) gives registers, memories and ports."""
        mask = (1 << width) - 1
        values = {}
        order = []
        pending = {}
        waiting = defaultdict(list)
        for net, (instance, pin) in self.driver.items():
            master = self.netlist.instances[instance]
            if master == "sg13g2_tiehi" or master == "sg13g2_tielo":
                value = mask if master == "sg13g2_tiehi" else 0
                values[net] = value ^ mask if instance in flipped else value
            elif not self.combinational(instance):
                key = instance if pin in ("Q", "Q_N") else f"{instance}/{pin}"
                value = leaf(key)
                values[net] = value ^ mask if pin == "Q_N" else value
        for port, (direction, msb, lsb) in self.netlist.ports.items():
            if direction != "output":
                bits = [port] if msb is None else [f"{port}[{i}]" for i in range(min(msb, lsb), max(msb, lsb) + 1)]
                for bit in bits:
                    values.setdefault(bit, leaf(bit))
        gates = [i for i in self.netlist.instances if self.combinational(i)]
        compiled = {}
        for instance in gates:
            master = self.netlist.instances[instance]
            for pin, expression in self.functions[master].items():
                outputs = self.netlist.pins[instance].get(pin)
                if not outputs or outputs[0] is None:
                    continue
                names = sorted(set(re.findall(r"[A-Za-z_]\w*", expression)))
                if (master, pin) not in compiled:
                    compiled[(master, pin)] = eval(f"lambda {', '.join(names)}: {expression}")
                inputs = [(self.netlist.pins[instance].get(name) or [None])[0] for name in names]
                task = (outputs[0], compiled[(master, pin)], inputs)
                missing = [n for n in inputs if n not in values]
                pending[id(task)] = [task, len(missing)]
                if not missing:
                    order.append(task)
                for net in missing:
                    waiting[net].append(id(task))
        while order:
            output, function, inputs = order.pop()
            values[output] = function(*[values[n] for n in inputs]) & mask
            for key in waiting.pop(output, []):
                pending[key][1] -= 1
                if pending[key][1] == 0:
                    order.append(pending[key][0])
        return values


def patterns(failing, width_random):
    """Leaf values: random patterns, then each counterexample with the rest random, then with one leaf flipped."""
    blocks = []
    for point in failing:
        leaves = {k.rsplit(":", 1)[0]: v for k, v in point["leaves"].items()}
        blocks.append((dict(leaves), VARIANTS))
        for name in sorted(leaves):
            flipped = dict(leaves)
            flipped[name] = 1 - flipped[name]
            blocks.append((flipped, FLIPS))
    width = width_random + sum(count for _, count in blocks)
    cache = {}

    def leaf(key):
        if key not in cache:
            value = random.Random(f"eco-{key}").getrandbits(width)
            offset = width_random
            for leaves, count in blocks:
                if key in leaves:
                    span = ((1 << count) - 1) << offset
                    value = (value & ~span) | (span if leaves[key] else 0)
                offset += count
            cache[key] = value
        return cache[key]

    return leaf, width


def copies(graph, net):
    """The net and the nets that buffers and inverters copy it to, with their polarity."""
    result, stack, seen = [], [(net, 1)], set()
    while stack:
        current, polarity = stack.pop()
        if current in seen:
            continue
        seen.add(current)
        result.append((current, polarity))
        for instance, pin in graph.loads.get(current, []):
            master = graph.netlist.instances[instance]
            if REPEATER.match(master) or INVERTER.match(master):
                for output_pin, nets in graph.netlist.pins[instance].items():
                    if output_pin in ("X", "Y") and nets and nets[0] is not None:
                        stack.append((nets[0], polarity if REPEATER.match(master) else 1 - polarity))
    return result


def places(design, graph, net):
    """Placed pins of a net: instance, pin, and the cell's origin in um."""
    found = []
    for instance, pin in graph.loads.get(net, []) + ([graph.driver[net]] if net in graph.driver else []):
        component = design.components.get(instance)
        if component is not None and component.x is not None:
            found.append((instance, pin, component.x, component.y))
    return found


def distance(a, b):
    return abs(a[0] - b[0]) + abs(a[1] - b[1])


def nearest(found, point):
    return min(distance((p[2], p[3]), point) for p in found)


def register_name(point):
    return point["candidate"].rsplit(":", 1)[0]


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--difference", required=True, help="the equivalence checker's JSON report")
    parser.add_argument("--new", required=True, help="synthesis of the changed RTL, the checker's reference")
    parser.add_argument("--start", required=True, help="the routed level's netlist")
    parser.add_argument("--def", dest="def_path", required=True, help="the routed level's DEF")
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--liberty", required=True)
    parser.add_argument("--slacks", help="worst setup slack of the listed pins")
    parser.add_argument("--candidates", help="write the pins whose slack the choice needs, and stop")
    parser.add_argument("--margin", type=float, default=0.5, help="least setup slack of a joined net, ns")
    parser.add_argument("--tcl", help="database edits")
    parser.add_argument("--report", help="JSON report")
    args = parser.parse_args()

    report_in = json.load(open(args.difference))
    if report_in.get("exit_code") != 1 or report_in.get("diagnosis", {}).get("undecided"):
        sys.exit(f"eco_spares: the checker's verdict is {report_in.get('verdict')}, not a decided difference")
    failing = report_in["diagnosis"]["failing"]
    if len(failing) != report_in["diagnosis"]["failing_found"]:
        sys.exit("eco_spares: the report lists fewer differing points than it found")
    for point in failing:
        if not point["candidate"].endswith(":data"):
            sys.exit(f"eco_spares: {point['candidate']} is no register's data")

    macros = read_lef(args.lef)
    functions = read_functions(args.liberty)
    new = Netlist(args.new, macros, functions)
    start = Netlist(args.start, macros, functions)
    design = read_def(args.def_path)

    # REVISION bits, by the cell of each pair that drives loads
    def revision_cells(graph):
        used = {}
        for instance in graph.netlist.instances:
            match = REVISION_TIE.match(instance)
            if match:
                output = next(nets[0] for nets in graph.netlist.pins[instance].values())
                if graph.loads.get(output):
                    used.setdefault(int(match.group(1)), []).append(match.group(2))
        return used

    new_ties, start_ties = revision_cells(new), revision_cells(start)
    tie_changes, flipped = [], []
    for bit in sorted(new_ties):
        if start_ties.get(bit) in (None, new_ties[bit]):
            continue
        if len(start_ties[bit]) != 1:
            sys.exit(f"eco_spares: REVISION bit {bit} has {start_ties[bit]} in use")
        old_cell = f"u_cfg_regs.u_revision.g_bit[{bit}].u_{start_ties[bit][0]}"
        new_cell = f"u_cfg_regs.u_revision.g_bit[{bit}].u_{new_ties[bit][0]}"
        if new_cell not in start.netlist.instances:
            sys.exit(f"eco_spares: {new_cell} is not in the routed netlist")
        net = next(nets[0] for nets in start.netlist.pins[old_cell].values())
        open_net = next(nets[0] for nets in start.netlist.pins[new_cell].values())
        if start.loads.get(open_net):
            sys.exit(f"eco_spares: {new_cell} already drives {open_net}")
        tie_changes.append({"bit": bit, "from": old_cell, "to": new_cell, "net": net, "open_net": open_net})
        flipped.append(old_cell)
        print(f"eco_spares: REVISION bit {bit} moves from {old_cell} to {new_cell}, net {net}")

    # both netlists on the same patterns, with the REVISION change applied to the routed one
    leaf, width = patterns(failing, RANDOM_PATTERNS)
    mask = (1 << width) - 1
    new_values = new.simulate(leaf, width)
    start_values = start.simulate(leaf, width, set(flipped))
    print(f"eco_spares: {width} patterns, {len(start_values)} nets of the routed netlist")

    by_value = defaultdict(list)
    for net, value in start_values.items():
        by_value[value].append(net)

    plans = []
    for point in failing:
        register = register_name(point)
        old = start_values[start.netlist.pins[register]["D"][0]]
        target = new_values[new.netlist.pins[register]["D"][0]]
        if old == target:
            print(f"eco_spares: {register} is explained by the REVISION change")
            continue
        difference = old ^ target
        selects = []
        for value in by_value:
            for polarity, select in ((1, value), (0, value ^ mask)):
                if difference & ~select & mask == 0 and select != mask:
                    selects.append((bin(select).count("1"), polarity, value))
        selects.sort()
        forms = []
        for _, polarity, value in selects[:SELECT_CANDIDATES]:
            select = value if polarity else value ^ mask
            wanted = target & select
            for data in by_value:
                if data & select == wanted and data != value and data != value ^ mask:
                    if (select & data) | (~select & old & mask) == target:
                        forms.append((value, polarity, data))
            if forms:
                break
        if not forms:
            sys.exit(f"eco_spares: the new next state of {register} is no select between its old one and a routed net")
        flop = design.components[register]
        plans.append({"register": register, "flop": (flop.x, flop.y), "select_value": (forms[0][0], forms[0][1]),
                      "old_data": start.netlist.pins[register]["D"][0],
                      "forms": [([(n, polarity) for n in by_value[value]], by_value[data]) for value, polarity, data in forms]})
        print(f"eco_spares: {register}: {len(forms)} select forms, select {by_value[forms[0][0]][0]}"
              f"{'' if forms[0][1] else ' inverted'}, data {by_value[forms[0][2]][0]}")

    def driver_pin(net):
        return "/".join(start.driver[net]) if net in start.driver else None

    if args.candidates:
        pins = set()
        for plan in plans:
            for selects, datas in plan["forms"]:
                pins.update(filter(None, (driver_pin(n) for n, _ in selects)))
                pins.update(filter(None, (driver_pin(n) for n in datas)))
            pins.add(f"{plan['register']}/D")
            pins.update(filter(None, [driver_pin(plan["old_data"])]))
        with open(args.candidates, "w") as listing:
            listing.write("\n".join(sorted(pins)) + "\n")
        print(f"eco_spares: {len(pins)} pins listed for their slack")
        return

    slack = {}
    if args.slacks:
        for line in open(args.slacks):
            fields = line.split()
            if len(fields) == 2:
                slack[fields[0]] = float(fields[1]) if re.match(r"-?[\d.]+$", fields[1]) else 1e9

    def net_slack(net):
        pin = driver_pin(net)
        if pin is None or not args.slacks:
            return None
        if pin not in slack:
            sys.exit(f"eco_spares: no slack for {pin}")
        return slack[pin]

    def usable(net):
        value = net_slack(net)
        return value is None or value >= args.margin

    spares = {name: (c.x, c.y) for name, c in design.components.items()
              if SPARE.match(name) and SPARE.match(name).group(2) == "mux2"}
    if len(spares) < len(plans) + 1:
        sys.exit(f"eco_spares: {len(spares)} MUX2 spares for {len(plans)} registers")
    if len({plan["select_value"] for plan in plans}) > 1:
        sys.exit("eco_spares: the changed registers need different selects")

    # The routed data paths of these registers have about 1 ns of slack, less
    # than a MUX2 at the spares' spacing costs in front of D. Each flop's own
    # scan multiplexer makes the select instead: SCE takes scan enable OR the
    # select, from one spare beside the flops, and SCD takes the chain while
    # scan enable is high and the new data otherwise, from a spare of its own.
    # D keeps its routed path.
    def db(name):
        return "{" + name.replace("[", "\\[").replace("]", "\\]") + "}"

    centre = (sum(p["flop"][0] for p in plans) / len(plans), sum(p["flop"][1] for p in plans) / len(plans))
    enable_spare = min(spares, key=lambda name: distance(spares[name], centre))
    place = spares[enable_spare]
    selects = plans[0]["forms"][0][0]
    select = min(((nearest(places(design, start, n), place), n, p) for n, p in selects
                  if usable(n) and places(design, start, n)), default=None)
    if select is None:
        sys.exit("eco_spares: no copy of the select has slack to spare")
    scan_enable = start.netlist.pins[plans[0]["register"]]["SCE"][0]
    enable_net = PREFIX + "scan_enable"
    # SCE = select ? scan enable : 1 for a select that is low in the clear's cycle, else select ? 1 : scan enable
    enable_pin = "A1" if not select[2] else "A0"
    lines = ["set block [ord::get_db_block]",
             f"set spare [$block findInst {db(enable_spare)}]",
             "set tie_net [[$spare findITerm S] getNet]",
             "foreach object [list $spare $tie_net] { $object setDoNotTouch 0 }",
             f"set enable_net [odb::dbNet_create $block {enable_net}]",
             f"foreach pin {{S {enable_pin}}} {{ [$spare findITerm $pin] disconnect }}",
             f"[$spare findITerm S] connect [$block findNet {db(select[1])}]",
             f"[$spare findITerm {enable_pin}] connect [$block findNet {db(scan_enable)}]",
             "[$spare findITerm X] connect $enable_net",
             "foreach object [list $spare $tie_net] { $object setDoNotTouch 1 }"]
    shared = {"spare": enable_spare, "place_um": list(place), "select": select[1],
              "select_inverted": not select[2], "scan_enable": scan_enable, "net": enable_net,
              "distance_um": {"select": round(select[0], 2),
                              "flops": [round(distance(place, p["flop"]), 2) for p in plans]},
              "slack_ns": {"select": net_slack(select[1])}}
    print(f"eco_spares: {enable_spare} at ({place[0]:.2f}, {place[1]:.2f}) um makes SCE of the changed flops from "
          f"{scan_enable} and {select[1]}{'' if select[2] else ' inverted'} ({select[0]:.1f} um, slack {net_slack(select[1])}), "
          f"flops {min(shared['distance_um']['flops']):.1f} to {max(shared['distance_um']['flops']):.1f} um away")

    # each register's SCD multiplexer, the cheapest pairs first
    options = {}
    for plan in plans:
        chain = start.netlist.pins[plan["register"]]["SCD"][0]
        enable = start.netlist.pins[plan["register"]]["SCE"][0]
        chain_places = places(design, start, chain)
        enable_places = places(design, start, enable)
        for spare, place in spares.items():
            if spare == enable_spare:
                continue
            datas = plan["forms"][0][1]
            data = min(((nearest(places(design, start, n), place), n) for n in datas
                        if usable(n) and places(design, start, n)), default=None)
            if data is None:
                continue
            to_flop = distance(place, plan["flop"])
            cost = to_flop + nearest(chain_places, place) + nearest(enable_places, place) + data[0]
            options[(plan["register"], spare)] = (cost, spare, place, data, to_flop, chain, enable)
    chosen, taken, done = [], set(), set()
    by_register = {plan["register"]: plan for plan in plans}
    while len(done) < len(plans):
        free = [(value, key) for key, value in options.items() if key[0] not in done and key[1] not in taken]
        if not free:
            sys.exit(f"eco_spares: no MUX2 spare can serve {sorted(set(by_register) - done)}")
        best, (register, _) = min(free)
        done.add(register)
        cost, spare, place, data, to_flop, chain, enable = best
        taken.add(spare)
        new_net = PREFIX + re.sub(r"[^A-Za-z0-9]+", "_", register.split("$")[0]).strip("_") + "_scan_data"
        lines += [
            f"set spare [$block findInst {db(spare)}]",
            f"set flop [$block findInst {db(register)}]",
            "set tie_net [[$spare findITerm S] getNet]",
            "foreach object [list $spare $tie_net] { $object setDoNotTouch 0 }",
            f"set data_net [odb::dbNet_create $block {new_net}]",
            "foreach pin {A0 A1 S} { [$spare findITerm $pin] disconnect }",
            f"[$spare findITerm S] connect [$block findNet {db(enable)}]",
            f"[$spare findITerm A1] connect [$block findNet {db(chain)}]",
            f"[$spare findITerm A0] connect [$block findNet {db(data[1])}]",
            "[$spare findITerm X] connect $data_net",
            "foreach pin {SCD SCE} { [$flop findITerm $pin] disconnect }",
            "[$flop findITerm SCD] connect $data_net",
            "[$flop findITerm SCE] connect $enable_net",
            "foreach object [list $spare $tie_net] { $object setDoNotTouch 1 }",
        ]
        chosen.append({"register": register, "spare": spare, "place_um": [place[0], place[1]], "data": data[1],
                       "chain": chain, "scan_enable": enable, "new_net": new_net,
                       "distance_um": {"flop": round(to_flop, 2), "data": round(data[0], 2)},
                       "slack_ns": {"data": net_slack(data[1])}})
        print(f"eco_spares: {register} takes SCD from {spare} at ({place[0]:.2f}, {place[1]:.2f}) um, "
              f"{to_flop:.1f} um away: chain {chain}, data {data[1]} {data[0]:.1f} um (slack {net_slack(data[1])}), "
              f"scan enable {enable}")

    for change in tie_changes:
        renamed = f"{PREFIX}revision_{change['bit']}_open"
        old_pin = "L_HI" if change["from"].endswith("u_high") else "L_LO"
        new_pin = "L_LO" if old_pin == "L_HI" else "L_HI"
        lines += [
            f"set old_tie [$block findInst {db(change['from'])}]",
            f"set new_tie [$block findInst {db(change['to'])}]",
            f"set open_net [$block findNet {db(change['open_net'])}]",
            f"set bit_net [$block findNet {db(change['net'])}]",
            "foreach object [list $old_tie $new_tie $open_net $bit_net] { $object setDoNotTouch 0 }",
            f"[$old_tie findITerm {old_pin}] disconnect",
            f"[$new_tie findITerm {new_pin}] disconnect",
            f"[$new_tie findITerm {new_pin}] connect $bit_net",
            f"[$old_tie findITerm {old_pin}] connect $open_net",
            f"$open_net rename {renamed}",
            "foreach object [list $old_tie $new_tie $open_net $bit_net] { $object setDoNotTouch 1 }",
        ]
    if args.tcl:
        with open(args.tcl, "w") as script:
            script.write("\n".join(lines) + "\n")
    if args.report:
        with open(args.report, "w") as listing:
            json.dump({"changed_registers": [register_name(p) for p in failing], "revision": tie_changes,
                       "scan_enable": shared, "spares": chosen}, listing, indent=2)


if __name__ == "__main__":
    main()
