#!/usr/bin/env python3
"""Functional patch of a routed level from a new synthesized netlist.

The registers whose fan-in reaches a cell that the routed design lacks (the
new tie cells) are the changed ones. Their data cones are copied from the
new netlist into the routed design, their data pins are moved onto the
copies, and the old cone cells that then drive nothing are removed. The
result is a script of database edits, a placement near the cells that each
new cell connects to, and a report.
"""

import argparse
import json
import re
import sys

from readers import read_def, read_lef, read_netlist

SEQUENTIAL = re.compile(r"sg13g2_(s?df|dl|\w*gcp|tie)")
PREFIX = "eco_1_1_"
TAP = "sg13g2_buf_2"


def is_leaf(master, macros):
    return bool(SEQUENTIAL.match(master)) or macros.get(master) is None or macros[master].kind != "CORE"


def drivers_and_loads(netlist, macros):
    driver, loads = {}, {}
    for name, master in netlist.instances.items():
        pins = macros[master].pins
        for pin, nets in netlist.pins[name].items():
            for net in nets:
                if net is None:
                    continue
                if pins.get(pin) == "OUTPUT":
                    driver[net] = (name, pin)
                else:
                    loads.setdefault(net, []).append((name, pin))
    return driver, loads


def single(nets, where):
    if len(nets) != 1:
        sys.exit(f"eco_patch: {where} connects {len(nets)} bits, expected one")
    return nets[0]


def cone(netlist, macros, driver, start_net):
    """Combinational cells behind a net, and the leaf pins where it stops."""
    cells, leaves, todo, seen = [], set(), [start_net], set()
    while todo:
        net = todo.pop()
        if net in seen:
            continue
        seen.add(net)
        if net not in driver:
            leaves.add(("PORT", net))
            continue
        instance, pin = driver[net]
        master = netlist.instances[instance]
        if is_leaf(master, macros):
            leaves.add((instance, pin))
            continue
        cells.append(instance)
        for input_pin, nets in netlist.pins[instance].items():
            if macros[master].pins.get(input_pin) != "OUTPUT":
                todo.extend(net for net in nets if net is not None)
    return cells, leaves


def tcl_name(name):
    return "{" + name + "}"


def new_net_name(net):
    return PREFIX + re.sub(r"[.\[\]]", "_", net)


def db_name(name):
    """The database holds brackets inside a name escaped, as the netlist reader stores them."""
    return name.replace("[", "\\[").replace("]", "\\]")


READ_DATA = re.compile(r"u_cfg_regs\.misc_read\[(\d+)\]\$_DFFE_PP_$")


def register_output(start, pattern):
    """The Q net of the one start register whose name matches."""
    names = [name for name in start.instances if re.fullmatch(pattern, name)]
    if len(names) != 1:
        sys.exit(f"eco_patch: {len(names)} start registers match {pattern}, expected one")
    return single(start.pins[names[0]]["Q"], f"{names[0]}/Q")


