#!/usr/bin/env python3
"""Power of a level by class and RTL unit, and the standby bench and activity."""

import argparse
import json
import math
import re
import sys
from bisect import bisect_left
from collections import Counter, defaultdict
from pathlib import Path

CLASSES = [
    ("clock_tree", "clock tree"),
    ("register_clock", "registers, clock pins and clock-caused internal"),
    ("register_data", "registers, data"),
    ("combinational", "combinational logic"),
    ("sram", "SRAMs"),
    ("partition", "partitions"),
    ("physical", "fill, decap, antenna and tie cells"),
]
COLUMNS = ("internal", "switching", "leakage")
OWN = "(own)"
UNATTRIBUTED = "unattributed"


class StudyError(Exception):
    pass


def number(text, where):
    try:
        value = float(text)
    except ValueError:
        raise StudyError(f"{where}: '{text}' is not a number")
    if not math.isfinite(value):
        raise StudyError(f"{where}: '{text}' is not a finite number")
    return value


def plain(name):
    return name.replace("\\", "")


# sign-off activity to a table

def convert_activity(args):
    line_pattern = re.compile(r'^set "::so::activity\((.+)\)" \{(\S+) (\S+)\}$')
    rows = 0
    with open(args.activity) as source, open(args.out, "w") as table:
        for count, line in enumerate(source, 1):
            if not line.startswith('set "::so::activity('):
                continue
            match = line_pattern.match(line.rstrip("\n"))
            if not match:
                raise StudyError(f"{args.activity}:{count}: activity line not understood")
            name = plain(match.group(1))
            density = number(match.group(2), f"{args.activity}:{count}")
            duty = number(match.group(3), f"{args.activity}:{count}")
            if "." in name:
                instance, pin = name.rsplit(".", 1)
                table.write(f"pin\t{instance}/{pin}\t{density!r}\t{duty!r}\n")
            else:
                table.write(f"port\t{name}\t{density!r}\t{duty!r}\n")
            rows += 1
    if rows == 0:
        raise StudyError(f"{args.activity}: no activity lines")
    print(f"activity: {rows} pins and ports from {args.activity}")


# standby bench

def module_ports(netlist, module):
    text = open(netlist).read()
    start = text.find(f"module {module} ")
    if start < 0:
        raise StudyError(f"{netlist}: no module {module}")
    end = text.find(";", text.find(");", start))
    body_end = text.find("endmodule", start)
    ports = []
    for match in re.finditer(r"^\s*(input|output|inout)\s+(\[\d+:\d+\]\s+)?(\S+)\s*;",
                             text[end:body_end], re.M):
        ports.append((match.group(1), (match.group(2) or "").strip(), plain(match.group(3))))
    if not ports:
        raise StudyError(f"{netlist}: no ports found in module {module}")
    return ports


