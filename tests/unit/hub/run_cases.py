#!/usr/bin/env python3
import argparse
import random
import shlex
import subprocess
import sys
from dataclasses import dataclass, field
from pathlib import Path

ROOT = Path(__file__).resolve().parents[3]
sys.path.insert(0, str(ROOT / "model"))

import top  # noqa: E402

GROUPS = top.GROUPS
STRIPS = top.STRIPS
ALL_RINGS = (1 << top.RINGS) - 1


def stub_sample(channel, sample_time):
    return (channel * 341 + sample_time * 7 + (sample_time >> 5)) & 0xFFF


def stub_flags(channel, sample_time):
    return (channel + (sample_time >> 2)) & 7


def stub_raw(channel, sample_time):
    return stub_sample(channel, sample_time), stub_flags(channel, sample_time)


def pack_group_hit(strip, hit):
    value = (strip & 3) << 56
    value |= (hit.time_coarse & 0xFFFF) << 40
    value |= (hit.time_fine & 0x3F) << 34
    value |= (hit.charge & 0xFFFF) << 18
    value |= (hit.amplitude & 0xFFF) << 6
    value |= (hit.overlap_early & 1) << 5
    value |= (hit.overlap_late & 1) << 4
    value |= (hit.flag_saturated & 1) << 3
    value |= (hit.flag_third_template & 1) << 2
    value |= (hit.flag_window_truncated & 1) << 1
    return value | (hit.flag_template_invalid & 1)


@dataclass
class Case:
    name: str
    config: top.Config
    cycles: int
    events: list = field(default_factory=list)
    hits: dict = field(default_factory=lambda: {channel: [] for channel in range(GROUPS * STRIPS)})
    triggers: list = field(default_factory=list)
    lost_hits: int = 0
    expect_complete: bool = True
    expect_flagged: bool = False
    expect_uncut: bool = True
    expect_cut: bool = False
    expect_drops: bool = False
    expect_lost: bool = False
    exact_flag: bool = True
    expect_removed: bool = False
    figure: bool = False
    busy: set = field(default_factory=set)

    def add(self, cycle, kind, first=0, second=0):
        self.events.append((cycle, kind, first, second))

    def hit(self, rng, arrival, group, latency, strip=None):
        strip = rng.randrange(STRIPS) if strip is None else strip
        if (arrival, group) in self.busy:
            raise ValueError(f"two hits of group {group} at cycle {arrival}")
        self.busy.add((arrival, group))
        cycle = arrival - latency
        hit = top.StripHit(
            time_coarse=cycle & 0xFFFF,
            time_fine=rng.randrange(64),
            charge=rng.randrange(1 << 16),
            amplitude=rng.randrange(1 << 12),
            overlap_early=rng.randrange(2),
            overlap_late=rng.randrange(2),
            flag_saturated=rng.randrange(2),
            flag_third_template=rng.randrange(2),
            flag_window_truncated=rng.randrange(2),
            flag_template_invalid=rng.randrange(2),
        )
        self.add(arrival, "H", group, pack_group_hit(strip, hit))
        self.hits[group * STRIPS + strip].append((cycle, hit))
        return hit

    def trigger(self, arrival, trigger_cycle):
        self.add(arrival, "T", trigger_cycle & 0xFFFF)
        self.triggers.append((trigger_cycle & 0xFFFF, arrival))

    def write(self, path):
        config = self.config
        lines = [
            f"0 C 0 {config.pre:x}",
            f"0 C 1 {config.post:x}",
            f"0 C 2 {config.raw_pre:x}",
            f"0 C 3 {config.raw_length:x}",
            f"0 C 4 {config.raw_mask:x}",
        ]
        for cycle, kind, first, second in sorted(self.events, key=lambda event: event[0]):
            lines.append(f"{cycle} {kind} {first:x} {second:x}")
        lines.append(f"{self.cycles} E 0 0")
        path.write_text("\n".join(lines) + "\n")


