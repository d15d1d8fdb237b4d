#!/usr/bin/env python3
"""Power while CTRL.run is set: the window monitor, its activity and the comparison with the whole run."""

import argparse
import contextlib
import io
import re
import sys
from pathlib import Path

import power_split
from power_split import StudyError, number, plain, read_json

WINDOW_LINE = re.compile(r"^RUN (RISE|FALL) (\S+) ns cycle (\d+)$")


# monitor bound into the top

def register_output(netlist, register):
    text = open(netlist).read()
    pattern = re.compile(r"^\s*(\S+)\s+\\?" + re.escape(register) + r"\$\S*\s*\((.*?)\);", re.M | re.S)
    found = pattern.findall(text)
    if len(found) != 1:
        raise StudyError(f"{netlist}: {len(found)} registers named {register}, expected one")
    cell, pins = found[0]
    output = re.search(r"\.Q\(\s*(\\\S+ |[^\s)]+)\s*\)", pins)
    if not output:
        raise StudyError(f"{netlist}: register {register} ({cell}) has no Q connection")
    return cell, output.group(1).strip()


def write_monitor(args):
    cell, net = register_output(args.top_netlist, args.register)
    scopes = ", ".join(f"{args.bench}.{scope}" for scope in args.scope)
    monitor = f"""`timescale 1ns / 1ps

module power_window_monitor (
  input logic clock,
  input logic run
);

  longint cycle = 0;
  int windows = 0;
  realtime start;

  always @(posedge clock) cycle++;

  // Only the first window is dumped, and a later rise is reported so that the
  // conversion refuses a dump that misses part of the run.
  always @(run) begin
    if (run === 1'b1) begin
      windows++;
      start = $realtime;
      $display("RUN RISE %0.3f ns cycle %0d", $realtime, cycle);
      if (windows == 1) begin
        $dumpfile("{args.vcd}");
        $dumpvars(1, {scopes});
      end
    end else if (windows > 0 && run === 1'b0) begin
      $display("RUN FALL %0.3f ns cycle %0d", $realtime, cycle);
      if (windows == 1)
        $dumpoff;
    end
  end

  final
    if (run === 1'b1)
      $display("RUN END %0.3f ns cycle %0d", $realtime, cycle);

endmodule

bind {args.module} power_window_monitor run_window_monitor (
  .clock({args.clock}),
  .run({net})
);
"""
    Path(args.out).write_text(monitor)
    print(f"monitor: {args.register} ({cell}) drives {net}, dump of {scopes} into {args.vcd}")


# window from the simulation log

def run_windows(log):
    windows = []
    open_window = None
    passed = False
    for count, line in enumerate(open(log), 1):
        line = line.rstrip("\n")
        if line.startswith("BENCH PASS"):
            passed = True
        if not line.startswith("RUN "):
            continue
        match = WINDOW_LINE.match(line.replace("RUN END", "RUN FALL"))
        if not match:
            raise StudyError(f"{log}:{count}: run line not understood: {line}")
        time = number(match.group(2), f"{log}:{count}")
        cycle = int(match.group(3))
        if match.group(1) == "RISE":
            if open_window:
                raise StudyError(f"{log}:{count}: run rose twice")
            open_window = (time, cycle)
        else:
            if not open_window:
                raise StudyError(f"{log}:{count}: run fell before it rose")
            windows.append((open_window[0], time, cycle - open_window[1], line.startswith("RUN END")))
            open_window = None
    if open_window:
        raise StudyError(f"{log}: run rose at {open_window[0]:.3f} ns and has no end")
    if not windows:
        raise StudyError(f"{log}: no run window")
    if not passed:
        raise StudyError(f"{log}: the bench did not pass")
    return windows


def last_time_ps(vcd, scale_ps):
    with open(vcd, "rb") as dump:
        dump.seek(0, 2)
        size = dump.tell()
        dump.seek(max(0, size - 65536))
        tail = dump.read()
    if not tail.endswith(b"\n"):
        raise StudyError(f"{vcd}: the last line is cut off")
    times = re.findall(rb"^#(\d+)$", tail, re.M)
    if not times:
        raise StudyError(f"{vcd}: no time in its last 64 kB")
    return int(times[-1]) * scale_ps