def write_bench(args):
    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)

    # unpowered partition: every output unknown and still
    group_ports = module_ports(args.group_netlist, "fex_group")
    lines = [f"module fex_group ({', '.join(name for _, _, name in group_ports)});"]
    for direction, width, name in group_ports:
        lines.append(f"  {direction} {width + ' ' if width else ''}{name};")
    for direction, width, name in group_ports:
        if direction == "output":
            lines.append(f"  assign {name} = 'x;")
    lines.append("endmodule")
    (out / "fex_group_off.v").write_text("\n".join(lines) + "\n")

    top_ports = module_ports(args.top_netlist, "noatak_fex")
    declarations = []
    connections = []
    for direction, width, name in top_ports:
        kind = "wire" if direction == "output" else "logic"
        declarations.append(f"  {kind} {width + ' ' if width else ''}{name};")
        connections.append(f"    .{name}({name})")

    settle_ns = args.settle_us * 1000
    window_ns = args.window_us * 1000
    bench = f"""`timescale 1ns / 1ps

module standby_tb;

{chr(10).join(declarations)}

  noatak_fex dut (
{("," + chr(10)).join(connections)}
  );

  initial begin
    clk_core = 1'b0;
    forever #3.125 clk_core = ~clk_core;
  end

  initial begin
    clk_hk = 1'b0;
    #7;
    forever #25 clk_hk = ~clk_hk;
  end

  int errors = 0;

  task automatic check(logic condition, string message);
    if (condition !== 1'b1) begin
      errors++;
      $display("BENCH FAIL %s (at %t)", message, $realtime);
    end
  endtask

  task automatic read_register(input logic [11:0] address, output logic [31:0] data);
    reg_req <= 1'b1;
    reg_write <= 1'b0;
    reg_addr <= address;
    do @(posedge clk_hk); while (reg_ack !== 1'b1);
    data = reg_rdata;
    reg_req <= 1'b0;
    do @(posedge clk_hk); while (reg_ack !== 1'b0);
  endtask

  logic [31:0] status;
  realtime window_start;

  initial begin
    rst_core_n = 1'b0;
    rst_hk_n = 1'b0;
    adc_data = {{8{{12'd200}}}};
    trig_valid = 1'b0;
    trig_time = '0;
    ro_ready = 1'b1;
    reg_req = 1'b0;
    reg_write = 1'b0;
    reg_addr = '0;
    reg_wdata = '0;
    test_mode = 1'b0;
    test_scan_en = 1'b0;
    test_mbist = 1'b0;
    test_scan_in = '0;
    repeat (4) @(posedge clk_hk);
    #3 rst_hk_n = 1'b1;
    #7 rst_core_n = 1'b1;

    read_register(12'hF02, status);
    check(status[5:0] == 6'h30, $sformatf("PWR_STATUS %h is not off", status));
    #({settle_ns});
    check(pwr_sw_en === 1'b0, "pwr_sw_en high in standby");

    window_start = $realtime;
    $dumpfile("{args.vcd}");
    $dumpvars(1, standby_tb.dut);
    #({window_ns});
    check(pwr_sw_en === 1'b0, "pwr_sw_en high at the end of the window");
    check(ro_valid === 1'b0, "ro_valid high in standby");
    $display("WINDOW %0.3f %0.3f ns", window_start, $realtime);
    if (errors == 0)
      $display("BENCH PASS");
    else
      $error("%0d errors", errors);
    $finish;
  end

endmodule
"""
    (out / "standby_tb.sv").write_text(bench)
    print(f"bench: {out / 'standby_tb.sv'} and {out / 'fex_group_off.v'}, "
          f"{args.settle_us} us settling, {args.window_us} us window")


# simulation dump to a table of net activity

def convert_vcd(args):
    window = None
    for line in open(args.log):
        match = re.match(r"^WINDOW (\S+) (\S+) ns", line)
        if match:
            window = (number(match.group(1), args.log), number(match.group(2), args.log))
    if window is None:
        raise StudyError(f"{args.log}: no WINDOW line")
    if not any(line.startswith("BENCH PASS") for line in open(args.log)):
        raise StudyError(f"{args.log}: the bench did not pass")

    scope_path = args.scope.split(".")
    inputs = {name for direction, _, name in module_ports(args.top_netlist, "noatak_fex") if direction == "input"}
    variables = defaultdict(list)
    stack = []
    scale_ps = None
    with open(args.vcd) as vcd:
        for line in vcd:
            words = line.split()
            if not words:
                continue
            if words[0] == "$timescale":
                match = re.match(r"(\d+)\s*(ps|ns|fs)", " ".join(words[1:]))
                if not match:
                    raise StudyError(f"{args.vcd}: timescale not understood: {line.strip()}")
                scale_ps = int(match.group(1)) * {"fs": 1e-3, "ps": 1.0, "ns": 1e3}[match.group(2)]
            elif words[0] == "$scope":
                stack.append(words[2])
            elif words[0] == "$upscope":
                stack.pop()
            elif words[0] == "$var":
                if stack != scope_path:
                    continue
                width = int(words[2])
                name = plain(words[4])
                low = 0
                if width > 1:
                    match = re.match(r"\[(\d+):(\d+)\]", words[5]) if len(words) > 6 else None
                    if not match:
                        raise StudyError(f"{args.vcd}: bus without its range: {line.strip()}")
                    low = min(int(match.group(1)), int(match.group(2)))
                variables[words[3]].append((name, width, low))
            elif words[0] == "$enddefinitions":
                break
        if scale_ps is None:
            raise StudyError(f"{args.vcd}: no timescale")
        if not variables:
            raise StudyError(f"{args.vcd}: no variables in scope {args.scope}")

        start_ps = window[0] * 1000
        end_ps = window[1] * 1000
        value = {}
        since = {}
        high = defaultdict(float)
        toggles = Counter()
        now = start_ps

        def settle(code, bits):
            old = value.get(code)
            for index, bit in enumerate(bits):
                key = (code, index)
                previous = old[index] if old else None
                if previous == bit:
                    continue
                if previous == "1":
                    high[key] += now - since.get(key, start_ps)
                if bit == "1":
                    since[key] = now
                if previous in ("0", "1") and bit in ("0", "1"):
                    toggles[key] += 1
            value[code] = bits

        for line in vcd:
            if not line.strip():
                continue
            head = line[0]
            if head == "#":
                now = int(line[1:]) * scale_ps
                if now > end_ps:
                    now = end_ps
                    break
            elif head in "01xzXZ":
                code = line[1:].strip()
                if code in variables:
                    settle(code, head.lower())
            elif head in "bB":
                bits, code = line[1:].split()
                if code not in variables:
                    continue
                width = variables[code][0][1]
                bits = bits.lower()
                if len(bits) < width:
                    bits = (bits[0] if bits[0] in "xz" else "0") * (width - len(bits)) + bits
                settle(code, bits)
            elif head == "$" or head in "rR":
                continue
            else:
                raise StudyError(f"{args.vcd}: line not understood: {line.strip()}")
    now = end_ps
    for (code, index), start in since.items():
        if value[code][index] == "1":
            high[(code, index)] += now - start

    span_s = (end_ps - start_ps) * 1e-12
    if span_s <= 0:
        raise StudyError(f"{args.log}: empty window")
    rows = 0
    with open(args.out, "w") as table:
        for code, names in variables.items():
            if code not in value:
                raise StudyError(f"{args.vcd}: {names[0][0]} has no value in the window")
            for name, width, low in names:
                for index in range(width):
                    key = (code, index)
                    bit_name = name if width == 1 else f"{name}[{low + width - 1 - index}]"
                    density = toggles[key] / span_s
                    duty = high[key] / (end_ps - start_ps)
                    if name in inputs:
                        table.write(f"port\t{bit_name}\t{density!r}\t{duty!r}\n")
                    table.write(f"net\t{bit_name}\t{density!r}\t{duty!r}\n")
                    rows += 1
    print(f"standby activity: {rows} nets over {span_s * 1e6:.3f} us from {window[0]:.3f} ns")