def steady_hits(case, rng, start, stop, spacing, latency_low=4, latency_high=60):
    """One record every `spacing` cycles on average, random groups."""
    cycle = start
    while cycle < stop:
        group = rng.randrange(GROUPS)
        if (cycle, group) not in case.busy:
            case.hit(rng, cycle, group, rng.randint(latency_low, latency_high))
        cycle += rng.randint(1, 2 * spacing - 1)


# cases

def case_peak(seed):
    rng = random.Random(seed)
    config = top.Config(pre=128, post=128, raw_pre=16, raw_length=4, raw_mask=ALL_RINGS)
    case = Case("peak", config, 12000, figure=True)
    steady_hits(case, rng, 200, 11000, 3)
    for index in range(40):
        trigger_cycle = 1000 + 256 * index
        case.trigger(trigger_cycle + 100, trigger_cycle)
    return case


def case_overlap(seed):
    rng = random.Random(seed)
    config = top.Config(pre=200, post=200, raw_pre=4, raw_length=2, raw_mask=0x05)
    case = Case("overlap", config, 6000)
    steady_hits(case, rng, 100, 5000, 8)
    for index in range(20):
        trigger_cycle = 800 + 150 * index
        case.trigger(trigger_cycle + 30, trigger_cycle)
    return case


def case_trigger_full(seed):
    rng = random.Random(seed)
    config = top.Config(pre=60, post=60, raw_pre=0, raw_length=3, raw_mask=0x03)
    case = Case("trigger_full", config, 6000, expect_drops=True)
    steady_hits(case, rng, 100, 5000, 6)
    for index in range(14):
        trigger_cycle = 1000 + 7 * index
        case.trigger(trigger_cycle + 5, trigger_cycle)
    case.trigger(4000, 3900)
    return case


def case_overflow(seed):
    rng = random.Random(seed)
    config = top.Config(pre=300, post=200)
    case = Case("overflow", config, 5000, expect_complete=False, expect_flagged=True, expect_lost=True,
                exact_flag=False)
    for cycle in range(500, 1100):
        for group in range(GROUPS):
            if rng.random() < 0.45:
                case.hit(rng, cycle, group, rng.randint(4, 40))
    case.trigger(1150, 1000)
    case.trigger(1400, 1300)
    steady_hits(case, rng, 1100, 4000, 6)
    case.trigger(3800, 3500)
    return case


def case_wrap(seed):
    rng = random.Random(seed)
    config = top.Config(pre=32, post=32)
    case = Case("wrap", config, 0x1240 + 65536 + 2000)
    case.hit(rng, 0x1234 + 20, 2, 20, strip=1)
    case.trigger(0x1240 + 10, 0x1240)
    case.trigger(0x1234 + 16500, 0x1234 + 16400)
    case.trigger(0x1240 + 65536 + 10, 0x1240 + 65536)
    return case


def case_late(seed):
    rng = random.Random(seed)
    config = top.Config(pre=0, post=256)
    case = Case("late", config, 4000, expect_lost=True)
    case.hit(rng, 1250 + 124, 0, 124, strip=STRIPS - 1)
    case.hit(rng, 1255 + 118, 1, 118, strip=0)
    case.hit(rng, 900 + 140, 2, 140, strip=STRIPS - 1)
    steady_hits(case, rng, 900, 1300, 8)
    case.lost_hits = 1
    case.trigger(1010, 1000)
    return case


def case_ready_low(seed):
    rng = random.Random(seed)
    config = top.Config(pre=100, post=100, raw_pre=8, raw_length=16, raw_mask=ALL_RINGS)
    case = Case("ready_low", config, 9000, expect_complete=False, expect_uncut=False, expect_cut=True)
    steady_hits(case, rng, 100, 8000, 3)
    for index in range(10):
        trigger_cycle = 1000 + 300 * index
        case.trigger(trigger_cycle + 40, trigger_cycle)
    case.add(1100, "R", 0)
    case.add(2100, "R", 1)
    for cycle in range(5000, 6000, 7):
        case.add(cycle, "R", 0)
        case.add(cycle + 3, "R", 1)
    return case