def difference_patch(args, new, start, design, macros, changed, added_cells):
    """Release 1.1 reads REVISION at 0x00E, where release 1.0 read 0, so each
    changed bit i of misc_read takes D = old D | (read_enable & addr == 0x00E
    & revision[i]). The old cone stays as routed, and the new term comes from
    the address and access registers, whose names both releases share."""
    bits = {}
    for register in changed:
        match = READ_DATA.match(register)
        if not match:
            sys.exit(f"eco_patch: changed register {register} is not a bit of misc_read")
        bits[int(match.group(1))] = register
    if sorted(bits) != list(range(16)):
        sys.exit(f"eco_patch: changed bits {sorted(bits)}, expected 15:0")

    # each bit's tie cell in use in the new netlist, and the open one of its pair
    new_driver, new_loads = drivers_and_loads(new, macros)
    revision = {}
    for cell in added_cells:
        net = next(nets[0] for nets in new.pins[cell].values())
        index = int(re.search(r"g_bit\[(\d+)\]", cell).group(1))
        if new_loads.get(net):
            revision[index] = cell
    if sorted(revision) != list(range(16)):
        sys.exit(f"eco_patch: tie cells in use for bits {sorted(revision)}, expected 15:0")

    address = {k: register_output(start, rf"u_reg_port\.access_addr\[{k}\]\$_DFFE_PP_") for k in range(12)}
    valid = register_output(start, r"u_reg_port\.access_valid\$_DFF_PP0_")
    write = register_output(start, r"u_reg_port\.access_write\$_DFFE_PP_")
    waiting = register_output(start, r"u_cfg_regs\.waiting\$_DFF_PP0_")

    # the term's gates: cell name, master, pins to nets, output pin and net
    gates = [
        ("sel_high", "sg13g2_nor4_1", {"A": address[11], "B": address[10], "C": address[9], "D": address[8]}),
        ("sel_middle", "sg13g2_nor4_1", {"A": address[7], "B": address[6], "C": address[5], "D": address[4]}),
        ("address_0_n", "sg13g2_inv_1", {"A": address[0]}),
        ("sel_low", "sg13g2_and4_1", {"A": address[3], "B": address[2], "C": address[1], "D": "address_0_n"}),
        ("requested", "sg13g2_or2_1", {"A": valid, "B": waiting}),
        ("read_enable", "sg13g2_nor2b_1", {"A": write, "B_N": "requested"}),
        ("read_revision", "sg13g2_and4_1", {"A": "sel_high", "B": "sel_middle", "C": "sel_low", "D": "read_enable"}),
        ("read_revision_buffer", "sg13g2_buf_4", {"A": "read_revision"}),
    ]
    outputs = {"sg13g2_nor4_1": "Y", "sg13g2_inv_1": "Y", "sg13g2_and4_1": "X", "sg13g2_or2_1": "X",
               "sg13g2_nor2b_1": "Y", "sg13g2_buf_4": "X", "sg13g2_a21o_1": "X"}
    old_data = {i: single(start.pins[bits[i]]["D"], f"{bits[i]}/D") for i in bits}
    for i in range(16):
        gates.append((f"read_data_{i}", "sg13g2_a21o_1",
                      {"A1": "read_revision_buffer", "A2": f"revision_{i}", "B1": old_data[i]}))
    local = {name for name, _, _ in gates} | {f"revision_{i}" for i in range(16)}

    def net_name(net):
        """A gate's output net takes its name with _out, apart from the cell's own."""
        if net.startswith("revision_"):
            return PREFIX + net
        return PREFIX + net + "_out" if net in local else net

    position = {name: (c.x, c.y) for name, c in design.components.items()}
    registers = [position[bits[i]] for i in range(16)]
    centre = (sum(p[0] for p in registers) / 16, sum(p[1] for p in registers) / 16)
    places = {}
    with open(args.tcl, "w") as out:
        out.write(f"# generated by scripts/eco_patch.py from {args.new} and {args.start}\n")
        out.write("set block [ord::get_db_block]\nset db [ord::get_db]\n\n# new nets\n")
        for net in sorted(local):
            out.write(f"odb::dbNet_create $block {tcl_name(net_name(net))}\n")
        out.write("\n# the tie cells of REVISION, both of each pair\n")
        open_nets = []
        for cell in added_cells:
            master = new.instances[cell]
            index = int(re.search(r"g_bit\[(\d+)\]", cell).group(1))
            pin = next(iter(new.pins[cell]))
            if revision[index] == cell:
                net = net_name(f"revision_{index}")
            else:
                net = new_net_name(new.pins[cell][pin][0])
                open_nets.append(net)
                out.write(f"odb::dbNet_create $block {tcl_name(net)}\n")
            out.write(f"set inst [odb::dbInst_create $block [$db findMaster {master}] {tcl_name(db_name(cell))}]\n")
            x, y = position[bits[index]]
            out.write(f"$inst setLocation {round(x * design.units)} {round(y * design.units)}\n$inst setPlacementStatus PLACED\n")
            out.write(f"[$inst findITerm {pin}] connect [$block findNet {tcl_name(net)}]\n")
            places[db_name(cell)] = [master, round(x, 3), round(y, 3)]
        # A gate that reads start registers stands at their middle, so that
        # their nets gain a short wire and the new gates drive the long ones.
        drivers = {}
        for register in start.instances:
            for net in start.pins[register].get("Q", []):
                drivers[net] = register
        out.write("\n# the read term and the new data of each bit\n")
        for name, master, pins in gates:
            cell = PREFIX + name
            match = re.match(r"read_data_(\d+)$", name)
            sources = [position[drivers[net]] for net in pins.values() if net in drivers and drivers[net] in position]
            if match:
                x, y = position[bits[int(match.group(1))]]
            elif sources:
                x, y = sum(p[0] for p in sources) / len(sources), sum(p[1] for p in sources) / len(sources)
            else:
                x, y = centre
            out.write(f"set inst [odb::dbInst_create $block [$db findMaster {master}] {cell}]\n")
            out.write(f"$inst setLocation {round(x * design.units)} {round(y * design.units)}\n$inst setPlacementStatus PLACED\n")
            for pin, net in pins.items():
                out.write(f"[$inst findITerm {pin}] connect [$block findNet {tcl_name(net_name(net))}]\n")
            out.write(f"[$inst findITerm {outputs[master]}] connect [$block findNet {tcl_name(net_name(name))}]\n")
            places[cell] = [master, round(x, 3), round(y, 3)]
        out.write("\n# data pins of the changed registers onto the new data\n")
        for i in range(16):
            out.write(f"set iterm [[$block findInst {tcl_name(bits[i])}] findITerm D]\n$iterm disconnect\n")
            out.write(f"$iterm connect [$block findNet {tcl_name(net_name(f'read_data_{i}'))}]\n")
        out.write("\nset eco_new_cells {\n")
        for name in sorted(places):
            out.write(f"  {tcl_name(name)}\n")
        out.write("}\n")

    json.dump(places, open(args.places, "w"), indent=0)
    # the revision nets of the open cells are named by the new netlist
    report = {
        "method": "difference",
        "changed_registers": sorted(changed),
        "cells_added": len(places),
        "term_cells": len(gates),
        "tie_cells_added": len(added_cells),
        "cells_removed": 0,
        "nets_touched": len(local) + len(open_nets) + len(set(old_data.values())) + len(set(address.values())) + 3,
    }
    json.dump(report, open(args.report, "w"), indent=1)
    with open(args.frozen or "/dev/null", "w") as out:
        out.write(f"# generated by scripts/eco_patch.py from {args.new} and {args.start}\n")
        out.write(f"[frozen]\nstart = \"{args.def_file}\"\n")
        out.write("keep = [\"ports\", \"pins\", \"pin_order\", \"outline\", \"placement\", \"clock_tree\"]\n")
        out.write("except = [\"spare_*\"]\n")
        out.write("reason = \"spare_* are the spare cells and their tie cells: new cells that drive nothing, and spare flops "
                  "whose clocks are tied and which are on no clock tree\"\n")
    print(f"eco_patch: {len(changed)} changed registers, {len(gates)} cells of the read term, "
          f"{len(added_cells)} tie cells, no cell removed")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--new", required=True, help="resynthesized netlist")
    parser.add_argument("--start", required=True, help="netlist of the routed start")
    parser.add_argument("--def", dest="def_file", required=True, help="DEF of the routed start")
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--new-cells", default="u_cfg_regs.u_revision.*", help="pattern of the cells that only the new netlist has")
    parser.add_argument("--tcl", required=True)
    parser.add_argument("--report", required=True)
    parser.add_argument("--places", required=True, help="targets of the new cells, for their placement")
    parser.add_argument("--frozen", help="the level's [frozen] table for sign-off, with the removed cells")
    parser.add_argument("--method", choices=["difference", "cone"], default="difference",
                        help="add the new read term to each changed register's old data, or copy its whole new cone")
    args = parser.parse_args()

    macros = read_lef(args.lef)
    new = read_netlist(args.new)
    start = read_netlist(args.start)
    design = read_def(args.def_file)
    new_driver, _ = drivers_and_loads(new, macros)
    start_driver, start_loads = drivers_and_loads(start, macros)
    new_pattern = re.compile(args.new_cells.replace(".", r"\.").replace("*", ".*").replace("[", r"\[").replace("]", r"\]") + "$")

    # the changed registers: their data cone reaches a new cell
    added_cells = sorted(name for name in new.instances if new_pattern.match(name))
    if not added_cells:
        sys.exit(f"eco_patch: no cell of the new netlist matches {args.new_cells}")
    for name in added_cells:
        if name in start.instances:
            sys.exit(f"eco_patch: {name} is already in the start")
    changed, copied = {}, []
    for name, master in sorted(new.instances.items()):
        if not SEQUENTIAL.match(master) or "D" not in new.pins[name] or master.startswith("sg13g2_tie"):
            continue
        data = single(new.pins[name]["D"], f"{name}/D")
        if data is None:
            continue
        cells, leaves = cone(new, macros, new_driver, data)
        if any(leaf[0] in added_cells for leaf in leaves):
            if name not in start.instances:
                sys.exit(f"eco_patch: changed register {name} is not in the start")
            changed[name] = (data, cells, leaves)
            copied.extend(cell for cell in cells if cell not in copied)
    if not changed:
        sys.exit("eco_patch: no register reaches the new cells")
    if args.method == "difference":
        difference_patch(args, new, start, design, macros, changed, added_cells)
        return

    # nets of the copy: a leaf takes the start's net at the same pin
    net_map = {}
    new_nets = []
    extra_cells = []

    def leaf_net(leaf, net):
        instance, pin = leaf
        if instance == "PORT":
            if net not in start.ports and net.split("[")[0] not in start.ports:
                sys.exit(f"eco_patch: leaf {net} is neither a port nor driven in the new netlist")
            return net
        if instance in added_cells:
            return None
        if instance not in start.instances:
            sys.exit(f"eco_patch: leaf {instance} is not in the start")
        nets = start.pins[instance].get(pin)
        if not nets or nets[0] is None:
            sys.exit(f"eco_patch: {instance}/{pin} is open in the start")
        return nets[0]

    # A start net that feeds a copied cone does so through a tap buffer beside
    # its driver, so that the start's paths on that net see one more pin and
    # not the patch's wires: untapped, the cone's loads slowed a path of
    # release 1.0 from an address register into a bank by 0.4 ns.
    taps = {}
    for register, (data, cells, leaves) in changed.items():
        for leaf in leaves:
            net = leaf[1] if leaf[0] == "PORT" else single(new.pins[leaf[0]][leaf[1]], f"{leaf[0]}/{leaf[1]}")
            if net in net_map:
                continue
            mapped = leaf_net(leaf, net)
            if mapped is None:
                mapped = new_net_name(net)
                new_nets.append(mapped)
            else:
                tap = f"{PREFIX}tap_{len(taps)}"
                taps[tap] = (mapped, f"{tap}_out")
                new_nets.append(f"{tap}_out")
                mapped = f"{tap}_out"
            net_map[net] = mapped
    for cell in copied:
        for pin, nets in new.pins[cell].items():
            net = single(nets, f"{cell}/{pin}")
            if net is not None and net not in net_map:
                net_map[net] = new_net_name(net)
                new_nets.append(net_map[net])
    for cell in added_cells:
        for pin, nets in new.pins[cell].items():
            net = nets[0]
            if net is not None and net not in net_map:
                net_map[net] = new_net_name(net)
                new_nets.append(net_map[net])

    # old cone cells that drive nothing once the data pins move
    removed, touched = [], set()
    loads = {net: list(pins) for net, pins in start_loads.items()}
    for register in changed:
        old = single(start.pins[register]["D"], f"{register}/D in the start")
        loads[old] = [load for load in loads.get(old, []) if load != (register, "D")]
        touched.add(old)
    todo = [single(start.pins[register]["D"], register) for register in changed]
    while todo:
        net = todo.pop()
        if loads.get(net) or net not in start_driver or net in start.ports:
            continue
        instance, _ = start_driver[net]
        master = start.instances[instance]
        if is_leaf(master, macros) or instance in removed:
            continue
        outputs = [n for pin, nets in start.pins[instance].items() if macros[master].pins.get(pin) == "OUTPUT" for n in nets]
        if any(loads.get(n) for n in outputs if n is not None):
            continue
        removed.append(instance)
        touched.update(n for n in outputs if n is not None)
        for pin, nets in start.pins[instance].items():
            if macros[master].pins.get(pin) == "OUTPUT":
                continue
            for input_net in nets:
                if input_net is None:
                    continue
                loads[input_net] = [load for load in loads.get(input_net, []) if load[0] != instance]
                touched.add(input_net)
                todo.append(input_net)

    # places: each new cell near the start cells that it connects to
    position = {name: (c.x, c.y) for name, c in design.components.items()}
    port_position = {name: (p.x, p.y) for name, p in design.pins.items() if p.x is not None}
    new_cells = {cell: PREFIX + cell.replace(".", "_") for cell in copied}
    new_cells.update({cell: cell for cell in added_cells})
    # Each new cell is pulled to the pins of its nets, the start's fixed and
    # the new ones where they stand, until the places settle: a quadratic
    # placement that keeps the copied cones together near the start's cells
    # that they read and the changed registers. A tapped net counts at its
    # tap buffer.
    net_pins = {}
    for cell in new_cells:
        for pin, nets in new.pins[cell].items():
            if nets[0] is not None:
                net_pins.setdefault(net_map[nets[0]], []).append(cell)
    fixed_points = {}
    for net in net_pins:
        points = [position[i] for i, _ in start_loads.get(net, []) + ([start_driver[net]] if net in start_driver else [])
                  if i in position and i not in removed]
        if net in port_position:
            points.append(port_position[net])
        fixed_points[net] = points
    for register, (data, _, _) in changed.items():
        fixed_points.setdefault(net_map[data], []).append(position[register])
    tap_places = {}
    for tap, (start_net, tap_net) in taps.items():
        if start_net in start_driver and start_driver[start_net][0] in position:
            tap_places[tap] = position[start_driver[start_net][0]]
        elif start_net in port_position:
            tap_places[tap] = port_position[start_net]
        else:
            sys.exit(f"eco_patch: no driver place for the tapped net {start_net}")
        fixed_points.setdefault(tap_net, []).append(tap_places[tap])
    registers = [position[register] for register in changed]
    centre = (sum(p[0] for p in registers) / len(registers), sum(p[1] for p in registers) / len(registers))
    placed = {cell: centre for cell in new_cells}
    cell_nets = {cell: [net_map[nets[0]] for nets in new.pins[cell].values() if nets[0] is not None] for cell in new_cells}
    for _ in range(200):
        for cell in new_cells:
            sum_x = sum_y = weight = 0.0
            for net in cell_nets[cell]:
                points = fixed_points.get(net, []) + [placed[m] for m in net_pins[net] if m != cell]
                if not points:
                    continue
                share = 1.0 / len(points)
                for x, y in points:
                    sum_x += share * x
                    sum_y += share * y
                    weight += share
            if weight:
                placed[cell] = (sum_x / weight, sum_y / weight)

    # the open cell of each tie pair goes beside the one in use
    for cell in added_cells:
        pair = re.sub(r"u_(high|low)$", "", cell)
        partner = [other for other in added_cells if other != cell and other.startswith(pair)]
        if cell not in placed and partner and partner[0] in placed:
            placed[cell] = placed[partner[0]]
    for cell in new_cells:
        if cell not in placed:
            sys.exit(f"eco_patch: no place found for {cell}")

    units = design.units
    with open(args.tcl, "w") as out:
        out.write(f"# generated by scripts/eco_patch.py from {args.new} and {args.start}\n")
        out.write("set block [ord::get_db_block]\nset db [ord::get_db]\n\n")
        out.write("# new nets\n")
        for net in new_nets:
            out.write(f"odb::dbNet_create $block {tcl_name(net)}\n")
        out.write("\n# the copied cones and the new cells\n")
        for cell, name in new_cells.items():
            master = new.instances[cell]
            x, y = placed[cell]
            out.write(f"set inst [odb::dbInst_create $block [$db findMaster {master}] {tcl_name(db_name(name))}]\n")
            out.write(f"$inst setLocation {round(x * units)} {round(y * units)}\n$inst setPlacementStatus PLACED\n")
            for pin, nets in new.pins[cell].items():
                if nets[0] is not None:
                    out.write(f"[$inst findITerm {pin}] connect [$block findNet {tcl_name(net_map[nets[0]])}]\n")
        out.write("\n# tap buffers of the start nets that feed the copies\n")
        for tap, (start_net, tap_net) in taps.items():
            x, y = tap_places[tap]
            out.write(f"set inst [odb::dbInst_create $block [$db findMaster {TAP}] {tap}]\n")
            out.write(f"$inst setLocation {round(x * units)} {round(y * units)}\n$inst setPlacementStatus PLACED\n")
            out.write(f"[$inst findITerm A] connect [$block findNet {tcl_name(start_net)}]\n")
            out.write(f"[$inst findITerm X] connect [$block findNet {tcl_name(tap_net)}]\n")
        out.write("\n# data pins of the changed registers onto the copies\n")
        for register, (data, _, _) in changed.items():
            out.write(f"set iterm [[$block findInst {tcl_name(register)}] findITerm D]\n$iterm disconnect\n")
            out.write(f"$iterm connect [$block findNet {tcl_name(net_map[data])}]\n")
        out.write("\n# old cone cells that drive nothing now\n")
        for instance in removed:
            out.write(f"odb::dbInst_destroy [$block findInst {tcl_name(instance)}]\n")
        touched.update(net_map[net] for net in net_map)
        out.write("\nset eco_touched_nets {\n")
        for net in sorted(touched):
            out.write(f"  {tcl_name(net)}\n")
        out.write("}\n")
        out.write("set eco_new_cells {\n")
        for name in list(new_cells.values()) + list(taps):
            out.write(f"  {tcl_name(db_name(name))}\n")
        out.write("}\n")

    report = {
        "changed_registers": sorted(changed),
        "cells_added": len(new_cells) + len(taps),
        "tap_buffers": len(taps),
        "cells_copied": len(copied),
        "tie_cells_added": len(added_cells),
        "cells_removed": len(removed),
        "removed": sorted(removed),
        "nets_touched": len(touched),
    }
    json.dump(report, open(args.report, "w"), indent=1)
    with open(args.frozen or "/dev/null", "w") as out:
        out.write(f"# generated by scripts/eco_patch.py from {args.new} and {args.start}\n")
        out.write(f"[frozen]\nstart = \"{args.def_file}\"\n")
        out.write("keep = [\"ports\", \"pins\", \"pin_order\", \"outline\", \"placement\", \"clock_tree\"]\n")
        out.write("except = [\n  \"spare_*\",\n")
        for instance in sorted(removed):
            out.write(f"  \"{instance}\",\n")
        out.write("]\n")
        out.write("reason = \"spare_* are the spare cells and their tie cells: new cells that drive nothing, and spare flops "
                  "whose clocks are tied and which are on no clock tree; the other names "
                  f"are the {len(removed)} cells of the old read path of the changed registers, which drive nothing once "
                  "the registers take the copied cones\"\n")
    places = {db_name(name): [new.instances[cell], round(placed[cell][0], 3), round(placed[cell][1], 3)]
              for cell, name in new_cells.items()}
    places.update({tap: [TAP, round(x, 3), round(y, 3)] for tap, (x, y) in tap_places.items()})
    json.dump(places, open(args.places, "w"), indent=0)
    print(f"eco_patch: {len(changed)} changed registers, {len(copied)} cone cells copied, {len(taps)} tap buffers, "
          f"{len(added_cells)} new cells, {len(removed)} old cells removed, {len(touched)} nets touched")


if __name__ == "__main__":
    main()