# netlist and power of a level

class Level:
    def __init__(self, study, patterns):
        self.cell = {}
        self.place = {}
        self.pins = defaultdict(list)
        self.drivers = defaultdict(list)
        self.sinks = defaultdict(list)
        for count, line in enumerate(open(study / "netlist.tsv"), 1):
            fields = line.rstrip("\n").split("\t")
            where = f"{study / 'netlist.tsv'}:{count}"
            if fields[0] == "inst" and len(fields) == 6:
                name = plain(fields[1])
                self.cell[name] = fields[2]
                self.place[name] = (int(fields[3]), int(fields[4]), int(fields[5]))
            elif fields[0] == "pin" and len(fields) == 5:
                name, pin, direction, net = plain(fields[1]), fields[2], fields[3], plain(fields[4])
                self.pins[name].append((pin, direction, net))
                if direction == "OUTPUT":
                    self.drivers[net].append((name, pin))
                else:
                    self.sinks[net].append((name, pin))
            elif fields[0] == "port" and len(fields) == 4:
                name, direction, net = plain(fields[1]), fields[2], plain(fields[3])
                if direction == "INPUT":
                    self.drivers[net].append((None, name))
            else:
                raise StudyError(f"{where}: netlist line not understood")
        if not self.cell:
            raise StudyError(f"{study / 'netlist.tsv'}: no instances")

        self.net_cap = {}
        self.pin_cap = {}
        self.clock_pin = set()
        self.register_clock_pin = set()
        for count, line in enumerate(open(study / "capacitance.tsv"), 1):
            fields = line.rstrip("\n").split("\t")
            where = f"{study / 'capacitance.tsv'}:{count}"
            if len(fields) == 2:
                self.net_cap[plain(fields[0])] = number(fields[1], where)
            elif len(fields) == 4:
                self.pin_cap[fields[0]] = number(fields[1], where)
                if fields[2] == "1":
                    self.clock_pin.add(fields[0])
                if fields[3] == "1":
                    self.register_clock_pin.add(fields[0])
            else:
                raise StudyError(f"{where}: capacitance line not understood")

        self.power = read_power(study / "power.tsv")
        self.held = read_power(study / "held.tsv")
        missing = set(self.cell) - set(self.power)
        if missing:
            raise StudyError(f"{study / 'power.tsv'}: {len(missing)} instances without power, such as {sorted(missing)[0]}")
        extra = set(self.power) - set(self.cell)
        if extra:
            raise StudyError(f"{study / 'power.tsv'}: {len(extra)} instances not in the netlist, such as {sorted(extra)[0]}")

        self.patterns = patterns
        registers = {cell for cell in set(self.cell.values())
                     if any(key.startswith(cell + "/") for key in self.register_clock_pin)}
        self.kind = {}
        for name, cell in self.cell.items():
            if cell in registers:
                kind = "register"
            elif re.fullmatch(patterns["sram"], cell):
                kind = "sram"
            elif re.fullmatch(patterns["partition"], cell):
                kind = "partition"
            elif re.fullmatch(patterns["physical"], cell):
                kind = "physical"
            elif re.fullmatch(patterns["clock_gate"], cell):
                kind = "clock_gate"
            else:
                kind = "combinational"
            self.kind[name] = kind
        unheld = [name for name, kind in self.kind.items() if kind == "register" and name not in self.held]
        if unheld:
            raise StudyError(f"{study / 'held.tsv'}: {len(unheld)} registers without the held run, such as {unheld[0]}")
        self.trace_clock()

    def outputs(self, name):
        return [net for pin, direction, net in self.pins[name] if direction == "OUTPUT"]

    def inputs(self, name):
        return [(pin, net) for pin, direction, net in self.pins[name] if direction != "OUTPUT"]

    def trace_clock(self):
        """Clock cells, walked back from every clock sink to the ports."""
        self.clock_sinks = []
        for name, kind in self.kind.items():
            if kind in ("register", "sram", "partition"):
                for pin, net in self.inputs(name):
                    if f"{self.cell[name]}/{pin}" in self.clock_pin:
                        self.clock_sinks.append((name, pin, net))
        self.clock_cells = set()
        self.clock_sources = Counter()
        pending = [net for _, _, net in self.clock_sinks]
        seen = set()
        while pending:
            net = pending.pop()
            if net in seen:
                continue
            seen.add(net)
            for driver, pin in self.drivers[net]:
                if driver is None:
                    self.clock_sources[f"port {pin}"] += 1
                    continue
                cell = self.cell[driver]
                if self.kind[driver] == "clock_gate":
                    clock_inputs = [net for pin, net in self.inputs(driver) if f"{cell}/{pin}" in self.clock_pin]
                elif re.fullmatch(self.patterns["buffer"], cell):
                    clock_inputs = [net for _, net in self.inputs(driver)]
                else:
                    self.clock_sources[f"{self.kind[driver]} {cell}"] += 1
                    continue
                self.clock_cells.add(driver)
                pending.extend(clock_inputs)
        self.clock_nets = seen


