#!/usr/bin/env python3
"""The sign-off's power window against the running part of the workload run."""

import argparse
import json
import re
import sys
import tomllib
from pathlib import Path

from power_split import StudyError, number

# times are printed to the picosecond
EPSILON_NS = 0.0005

# the activity gives six digits
DUTY_TOLERANCE = 1e-5

EDGE = re.compile(r"^(EDGE|LEVEL) (\S+) (\S) (\S+) ns$")
END = re.compile(r"^END (\S+) ns$")
ACTIVITY = re.compile(r'^set "::so::activity\((.+)\)" \{(\S+) (\S+)\}$')


# probe bound into the top

def write_probe(args):
    watched = args.watch
    ports = "".join(f",\n  input logic watch_{index}" for index in range(len(watched)))
    levels = "".join(f'\n      $display("LEVEL {name} %b %0.3f ns", watch_{index}, $realtime);'
                     for index, name in enumerate(watched))
    edges = "".join(f'\n  always @(watch_{index})\n    if (risen)\n'
                    f'      $display("EDGE {name} %b %0.3f ns", watch_{index}, $realtime);\n'
                    for index, name in enumerate(watched))
    connections = "".join(f",\n  .watch_{index}({name})" for index, name in enumerate(watched))
    probe = f"""`timescale 1ns / 1ps

module power_window_probe (
  input logic run,
  input logic valid{ports}
);

  bit risen = 1'b0;

  // The watched signals are printed from the rise of run on, each with its
  // level at the rise.
  always @(run) begin
    if (run === 1'b1 && !risen) begin
      risen = 1'b1;{levels}
    end
    $display("EDGE run %b %0.3f ns", run, $realtime);
  end

  always @(valid)
    $display("EDGE ro_valid %b %0.3f ns", valid, $realtime);
{edges}
  final
    $display("END %0.3f ns", $realtime);

endmodule

bind {args.module} power_window_probe run_window_probe (
  .run({args.run}),
  .valid(ro_valid){connections}
);
"""
    # An unchanged probe keeps its time, so that the run is not built again.
    out = Path(args.out)
    if not out.exists() or out.read_text() != probe:
        out.write_text(probe)
    print(f"probe: run is {args.run} in {args.module}, {len(watched)} more signals watched from its rise")


# the run as the probe prints it

def read_run(log):
    """Settled value of each signal by time, the last print of a time step winning."""
    changes = {}
    levels = {}
    end = None
    passed = failed = False
    for count, line in enumerate(open(log, errors="replace"), 1):
        line = line.rstrip("\n")
        where = f"{log}:{count}"
        if line.startswith("BENCH PASS"):
            passed = True
        elif line.startswith("BENCH FAIL"):
            failed = True
        elif line.startswith(("EDGE ", "LEVEL ")):
            match = EDGE.match(line)
            if not match:
                raise StudyError(f"{where}: line not understood: {line}")
            kind, name, value, time = match.group(1), match.group(2), match.group(3), number(match.group(4), where)
            if value not in "01":
                value = "x"
            if kind == "LEVEL":
                levels[name] = (time, value)
            timeline = changes.setdefault(name, {})
            timeline[time] = value
        elif line.startswith("END "):
            match = END.match(line)
            if not match:
                raise StudyError(f"{where}: line not understood: {line}")
            end = number(match.group(1), where)
    if failed or not passed:
        raise StudyError(f"{log}: the workload run did not pass")
    if end is None:
        raise StudyError(f"{log}: no END line, the probe was not bound or the run did not finish")
    return {name: sorted(timeline.items()) for name, timeline in changes.items()}, levels, end


def run_times(timelines, end, log):
    run = timelines.get("run", [])
    rises = [time for index, (time, value) in enumerate(run)
             if value == "1" and (index == 0 or run[index - 1][1] != "1")]
    if len(rises) != 1:
        raise StudyError(f"{log}: CTRL.run rose {len(rises)} times, expected once")
    rise = rises[0]
    stop = next((time for time, value in run if time > rise and value != "1"), end)

    valid = timelines.get("ro_valid", [])
    if not valid or valid[-1][1] != "0":
        raise StudyError(f"{log}: ro_valid is not low at the end of the run, a frame is still on the link")
    falls = [time for index, (time, value) in enumerate(valid)
             if value == "0" and index > 0 and valid[index - 1][1] == "1" and time > rise]
    if not falls:
        raise StudyError(f"{log}: no frame left the link after CTRL.run rose")
    rises_after = len([time for time, value in valid if value == "1" and time > rise])
    return rise, stop, falls[-1], rises_after