def case_group_down(seed):
    rng = random.Random(seed)
    config = top.Config(pre=100, post=100, raw_pre=4, raw_length=4, raw_mask=ALL_RINGS)
    case = Case("group_down", config, 5000, expect_complete=False, expect_flagged=True,
                expect_uncut=False, expect_cut=True, expect_lost=True)
    steady_hits(case, rng, 100, 4500, 4)
    case.add(1500, "U", 0b1101)
    case.add(2500, "U", 0b1111)
    for index in range(12):
        trigger_cycle = 800 + 250 * index
        case.trigger(trigger_cycle + 20, trigger_cycle)
    return case


def case_bist(seed):
    rng = random.Random(seed)
    config = top.Config(pre=200, post=100)
    case = Case("bist", config, 4000, expect_complete=False, expect_flagged=True)
    steady_hits(case, rng, 100, 1000, 4)
    case.add(1100, "B", 1)
    case.add(1400, "B", 0)
    steady_hits(case, rng, 1500, 3000, 4)
    case.trigger(1410, 900)
    case.trigger(2600, 2500)
    return case


def case_future(seed):
    rng = random.Random(seed)
    config = top.Config(pre=100, post=100)
    case = Case("future", config, 3000, expect_complete=False, expect_flagged=True)
    steady_hits(case, rng, 100, 2500, 5)
    case.trigger(1990, 2000)
    case.trigger(2400, 2000)
    return case


def case_snapshot_edge(seed):
    """Searches that start on either side of a 32-cycle snapshot boundary."""
    rng = random.Random(seed)
    config = top.Config(pre=64, post=64)
    case = Case("snapshot_edge", config, 6000)
    steady_hits(case, rng, 100, 5500, 3, latency_low=60, latency_high=120)
    for index, offset in enumerate((-2, -1, 0, 1, 2, 31)):
        trigger_cycle = 1024 + 512 * index + offset - 64 - top.HIT_LATENCY
        case.trigger(trigger_cycle + 20, trigger_cycle)
    return case


def case_overwrite_exact(seed):
    """A full buffer overwrites entries just older than a window that stays whole.

    Writes every other cycle keep the buffer full without starving the
    look-ahead. The last overwritten entries lie a few cycles before S, and
    the epoch boundary after their writes lies after S, so a bound
    instead of their own times would flag the complete frame.
    """
    rng = random.Random(seed)
    config = top.Config(pre=256, post=200)
    case = Case("overwrite_exact", config, 2600, expect_removed=True)
    window_start = 64 * 20 + 40
    older = [window_start - 30 - 2 * index for index in range(120)]
    newer = [window_start + 2 * index for index in range(255)]
    for index, hit_time in enumerate(sorted(older) + newer):
        case.hit(rng, hit_time + 4, index % GROUPS, 4)
    case.trigger(window_start + config.pre + 20, window_start + config.pre)
    return case


def raw_edge(name, latency_over, spacing_over, expect_cut, length=4):
    """Triggers on the edge of the raw envelope, or one cycle beyond it."""
    def make(seed):
        rng = random.Random(seed)
        config = top.Config(pre=40, post=40, raw_pre=80, raw_length=length, raw_mask=ALL_RINGS)
        blocks = len(config.rings())
        period = config.length() + top.RAW_BLOCK_PERIOD_EXTRA
        latency = top.RAW_ENVELOPE_LIMIT - config.raw_pre - (blocks - 1) * period + latency_over
        spacing = blocks * period + top.RAW_SPACING_EXTRA + spacing_over
        case = Case(name, config, 3000, expect_uncut=not expect_cut, expect_cut=expect_cut)
        steady_hits(case, rng, 100, 2500, 10)
        for index in range(6):
            trigger_cycle = 1000 + spacing * index
            case.trigger(trigger_cycle + latency, trigger_cycle)
        return case
    return make