def read_power(path):
    power = {}
    with open(path) as table:
        header = table.readline().rstrip("\n").split("\t")
        if header[:5] != ["instance", "cell", "internal_w", "switching_w", "leakage_w"]:
            raise StudyError(f"{path}: header not understood")
        for count, line in enumerate(table, 2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) < 5:
                raise StudyError(f"{path}:{count}: power line not understood")
            where = f"{path}:{count}"
            power[plain(fields[0])] = tuple(number(value, where) for value in fields[2:5])
    if not power:
        raise StudyError(f"{path}: no instances")
    return power


# classes

def split_classes(level):
    """Power of every instance by class, as {instance: {class: [internal, switching, leakage]}}."""
    parts = {}
    held_above = [0, 0.0]
    register_share = {}
    for net in level.clock_nets:
        drivers = [driver for driver, _ in level.drivers[net] if driver is not None]
        if len(drivers) != 1 or drivers[0] not in level.clock_cells:
            continue
        total = level.net_cap.get(net)
        if total is None:
            raise StudyError(f"no capacitance for clock net {net}")
        pins = sum(level.pin_cap[f"{level.cell[sink]}/{pin}"] for sink, pin in level.sinks[net]
                   if level.kind[sink] == "register" and f"{level.cell[sink]}/{pin}" in level.register_clock_pin)
        if total > 0 and pins > 0:
            register_share[drivers[0]] = min(pins / total, 1.0)

    for name, kind in level.kind.items():
        internal, switching, leakage = level.power[name]
        row = {}
        if name in level.clock_cells:
            share = register_share.get(name, 0.0)
            row["clock_tree"] = [internal, switching * (1 - share), leakage]
            if share:
                row["register_clock"] = [0.0, switching * share, 0.0]
        elif kind == "register":
            clock_internal = level.held[name][0]
            if clock_internal > internal:
                held_above[0] += 1
                held_above[1] += clock_internal - internal
            row["register_clock"] = [clock_internal, 0.0, 0.0]
            row["register_data"] = [internal - clock_internal, switching, leakage]
        elif kind == "clock_gate":
            row["combinational"] = [internal, switching, leakage]
        else:
            row[kind] = [internal, switching, leakage]
        parts[name] = row
    return parts, register_share, held_above