def vcd_scale_ps(vcd):
    with open(vcd) as dump:
        for line in dump:
            if line.startswith("$timescale"):
                match = re.match(r"\$timescale\s+(\d+)\s*(ps|ns|fs)", line)
                if match:
                    return int(match.group(1)) * {"fs": 1e-3, "ps": 1.0, "ns": 1e3}[match.group(2)]
            if line.startswith("$enddefinitions"):
                break
    raise StudyError(f"{vcd}: no timescale")


def convert_window(args):
    windows = run_windows(args.log)
    start, end, cycles, _ = windows[0]
    if end <= start or cycles < 1:
        raise StudyError(f"{args.log}: empty run window from {start:.3f} to {end:.3f} ns")
    longest = max(windows, key=lambda window: window[2])
    if longest[2] > cycles:
        raise StudyError(f"{args.log}: the dumped window of {cycles} cycles is not the longest, "
                         f"{longest[2]} cycles from {longest[0]:.3f} ns")

    # The clocks stop toggling at most a period before the bench's end.
    reached = last_time_ps(args.vcd, vcd_scale_ps(args.vcd)) / 1000
    if reached < end - args.period_ns:
        raise StudyError(f"{args.vcd}: the dump ends at {reached:.3f} ns, the window at {end:.3f} ns")

    window_log = Path(args.out).with_suffix(".window")
    window_log.write_text(f"WINDOW {start:.3f} {end:.3f} ns\nBENCH PASS\n")
    convert = argparse.Namespace(vcd=args.vcd, log=str(window_log), scope=args.scope,
                                 top_netlist=args.netlist, out=args.out)

    # The standby conversion takes the input ports of the top by name, and here
    # the scope may be a partition.
    reader = power_split.module_ports
    power_split.module_ports = lambda netlist, module: reader(netlist, args.module)
    converted = io.StringIO()
    try:
        with contextlib.redirect_stdout(converted):
            power_split.convert_vcd(convert)
    finally:
        power_split.module_ports = reader
    counts = re.search(r"(\d+) nets over", converted.getvalue())
    if not counts:
        raise StudyError(f"{args.vcd}: the conversion reported no count")

    # An input port that reaches no pin has no net in the layout. Its port line
    # stays and its net line goes, or the power run refuses the table.
    connected = connected_nets(args.netlist)
    ports = set()
    kept = []
    dropped = []
    for line in open(args.out):
        kind, name = line.split("\t", 2)[:2]
        if kind == "port":
            ports.add(name)
        elif name in ports and name not in connected:
            dropped.append(name)
            continue
        kept.append(line)
    Path(args.out).write_text("".join(kept))
    print(f"activity of {args.scope}: {counts.group(1)} nets, {len(dropped)} unconnected inputs left to their port"
          + (f" ({', '.join(dropped)})" if dropped else ""))
    print(f"window {start:.3f} to {end:.3f} ns, {cycles} cycles of clk_core, {len(windows)} in the run")


def connected_nets(netlist):
    connected = set()
    for match in re.finditer(r"\.\w+\(\s*(\{[^}]*\}|\\\S+ |[^()\s]+)\s*\)", open(netlist).read()):
        for token in match.group(1).strip("{} \n").split(","):
            if token.strip():
                connected.add(plain(token.strip()))
    if not connected:
        raise StudyError(f"{netlist}: no pin connections found")
    return connected


# comparison with the whole run and the IR check

LABELS = dict(power_split.CLASSES)
LABELS["register_clock"] = "registers, clock"


def level_rows(split):
    rows = {key: split["classes"].get(key, [0.0, 0.0, 0.0]) for key, _ in power_split.CLASSES
            if key in split["classes"]}
    return rows, split["total"]


def chip_rows(top, group, copies):
    rows = {}
    for key, _ in power_split.CLASSES:
        values = [0.0, 0.0, 0.0]
        if key in top["classes"]:
            power_split.add(values, top["classes"][key])
        if key in group["classes"]:
            power_split.add(values, group["classes"][key], copies)
        if any(values) or key in top["classes"] or key in group["classes"]:
            rows[key] = values
    total = [top["total"][index] + copies * group["total"][index] for index in range(3)]
    return rows, total