CASES = [
    case_peak,
    case_overlap,
    case_trigger_full,
    case_overflow,
    case_wrap,
    case_late,
    case_ready_low,
    case_group_down,
    case_bist,
    case_future,
    case_snapshot_edge,
    case_overwrite_exact,
    raw_edge("raw_envelope", 0, 0, False),
    raw_edge("raw_late", 1, 1, True),
    raw_edge("raw_close", 0, -1, True),
    raw_edge("raw_envelope_long", 0, 0, False, length=16),
]


# checking

def read_output(path):
    words = []
    cycles = []
    searches = []
    counters = {}
    losses = []
    for line in path.read_text().splitlines():
        parts = line.split()
        if parts[0] == "W":
            words.append((int(parts[1], 16), int(parts[2])))
            cycles.append(int(parts[3]))
        elif parts[0] == "S":
            searches.append(tuple(int(part) for part in parts[1:6]))
        elif parts[0] == "C":
            counters[parts[1]] = int(parts[2])
        elif parts[0] == "X":
            losses.append((int(parts[1]), int(parts[2])))
        elif parts[0] == "F":
            counters["bounds"] = counters.get("bounds", 0) + 1
    counters["losses"] = losses
    return words, cycles, searches, counters


def trailer_lag(case, words, cycles, accepted):
    """Largest delay from the earliest search start to the trailer on the link."""
    pre, post = case.config.window()
    trailers = [cycle for (data, _), cycle in zip(words, cycles) if data >> 28 == 1]
    lags = [cycle - (top.absolute_trigger_time(trigger_time, arrival) + post + top.HIT_LATENCY)
            for cycle, (trigger_time, arrival) in zip(trailers, accepted)]
    return max(lags) if lags else 0


def check(case, words, searches, counters, cycles=None):
    errors = []
    frames, blocks, parse_errors = top.parse_words(words)
    errors += parse_errors
    for name in ("lost", "dropped", "accepted", "written"):
        if name not in counters:
            errors.append(f"counter {name} missing, the run did not finish")
    if errors:
        return errors, {}

    # frames in trigger order, dropped triggers skipped
    accepted = []
    position = 0
    for frame in frames:
        while position < len(case.triggers) and case.triggers[position][0] != frame.time:
            position += 1
        if position == len(case.triggers):
            errors.append(f"frame for T={frame.time:04x} matches no trigger in order")
            break
        accepted.append(case.triggers[position])
        position += 1
    for number, (frame, (trigger_time, arrival)) in enumerate(zip(frames, accepted)):
        expected = top.expected_frame(number, trigger_time, case.hits, case.config, arrival)
        errors += [f"frame {number}: {message}" for message in expected.check(frame)]

    # the flag follows the lost hits, except where a burst outran the
    # hit buffer's look-ahead and a removal took a bound
    if case.exact_flag:
        for number, (frame, (trigger_time, arrival), search) in enumerate(zip(frames, accepted, searches)):
            required, allowed = top.flag_bounds(trigger_time, arrival, case.config, counters["losses"],
                                                search[3], search[4])
            if required and not frame.incomplete:
                errors.append(f"frame {number}: not flagged, though a hit at or after its window start was lost")
            if frame.incomplete and not allowed:
                errors.append(f"frame {number}: flagged, though no hit at or after its window start was lost")

    flagged = sum(frame.incomplete for frame in frames)
    if case.expect_complete and flagged:
        errors.append(f"{flagged} frames flagged incomplete")
    if case.expect_flagged and not flagged:
        errors.append("no frame flagged incomplete")

    dropped = counters["dropped"]
    if counters["accepted"] != len(frames):
        errors.append(f"{counters['accepted']} triggers accepted, {len(frames)} frames")
    if len(frames) + dropped != len(case.triggers):
        errors.append(f"{len(frames)} frames and {dropped} drops for {len(case.triggers)} triggers")
    if sum(frame.dropped for frame in frames) != dropped:
        errors.append("dropped counts in the trailers do not add up to the drops")
    if case.expect_drops != (dropped > 0):
        errors.append(f"{dropped} triggers dropped")
    lost = counters["lost"]
    if case.expect_lost != (lost > 0):
        errors.append(f"{lost} hits lost")
    if case.lost_hits and lost != case.lost_hits:
        errors.append(f"{lost} hits lost, expected {case.lost_hits}")

    # raw blocks of accepted triggers, in ring order
    envelope = top.raw_envelope(accepted, case.config)
    expected_blocks = []
    for number, (trigger_time, arrival) in enumerate(accepted):
        for block in top.expected_raw_blocks(number, trigger_time, stub_raw, case.config):
            expected_blocks.append((block, envelope[number]))
    if len(blocks) != len(expected_blocks):
        errors.append(f"{len(blocks)} raw blocks, expected {len(expected_blocks)}")
    cut = 0
    for block, (expected, inside) in zip(blocks, expected_blocks):
        errors += top.check_raw_block(expected, block)
        cut += block.cut
        if block.cut and inside and case.expect_uncut:
            errors.append(f"raw block of trigger {block.number} ring {block.ring} cut inside the envelope")
    if case.expect_cut and not cut:
        errors.append("no raw block cut")

    figures = {}
    if searches:
        figures["search_cycles_max"] = max(search[1] for search in searches)
        figures["search_reads_max"] = max(search[2] for search in searches)
        figures["search_reads_mean"] = round(sum(search[2] for search in searches) / len(searches), 1)
    if cycles and accepted:
        figures["trailer_lag_max"] = trailer_lag(case, words, cycles, accepted)
    if words:
        figures["link_words"] = len(words)
        figures["flagged"] = flagged
        figures["cut_blocks"] = cut
        figures["lost"] = lost
        figures["dropped"] = dropped
        figures["bounds"] = counters.get("bounds", 0)
        figures["losses"] = len(counters["losses"])
    if case.expect_removed and not counters["losses"]:
        errors.append("no hit removed from the hit buffer")
    return errors, figures