# units

def named_unit(name, level):
    if level.kind[name] == "partition":
        return name
    if "." in name:
        return name.rsplit(".", 1)[0]
    if "$_" in name:
        return OWN
    return None


def attribute_units(level):
    """Each instance's share of units: by its name, else through the netlist, else by placement."""
    unit = {name: named_unit(name, level) for name in level.cell}
    placed = set()
    for name in level.cell:
        if unit[name] is None and (level.kind[name] == "physical" and not level.pins[name]
                                   or re.fullmatch(level.patterns["spare"], name)):
            placed.add(name)

    clock_memo = {}

    def clock_units(name):
        if name in clock_memo:
            return clock_memo[name]
        clock_memo[name] = Counter()
        found = Counter()
        for net in level.outputs(name):
            for sink, pin in level.sinks[net]:
                if sink in level.clock_cells:
                    found += clock_units(sink)
                elif f"{level.cell[sink]}/{pin}" in level.clock_pin and unit[sink] is not None:
                    found[unit[sink]] += 1
        clock_memo[name] = found
        return found

    forward_memo = {}

    def forward_units(name):
        if name in forward_memo:
            return forward_memo[name]
        forward_memo[name] = Counter()
        found = Counter()
        for net in level.outputs(name):
            for sink, _ in level.sinks[net]:
                if unit[sink] is not None:
                    found[unit[sink]] += 1
                elif sink not in placed:
                    found += forward_units(sink)
        forward_memo[name] = found
        return found

    backward_memo = {}

    def backward_units(name, depth=0):
        if name in backward_memo:
            return backward_memo[name]
        backward_memo[name] = Counter()
        found = Counter()
        for _, net in level.inputs(name):
            for driver, _ in level.drivers[net]:
                if driver is None:
                    continue
                if unit[driver] is not None:
                    found[unit[driver]] += 1
                elif driver not in placed:
                    resolved = forward_units(driver) or backward_units(driver, depth + 1)
                    found += resolved
        backward_memo[name] = found
        return found

    shares = {}
    rules = Counter()
    for name in level.cell:
        if unit[name] is not None:
            shares[name] = {unit[name]: 1.0}
            rules["named"] += 1
            continue
        if name in placed:
            continue
        if name in level.clock_cells:
            found, rule = clock_units(name), "clock sinks"
        elif level.outputs(name):
            found, rule = forward_units(name), "driven cells"
            if not found:
                found, rule = backward_units(name), "driving cells"
        else:
            found, rule = backward_units(name), "net driver"
            if not found:
                found = Counter()
                for _, net in level.inputs(name):
                    for sink, _ in level.sinks[net]:
                        if unit[sink] is not None:
                            found[unit[sink]] += 1
                rule = "net sinks"
        if found:
            total = sum(found.values())
            shares[name] = {key: count / total for key, count in found.items()}
            rules[rule] += 1
        else:
            placed.add(name)

    # placed cells take the share of the nearest traced cell, in their own row where it has one
    rows = defaultdict(list)
    for name, share in shares.items():
        x, y, width = level.place[name]
        rows[y].append((x + width / 2, name))
    for row in rows.values():
        row.sort()
    centres = {y: [x for x, _ in row] for y, row in rows.items()}
    heights = sorted(rows)
    for name in sorted(placed):
        x, y, width = level.place[name]
        if not heights:
            shares[name] = {UNATTRIBUTED: 1.0}
            rules["unattributed"] += 1
            continue
        centre = x + width / 2
        best = None
        start = bisect_left(heights, y)
        for step in range(len(heights)):
            candidates = [index for index in (start - 1 - step, start + step) if 0 <= index < len(heights)]
            if not candidates:
                break
            if best is not None and min(abs(heights[index] - y) for index in candidates) > best[0]:
                break
            for index in candidates:
                row_y = heights[index]
                row = rows[row_y]
                at = bisect_left(centres[row_y], centre)
                for i in (at - 1, at):
                    if 0 <= i < len(row):
                        distance = abs(row[i][0] - centre) + abs(row_y - y)
                        if best is None or distance < best[0]:
                            best = (distance, row[i][1])
        shares[name] = shares[best[1]]
        rules["row neighbour" if y in rows else "nearest cell"] += 1
    return shares, rules