def window_activity(timeline, start, opens, closes):
    """Transitions in (opens, closes] and the share of [opens, closes] at 1, as the sign-off counts them."""
    if start > opens + EPSILON_NS:
        return None
    value = None
    toggles = 0
    high = 0.0
    since = opens
    for time, level in timeline:
        if time <= opens:
            value = level
            continue
        if time > closes:
            break
        if value is not None and level != value:
            toggles += 1
            if value == "1":
                high += time - since
            since = time
        value = level
    if value == "1":
        high += closes - since
    return toggles, high / (closes - opens)


# the sign-off's configuration and outputs

def power_window(config, root):
    """from_ns and to_ns of [power], found in the configuration or its includes."""
    found = {}
    pending = [Path(config)]
    seen = set()
    while pending:
        path = pending.pop(0)
        if path in seen:
            continue
        seen.add(path)
        try:
            data = tomllib.loads(path.read_text())
        except (OSError, tomllib.TOMLDecodeError) as error:
            raise StudyError(f"{path}: not readable ({error})")
        for key in ("from_ns", "to_ns"):
            if key in data.get("power", {}):
                if key in found:
                    raise StudyError(f"{path}: power.{key} is also set in {found[key][1]}")
                found[key] = (data["power"][key], path)
        includes = data.get("include", [])
        for include in [includes] if isinstance(includes, str) else includes:
            pending.append(root / include)
    for key in ("from_ns", "to_ns"):
        if key not in found:
            raise StudyError(f"{config}: power.{key} is not set in it or its includes")
        value, path = found[key]
        if isinstance(value, bool) or not isinstance(value, (int, float)):
            raise StudyError(f"{path}: power.{key} is {value!r}, expected a time in ns")
    return found["from_ns"][0], found["to_ns"][0], found["from_ns"][1]


def read_activity(path, names):
    wanted = {name: None for name in names}
    try:
        source = open(path, errors="replace")
    except OSError as error:
        raise StudyError(f"{path}: not readable ({error})")
    with source:
        for count, line in enumerate(source, 1):
            match = ACTIVITY.match(line.rstrip("\n"))
            if not match:
                continue
            name = match.group(1).replace("\\", "")
            if name in wanted:
                wanted[name] = (number(match.group(2), f"{path}:{count}"), number(match.group(3), f"{path}:{count}"))
    missing = [name for name, value in wanted.items() if value is None]
    if missing:
        raise StudyError(f"{path}: no activity of {', '.join(missing)}")
    return wanted


def report_span(path):
    try:
        figures = json.load(open(path)).get("figures", {})
    except (OSError, json.JSONDecodeError) as error:
        raise StudyError(f"{path}: not readable ({error})")
    if "workload_ns" not in figures:
        raise StudyError(f"{path}: no figure workload_ns")
    return figures["workload_ns"]


# verdict