def corrupt(words):
    """Flip one bit of the first record's low word."""
    result = list(words)
    for index, (data, last) in enumerate(result):
        if data >> 30 == top.WORD_HIT_LOW:
            result[index] = (data ^ (1 << 14), last)
            break
    return result


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--simulate", required=True, help="simulator command, stimulus and output plusargs follow")
    parser.add_argument("--build", default=str(ROOT / "build" / "hub"))
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--only", nargs="*")
    arguments = parser.parse_args()

    build = Path(arguments.build)
    build.mkdir(parents=True, exist_ok=True)
    passed = 0
    failed = 0
    for make_case in CASES:
        case = make_case(arguments.seed)
        if arguments.only and case.name not in arguments.only:
            continue
        stimulus = build / f"{case.name}.stim"
        output = build / f"{case.name}.out"
        case.write(stimulus)
        if output.exists():
            output.unlink()
        command = shlex.split(arguments.simulate) + [f"+stim={stimulus}", f"+out={output}"]
        run = subprocess.run(command, cwd=ROOT, capture_output=True, text=True)
        log = build / f"{case.name}.log"
        log.write_text(run.stdout + run.stderr)
        if run.returncode != 0 or not output.exists():
            print(f"FAIL {case.name}: simulation failed, see {log}")
            failed += 1
            continue
        words, cycles, searches, counters = read_output(output)
        errors, figures = check(case, words, searches, counters, cycles)
        summary = " ".join(f"{key}={value}" for key, value in figures.items())
        if errors:
            failed += 1
            print(f"FAIL {case.name}: {summary}")
            for message in errors[:20]:
                print(f"  {message}")
        else:
            passed += 1
            print(f"PASS {case.name}: {summary}")

        # the checker must reject a damaged stream
        if case.figure:
            bad_errors, _ = check(case, corrupt(words), searches, counters)
            if bad_errors:
                passed += 1
                print(f"PASS checker_rejects_damage: {bad_errors[0]}")
            else:
                failed += 1
                print("FAIL checker_rejects_damage: a flipped charge bit went unnoticed")
    print(f"{passed} passed, {failed} failed")
    return 1 if failed or not passed else 0


if __name__ == "__main__":
    sys.exit(main())