# reports

def add(total, values, weight=1.0):
    for index in range(3):
        total[index] += values[index] * weight


def mw(value):
    return f"{value * 1e3:9.4f}".replace("-0.0000", " 0.0000")


def class_table(rows, title):
    lines = [title, f"  {'class':<50} {'internal':>9} {'switching':>9} {'leakage':>9} {'total':>9}  (mW)"]
    total = [0.0, 0.0, 0.0]
    for key, label in CLASSES:
        if key not in rows:
            continue
        values = rows[key]
        add(total, values)
        lines.append(f"  {label:<50} {mw(values[0])} {mw(values[1])} {mw(values[2])} {mw(sum(values))}")
    lines.append(f"  {'total':<50} {mw(total[0])} {mw(total[1])} {mw(total[2])} {mw(sum(total))}")
    return lines, total


def unit_table(units, title, count=None):
    ranked = sorted(units.items(), key=lambda item: -sum(sum(values) for values in item[1].values()))
    lines = [title, f"  {'unit':<44} {'clock':>9} {'registers':>9} {'logic':>9} {'SRAM':>9} {'other':>9} {'total':>9}  (mW)"]
    for name, rows in ranked[:count]:
        clock = sum(rows.get("clock_tree", [0.0] * 3)) + sum(rows.get("register_clock", [0.0] * 3))
        registers = sum(rows.get("register_data", [0.0] * 3))
        logic = sum(rows.get("combinational", [0.0] * 3))
        sram = sum(rows.get("sram", [0.0] * 3))
        other = sum(rows.get("partition", [0.0] * 3)) + sum(rows.get("physical", [0.0] * 3))
        total = sum(sum(values) for values in rows.values())
        lines.append(f"  {name:<44} {mw(clock)} {mw(registers)} {mw(logic)} {mw(sram)} {mw(other)} {mw(total)}")
    return lines


def read_json(path):
    try:
        return json.load(open(path))
    except json.JSONDecodeError as error:
        raise StudyError(f"{path}: not readable as JSON ({error})")


def signoff_figure(report, key):
    figures = read_json(report).get("figures", {})
    if key not in figures or not isinstance(figures[key], (int, float)):
        raise StudyError(f"{report}: no figure {key}")
    return float(figures[key])


def compare_signoff_table(level, path):
    table = read_signoff_instances(path)
    missing = set(level.power) - set(table)
    extra = set(table) - set(level.power)
    if missing or extra:
        raise StudyError(f"{path}: {len(missing)} instances of the layout missing and {len(extra)} unknown, "
                         f"the table is incomplete or of another layout")
    worst = max(abs(sum(level.power[name]) - sum(table[name])) for name in table)
    return [sum(values[index] for values in table.values()) for index in range(3)], worst