def compare_table(title, window, whole):
    rows, total = window
    whole_rows, whole_total = whole
    lines = [title, f"  {'class':<36} {'internal':>9} {'switching':>9} {'leakage':>9} {'running':>9} "
                    f"{'whole run':>9} {'ratio':>6}  (mW)"]
    for key, _ in power_split.CLASSES:
        if key not in rows and key not in whole_rows:
            continue
        values = rows.get(key, [0.0, 0.0, 0.0])
        before = sum(whole_rows.get(key, [0.0, 0.0, 0.0]))
        ratio = f"{sum(values) / before:6.3f}" if before > 1e-9 else f"{'-':>6}"
        lines.append(f"  {LABELS[key]:<36} {power_split.mw(values[0])} {power_split.mw(values[1])} "
                     f"{power_split.mw(values[2])} {power_split.mw(sum(values))} {power_split.mw(before)} {ratio}")
    lines.append(f"  {'total':<36} {power_split.mw(total[0])} {power_split.mw(total[1])} {power_split.mw(total[2])} "
                 f"{power_split.mw(sum(total))} {power_split.mw(sum(whole_total))} "
                 f"{sum(total) / sum(whole_total):6.3f}")
    return lines


def ir_basis(path):
    text = open(path).read()
    match = re.search(r"^power at ([\d.]+) times the workload: top ([\d.]+) mW, fex_group ([\d.]+) mW each$", text, re.M)
    if not match:
        raise StudyError(f"{path}: no line with the power of the IR check")
    scale = number(match.group(1), path)
    rails = {}
    for line in text.splitlines():
        fields = line.split()
        if len(fields) >= 5 and fields[0] in ("VDD_AON", "VDD_SW", "VSS") and re.fullmatch(r"[\d.]+", fields[1]) \
                and re.fullmatch(r"[\d.]+", fields[2]) and re.fullmatch(r"[\d.]+", fields[3]):
            rails[fields[0]] = tuple(number(value, path) for value in fields[1:4])
    if set(rails) != {"VDD_AON", "VDD_SW", "VSS"}:
        raise StudyError(f"{path}: the rails' sums are not all there ({', '.join(sorted(rails)) or 'none'})")
    return scale, number(match.group(2), path), number(match.group(3), path), rails