def judge(args):
    timelines, levels, end = read_run(args.log)
    rise, stop, last_fall, transfers = run_times(timelines, end, args.log)
    opens, closes, source = power_window(args.config, Path(args.root))
    period = args.period_ns
    name = args.name
    print(f"{name}: CTRL.run rises at {rise:.3f} ns and stays set to {stop:.3f} ns, the run ends at {end:.3f} ns")
    print(f"{name}: ro_valid rises {transfers} times after that and falls for the last time at {last_fall:.3f} ns")
    print(f"{name}: window {opens:.3f} to {closes:.3f} ns ({(closes - opens) / period:.2f} cycles of clk_core) "
          f"in {source}")

    problems = []
    if opens < rise - EPSILON_NS:
        problems.append(f"CTRL.run is clear from {opens:.3f} to {rise:.3f} ns, inside the window")
    if opens > rise + EPSILON_NS:
        problems.append(f"CTRL.run rises at {rise:.3f} ns, {(opens - rise) / period:.2f} cycles before the window "
                        f"opens at {opens:.3f} ns")
    if closes > stop + EPSILON_NS:
        problems.append(f"CTRL.run is clear from {stop:.3f} ns, before the window closes at {closes:.3f} ns")
    if last_fall > closes + EPSILON_NS:
        problems.append(f"a frame is on the link until {last_fall:.3f} ns, "
                        f"{(last_fall - closes) / period:.2f} cycles after the window closes at {closes:.3f} ns")
    if closes > last_fall + EPSILON_NS:
        problems.append(f"the window closes at {closes:.3f} ns, {(closes - last_fall) / period:.2f} idle cycles "
                        f"after the last frame left the link at {last_fall:.3f} ns")

    # The sign-off's own run of the level must show the same activity inside
    # the window, or its time base differs from this run's.
    if args.activity:
        span = report_span(args.report)
        if abs(span - (closes - opens)) > EPSILON_NS:
            problems.append(f"the sign-off's power run counts {span:.3f} ns, and the window is "
                            f"{closes - opens:.3f} ns long")
        ties = [tie.split("=", 1) for tie in args.tie]
        activity = read_activity(args.activity, [pin for pin, _ in ties])
        agreed = 0
        unseen = []
        for pin, signal in ties:
            if signal not in timelines:
                raise StudyError(f"{args.log}: nothing printed for {signal}")
            start = levels[signal][0] if signal in levels else timelines[signal][0][0]
            counted = window_activity(timelines[signal], start, opens, closes)
            density, duty = activity[pin]
            expected = round(density * span * 1e-9)
            if counted is None:
                unseen.append((signal, start))
                continue
            toggles, share = counted
            if toggles != expected or abs(share - duty) > DUTY_TOLERANCE:
                problems.append(f"{pin}: the sign-off counts {expected} transitions at duty {duty:.6f} in the window, "
                                f"this run {toggles} at {share:.6f}")
            else:
                agreed += 1
        if unseen:
            problems.append(f"{len(unseen)} signals are printed from {min(start for _, start in unseen):.3f} ns on, "
                            f"after the window opens, and were not compared")
        print(f"{name}: the sign-off's power run counts {span:.3f} ns, and {agreed} of {len(ties)} signals have "
              f"its activity in the window")

    for problem in problems:
        print(f"FAIL  {name}: {problem}")
    if problems:
        return 1
    print(f"PASS  {name}: the window is the running part, from the rise of CTRL.run to the last frame on the link")
    return 0


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)

    command = commands.add_parser("probe", help="module bound into the top that prints run, ro_valid and more")
    command.add_argument("--module", default="noatak_fex")
    command.add_argument("--run", default="run", help="the run bit's signal in the top")
    command.add_argument("--watch", nargs="*", default=[], help="signals printed from the rise of run")
    command.add_argument("--out", required=True)

    command = commands.add_parser("judge", help="hold the window of a sign-off configuration to the run")
    command.add_argument("--name", required=True)
    command.add_argument("--log", required=True, help="the workload run with the probe bound in")
    command.add_argument("--config", required=True, help="the level's sign-off configuration")
    command.add_argument("--root", default=".", help="folder that the configuration's includes are relative to")
    command.add_argument("--period-ns", type=float, required=True)
    command.add_argument("--activity", help="the activity of the sign-off's power run of the level")
    command.add_argument("--report", help="the sign-off's report of the level")
    command.add_argument("--tie", nargs="*", default=[], metavar="PIN=SIGNAL",
                         help="a pin of the sign-off's activity and the probe's signal that drives it")

    args = parser.parse_args()
    if args.command == "judge" and args.activity and not (args.report and args.tie):
        parser.error("--activity needs --report and --tie")
    try:
        if args.command == "probe":
            write_probe(args)
            return 0
        return judge(args)
    except (StudyError, OSError) as error:
        print(f"FAIL  {error}")
        return 1


if __name__ == "__main__":
    sys.exit(main())