def read_signoff_instances(path):
    table = {}
    with open(path) as source:
        header = source.readline().rstrip("\n").split("\t")
        if header != ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]:
            raise StudyError(f"{path}: header not understood")
        for count, line in enumerate(source, 2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 6:
                raise StudyError(f"{path}:{count}: line not understood")
            table[fields[0]] = tuple(number(value, f"{path}:{count}") for value in fields[2:5])
    if not table:
        raise StudyError(f"{path}: no instances")
    return table


def run_split(args):
    study = Path(args.study)
    patterns = {key: getattr(args, key) for key in ("sram", "physical", "clock_gate", "buffer", "spare")}
    patterns["partition"] = args.partition_cell
    level = Level(study, patterns)
    parts, register_share, held_above = split_classes(level)
    shares, rules = attribute_units(level)

    classes = defaultdict(lambda: [0.0, 0.0, 0.0])
    units = defaultdict(lambda: defaultdict(lambda: [0.0, 0.0, 0.0]))
    for name, row in parts.items():
        for key, values in row.items():
            add(classes[key], values)
            for unit, weight in shares[name].items():
                add(units[unit][key], values, weight)

    instance_total = [sum(level.power[name][index] for name in level.power) for index in range(3)]
    unannotated = [line.strip() for line in open(study / "unannotated.txt") if line.strip()]
    # tie outputs are constant, and a simulator may drop a net that only a tie drives
    ties = [pin for pin in unannotated if re.fullmatch(args.tie, level.cell.get(plain(pin).rsplit("/", 1)[0], ""))]
    others = [pin for pin in unannotated if pin not in ties
              and not re.fullmatch(args.spare, plain(pin).rsplit("/", 1)[0])]
    if others:
        raise StudyError(f"{study / 'unannotated.txt'}: {len(others)} pins without activity, such as {others[0]}")
    spare_dynamic = sum(sum(level.power[name][:2]) for name in level.cell if re.fullmatch(args.spare, name))
    report = [f"power split of {args.name}: {len(level.cell)} instances, {len(level.clock_cells)} clock cells, "
              f"{len(level.clock_sinks)} clock sinks, {sum(1 for kind in level.kind.values() if kind == 'register')} registers"]
    report.append("clock roots: " + ", ".join(f"{key} ({count})" for key, count in sorted(level.clock_sources.items())))
    report.append("unit rules: " + ", ".join(f"{key} {count}" for key, count in sorted(rules.items())))
    report.append(f"pins without activity, all on spare or tie cells: {len(unannotated)} ({len(ties)} on ties); "
                  f"dynamic power of the spare cells: {spare_dynamic * 1e3:.6f} mW")
    if held_above[0]:
        report.append(f"registers whose held internal power exceeds the full one: {held_above[0]}, "
                      f"by {held_above[1] * 1e3:.4f} mW in all")

    partition_rows = {}
    if args.partition:
        partition = read_json(args.partition)
        copies = [name for name, kind in level.kind.items() if kind == "partition"]
        if not copies:
            raise StudyError(f"{args.name}: no partition instances")
        if partition.get("state") != "workload" and args.state == "workload":
            raise StudyError(f"{args.partition}: not a workload split")
        for name in copies:
            if any(level.power[name]):
                raise StudyError(f"{name}: the level's run gave the partition power of its own")
        if not isinstance(partition.get("classes"), dict) or len(partition.get("total", [])) != 3:
            raise StudyError(f"{args.partition}: no classes or total")
        partition_rows = dict(partition["classes"])
        partition_total = partition["total"]
        classes["partition"] = [value * len(copies) for value in partition_total]
        for name in copies:
            units[name]["partition"] = list(partition_total)

    lines, total = class_table(classes, f"by class, {args.state}, typ_1p20V_25C")
    report += [""] + lines
    own_total = [total[index] - classes.get("partition", [0.0] * 3)[index] for index in range(3)]

    if partition_rows:
        copies = len([1 for kind in level.kind.values() if kind == "partition"])
        chip = defaultdict(lambda: [0.0, 0.0, 0.0])
        for key, values in classes.items():
            if key != "partition":
                add(chip[key], values)
        for key, values in partition_rows.items():
            add(chip[key], values, copies)
        chip_lines, _ = class_table(chip, f"by class, the top's cells and {copies} partitions together")
        report += [""] + chip_lines

    unit_lines = unit_table(units, f"top {args.top} units by power", args.top)
    report += [""] + unit_lines
    branches = defaultdict(lambda: defaultdict(lambda: [0.0, 0.0, 0.0]))
    for name, rows in units.items():
        for key, values in rows.items():
            add(branches[name.split(".", 1)[0]][key], values)
    report += [""] + unit_table(branches, "units of the level's first hierarchy, with all below them")
    unattributed = units.get(UNATTRIBUTED)
    unattributed_mw = sum(sum(values) for values in unattributed.values()) * 1e3 if unattributed else 0.0
    report.append(f"  unattributed: {rules.get('unattributed', 0)} instances, {unattributed_mw:.4f} mW")

    check = [sum(classes[key][index] for key in classes) for index in range(3)]
    if args.partition:
        check = [check[index] - classes["partition"][index] for index in range(3)]
    if any(abs(check[index] - instance_total[index]) > 1e-9 + 1e-9 * abs(instance_total[index]) for index in range(3)):
        raise StudyError("the classes do not add up to the instances' power")

    failed = False
    comparison = []
    if args.signoff:
        signoff = Path(args.signoff)
        table_total, worst = compare_signoff_table(level, signoff / "power" / "instances.tsv")
        figure = signoff_figure(signoff / "report.json", "power_mw")
        own_figures = [signoff_figure(signoff / "report.json", f"{key}_power_mw") for key in COLUMNS]
        comparison.append(f"sign-off comparison of {args.name}")
        comparison.append(f"  instance table: {sum(table_total) * 1e3:.4f} mW, largest difference of one instance "
                          f"{worst * 1e3:.6f} mW")
        for key, ours, theirs in zip(COLUMNS, own_total, own_figures):
            comparison.append(f"  {key:<14} split {ours * 1e3:10.4f} mW  sign-off {theirs:10.4f} mW")
        groups = {
            "clock": sum(classes["clock_tree"]) + classes["register_clock"][1],
            "sequential": classes["register_clock"][0] + sum(classes["register_data"]),
            "combinational": sum(classes["combinational"]) + sum(classes["physical"]),
            "macro": sum(classes["sram"]) + sum(classes.get("partition", [0.0] * 3)),
        }
        for key, ours in groups.items():
            theirs = signoff_figure(signoff / "report.json", f"{key}_power_mw")
            comparison.append(f"  {key:<14} split {ours * 1e3:10.4f} mW  sign-off {theirs:10.4f} mW")
        split_mw = sum(total) * 1e3
        difference = (split_mw - figure) / figure * 100
        verdict = "PASS" if abs(difference) <= args.limit_pct else "FAIL"
        failed = verdict == "FAIL"
        comparison.append(f"{verdict}  {args.name} split {split_mw:.4f} mW, sign-off {figure:.4f} mW, "
                          f"{difference:+.3f}% (limit {args.limit_pct}%)")
        report += [""] + comparison

    text = "\n".join(report) + "\n"
    Path(args.out).mkdir(parents=True, exist_ok=True)
    (Path(args.out) / "report.txt").write_text(text)
    print(text, end="")

    result = {
        "name": args.name,
        "state": args.state,
        "classes": {key: classes[key] for key in classes if key != "partition"},
        "total": own_total,
        "with_partitions": total,
        "units": {name: dict(rows) for name, rows in units.items()},
        "register_clock_share": {name: share for name, share in register_share.items()},
    }
    (Path(args.out) / "split.json").write_text(json.dumps(result, indent=1))
    with open(Path(args.out) / "units.tsv", "w") as table:
        table.write("unit\tclass\tinternal_w\tswitching_w\tleakage_w\n")
        for name in sorted(units):
            for key, values in sorted(units[name].items()):
                table.write(f"{name}\t{key}\t" + "\t".join(repr(value) for value in values) + "\n")
    if failed:
        raise StudyError(f"{args.name}: the split misses the sign-off's figure by more than {args.limit_pct}%")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)

    command = commands.add_parser("activity", help="the sign-off's activity as a table")
    command.add_argument("--activity", required=True)
    command.add_argument("--out", required=True)

    command = commands.add_parser("bench", help="the standby bench")
    command.add_argument("--top-netlist", required=True)
    command.add_argument("--group-netlist", required=True)
    command.add_argument("--settle-us", type=float, default=10.0)
    command.add_argument("--window-us", type=float, default=100.0)
    command.add_argument("--vcd", required=True)
    command.add_argument("--out", required=True)

    command = commands.add_parser("vcd", help="standby activity of every net")
    command.add_argument("--vcd", required=True)
    command.add_argument("--log", required=True)
    command.add_argument("--scope", default="standby_tb.dut")
    command.add_argument("--top-netlist", required=True)
    command.add_argument("--out", required=True)

    command = commands.add_parser("split", help="split a level's power")
    command.add_argument("--name", required=True)
    command.add_argument("--state", default="workload")
    command.add_argument("--study", required=True)
    command.add_argument("--signoff")
    command.add_argument("--partition")
    command.add_argument("--limit-pct", type=float, default=1.0)
    command.add_argument("--top", type=int, default=10)
    command.add_argument("--sram", default=r"RM_IHPSG13_.*")
    command.add_argument("--partition-cell", dest="partition_cell", default="fex_group")
    command.add_argument("--physical", default=r"sg13g2_(fill|decap|antenna|tie)\w*")
    command.add_argument("--clock-gate", dest="clock_gate", default=r"sg13g2_s?lgcp\w*")
    command.add_argument("--buffer", default=r"sg13g2_(buf|inv|dlygate)\w*")
    command.add_argument("--spare", default=r"spare_\w+")
    command.add_argument("--tie", default=r"sg13g2_tie(hi|lo)")
    command.add_argument("--out", required=True)

    args = parser.parse_args()
    try:
        if args.command == "activity":
            convert_activity(args)
        elif args.command == "bench":
            write_bench(args)
        elif args.command == "vcd":
            convert_vcd(args)
        else:
            run_split(args)
    except (StudyError, OSError) as error:
        print(f"FAIL  {error}")
        sys.exit(1)


if __name__ == "__main__":
    main()