def compare(args):
    window_group = read_json(args.window_group)
    window_top = read_json(args.window_top)
    whole_group = read_json(args.whole_group)
    whole_top = read_json(args.whole_top)
    for path, split, state in ((args.window_group, window_group, args.state), (args.window_top, window_top, args.state),
                               (args.whole_group, whole_group, "workload"), (args.whole_top, whole_top, "workload")):
        if split.get("state") != state:
            raise StudyError(f"{path}: state {split.get('state')}, expected {state}")
    copies = args.copies
    whole_chip = sum(whole_top["total"]) + copies * sum(whole_group["total"])
    figures = {
        "fex_group": power_split.signoff_figure(Path(args.signoff) / "fex_group" / "report.json", "power_mw"),
        "noatak_fex": power_split.signoff_figure(Path(args.signoff) / "noatak_fex" / "report.json", "power_mw"),
    }
    drops = {
        "fex_group": power_split.signoff_figure(Path(args.signoff) / "fex_group" / "report.json", "ir_drop_pct"),
        "noatak_fex": power_split.signoff_figure(Path(args.signoff) / "noatak_fex" / "report.json", "ir_drop_pct"),
    }
    for name, ours in (("fex_group", sum(whole_group["total"])), ("noatak_fex", whole_chip)):
        if abs(ours * 1e3 - figures[name]) > 1e-3 * figures[name]:
            raise StudyError(f"whole-run split of {name} {ours * 1e3:.4f} mW is not the sign-off's {figures[name]:.4f} mW")

    report = [f"power while CTRL.run is set, typ_1p20V_25C, against the whole run of the sign-off", ""]
    report += compare_table("the partition fex_group", level_rows(window_group), level_rows(whole_group))
    report += [""] + compare_table("the top's own cells", level_rows(window_top), level_rows(whole_top))
    chip = chip_rows(window_top, window_group, copies)
    report += [""] + compare_table(f"the chip, the top's cells and {copies} partitions", chip,
                                   chip_rows(whole_top, whole_group, copies))

    group_mw = sum(window_group["total"]) * 1e3
    top_mw = sum(window_top["total"]) * 1e3
    chip_mw = sum(chip[1]) * 1e3
    scale, basis_top, basis_group, rails = ir_basis(args.ir)
    ratios = {
        "fex_group": group_mw / figures["fex_group"],
        "noatak_fex": chip_mw / figures["noatak_fex"],
        "own": top_mw / (sum(whole_top["total"]) * 1e3),
    }
    report += ["", f"IR basis, {scale} times the power of each level"]
    report.append(f"  {'level':<12} {'check mW':>9} {'running mW':>10} {'required mW':>11} {'understated':>11}")
    rows = (("fex_group", basis_group, group_mw), ("noatak_fex", basis_top, chip_mw))
    for name, basis, running in rows:
        required = running * scale
        report.append(f"  {name:<12} {basis:9.2f} {running:10.2f} {required:11.2f} {(1 - basis / required) * 100:10.1f}%")

    # Drop is linear in current on a fixed grid, so each figure is scaled by its
    # level's ratio of running to whole-run power. VDD_AON feeds the top's own
    # cells, VDD_SW the partitions and VSS both.
    report += ["", f"drop estimated at {scale} times the running power, by scaling"]
    report.append(f"  {'level':<12} {'sign-off %':>10} {'factor':>6} {'estimate %':>10}")
    for name in ("fex_group", "noatak_fex"):
        report.append(f"  {name:<12} {drops[name]:10.3f} {ratios[name] * scale:6.3f} "
                      f"{drops[name] * ratios[name] * scale:10.3f}")
    report.append(f"  {'rail':<8} {'top mV':>7} {'block mV':>8} {'check %':>7} {'top x':>6} {'block x':>7} "
                  f"{'est. mV':>8} {'est. %':>7} {'limit %':>7}")
    top_ratio = {"VDD_AON": ratios["own"], "VDD_SW": ratios["fex_group"], "VSS": ratios["noatak_fex"]}
    failed = []
    for rail in ("VDD_AON", "VDD_SW", "VSS"):
        top_mv, block_mv, total_mv = rails[rail]
        block_ratio = ratios["fex_group"] if block_mv else 0.0
        estimate = top_mv * top_ratio[rail] + block_mv * block_ratio
        percent = estimate / (args.supply * 1e3) * 100
        report.append(f"  {rail:<8} {top_mv:7.3f} {block_mv:8.3f} {total_mv / (args.supply * 1e3) * 100:7.3f} "
                      f"{top_ratio[rail]:6.3f} {block_ratio:7.3f} {estimate:8.3f} {percent:7.3f} {args.limit_pct:7.2f}")
        if percent > args.limit_pct:
            failed.append(rail)
    report.append("  an estimate by scaling, not a grid analysis at the running power")

    text = "\n".join(report) + "\n"
    Path(args.out).write_text(text)
    print(text, end="")
    if failed:
        raise StudyError(f"estimated drop above {args.limit_pct}% on {', '.join(failed)}")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)

    command = commands.add_parser("monitor", help="module bound into the top that dumps the run window")
    command.add_argument("--top-netlist", required=True)
    command.add_argument("--module", default="noatak_fex")
    command.add_argument("--register", default="u_cfg_regs.run")
    command.add_argument("--clock", default="clk_core")
    command.add_argument("--bench", default="noatak_fex_tb")
    command.add_argument("--scope", action="append", required=True)
    command.add_argument("--vcd", required=True)
    command.add_argument("--out", required=True)

    command = commands.add_parser("vcd", help="activity of one scope over the run window")
    command.add_argument("--vcd", required=True)
    command.add_argument("--log", required=True)
    command.add_argument("--scope", required=True)
    command.add_argument("--netlist", required=True)
    command.add_argument("--module", required=True)
    command.add_argument("--period-ns", type=float, default=6.25)
    command.add_argument("--out", required=True)

    command = commands.add_parser("compare", help="running against the whole run, and the IR basis")
    command.add_argument("--window-group", required=True)
    command.add_argument("--window-top", required=True)
    command.add_argument("--whole-group", required=True)
    command.add_argument("--whole-top", required=True)
    command.add_argument("--signoff", required=True)
    command.add_argument("--ir", required=True)
    command.add_argument("--state", default="running")
    command.add_argument("--copies", type=int, default=4)
    command.add_argument("--supply", type=float, default=1.2)
    command.add_argument("--limit-pct", type=float, default=2.0)
    command.add_argument("--out", required=True)

    args = parser.parse_args()
    try:
        {"monitor": write_monitor, "vcd": convert_window, "compare": compare}[args.command](args)
    except (StudyError, OSError) as error:
        print(f"FAIL  {error}")
        sys.exit(1)


if __name__ == "__main__":
    main()
