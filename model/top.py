"""Untimed reference model of the readout hub.

Covers hit merge, hit buffer, trigger matching, raw blocks and framing. The
content of every frame and raw block is bit-exact. What depends on timing
(trigger drops, the incomplete flag and cut raw blocks) is given as a rule
that a received frame or block must satisfy.
"""

import re
from dataclasses import dataclass, field, fields
from pathlib import Path


def package_value(name):
    """An integer parameter of the RTL package, so that the model follows its sizing."""
    text = (Path(__file__).resolve().parents[1] / "rtl" / "noatak_pkg.sv").read_text()
    match = re.search(r"localparam\s+int\s+%s\s*=\s*(\d+)\s*;" % name, text)
    if match is None:
        raise ValueError(f"{name} is not a plain number in the RTL package")
    return int(match.group(1))


TIME_MOD = 1 << 16
HIT_LATENCY = 128
WINDOW_LIMIT = 512
RAW_LENGTH_LIMIT = 16

# channel = group x STRIPS + strip; ring buffer r holds channels 2r and 2r + 1
GROUPS = package_value("GROUPS")
STRIPS = package_value("STRIPS")
CHANNELS = GROUPS * STRIPS
RINGS_PER_GROUP = (STRIPS + 1) // 2
RINGS = GROUPS * RINGS_PER_GROUP

WORD_CONTROL = 0
WORD_HIT_HIGH = 1
WORD_HIT_LOW = 2
WORD_RAW = 3

CTRL_FRAME_HEADER = 0
CTRL_FRAME_TRAILER = 1
CTRL_RAW_HEADER = 2

# raw block timing in cycles: requests stand on the group's ports W + 6
# apart, the first one at a + 5 or at S + W + 2, whichever is later, and
# a block is whole when its request stands there by S + 255
RAW_BLOCK_PERIOD_EXTRA = 6
RAW_TRIGGER_DELAY = 5
RAW_WRITE_DELAY = 2
RAW_AGE_LIMIT = 255
RAW_ENVELOPE_LIMIT = RAW_AGE_LIMIT - RAW_TRIGGER_DELAY
RAW_SPACING_EXTRA = 3


@dataclass(frozen=True)
class StripHit:
    """strip_hit_t of the RTL package, field for field."""

    time_coarse: int
    time_fine: int = 0
    charge: int = 0
    amplitude: int = 0
    overlap_early: int = 0
    overlap_late: int = 0
    flag_saturated: int = 0
    flag_third_template: int = 0
    flag_window_truncated: int = 0
    flag_template_invalid: int = 0

    @classmethod
    def from_any(cls, hit):
        if isinstance(hit, cls):
            return hit
        if isinstance(hit, dict):
            return cls(**{f.name: int(hit.get(f.name, 0)) for f in fields(cls)})
        return cls(**{f.name: int(getattr(hit, f.name, 0)) for f in fields(cls)})


@dataclass(frozen=True)
class Config:
    pre: int = 128
    post: int = 128
    raw_pre: int = 0
    raw_length: int = 0
    raw_mask: int = 0

    def window(self):
        """pre and post as the hub applies them."""
        pre = self.pre & 0x1FF
        post = self.post & 0x3FF
        if pre + post > WINDOW_LIMIT:
            post = WINDOW_LIMIT - pre
        return pre, post

    def length(self):
        return min(self.raw_length & 0x1F, RAW_LENGTH_LIMIT)

    def rings(self):
        if self.length() == 0:
            return []
        return [ring for ring in range(RINGS) if (self.raw_mask >> ring) & 1]


@dataclass
class ExpectedFrame:
    number: int
    time: int
    header: int
    records: set

    def check(self, frame):
        """Errors of a received frame against this one (empty when it matches).

        A frame without the incomplete flag holds exactly the expected
        records. A flagged frame holds a subset of them.
        """
        errors = []
        if frame.header != self.header:
            errors.append(f"header {frame.header:08x}, expected {self.header:08x}")
        if frame.number != self.number:
            errors.append(f"trailer number {frame.number}, expected {self.number}")
        received = list(frame.records)
        if len(set(received)) != len(received):
            errors.append("a record appears twice")
        if frame.count != len(received):
            errors.append(f"record count {frame.count}, {len(received)} records sent")
        unexpected = set(received) - self.records
        if unexpected:
            errors.append(f"{len(unexpected)} records outside the window")
        missing = self.records - set(received)
        if missing and not frame.incomplete:
            errors.append(f"{len(missing)} records missing from a complete frame")
        return errors


@dataclass
class Frame:
    header: int
    number: int
    time: int
    records: list = field(default_factory=list)
    incomplete: int = 0
    dropped: int = 0
    count: int = 0


@dataclass
class RawBlock:
    header: int
    number: int
    ring: int
    cut: int
    first_time: int
    words: list = field(default_factory=list)


def time_wrap(value):
    return value % TIME_MOD


def pack_record(channel, hit):
    """A hit record as its high and low link words."""
    hit = StripHit.from_any(hit)
    high = (WORD_HIT_HIGH << 30) | ((channel & 0xF) << 26) | ((hit.time_coarse & 0xFFFF) << 10)
    high |= (hit.time_fine & 0x3F) << 4
    high |= (hit.flag_saturated & 1) << 3
    high |= (hit.flag_third_template & 1) << 2
    high |= (hit.flag_window_truncated & 1) << 1
    high |= hit.flag_template_invalid & 1
    low = (WORD_HIT_LOW << 30) | ((hit.charge & 0xFFFF) << 14) | ((hit.amplitude & 0xFFF) << 2)
    low |= (hit.overlap_early & 1) << 1
    low |= hit.overlap_late & 1
    return high, low


def unpack_record(high, low):
    """The channel and StripHit of a record's two link words."""
    if high >> 30 != WORD_HIT_HIGH or low >> 30 != WORD_HIT_LOW:
        raise ValueError(f"not a hit record: {high:08x} {low:08x}")
    hit = StripHit(
        time_coarse=(high >> 10) & 0xFFFF,
        time_fine=(high >> 4) & 0x3F,
        charge=(low >> 14) & 0xFFFF,
        amplitude=(low >> 2) & 0xFFF,
        overlap_early=(low >> 1) & 1,
        overlap_late=low & 1,
        flag_saturated=(high >> 3) & 1,
        flag_third_template=(high >> 2) & 1,
        flag_window_truncated=(high >> 1) & 1,
        flag_template_invalid=high & 1,
    )
    return (high >> 26) & 0xF, hit


def frame_header(number, time):
    return (WORD_CONTROL << 30) | (CTRL_FRAME_HEADER << 28) | ((number & 0xFF) << 20) | (time & 0xFFFF)


def frame_trailer(number, incomplete, dropped, count):
    word = (WORD_CONTROL << 30) | (CTRL_FRAME_TRAILER << 28) | ((number & 0xFF) << 20)
    return word | ((incomplete & 1) << 19) | ((dropped & 0xFF) << 11) | (count & 0x1FF)


def raw_header(number, ring, cut, first_time):
    word = (WORD_CONTROL << 30) | (CTRL_RAW_HEADER << 28) | ((number & 0xFF) << 20)
    return word | ((ring & 7) << 17) | ((cut & 1) << 16) | (first_time & 0xFFFF)


def raw_word(even, odd):
    """A raw word from (sample, flags) of the even and the odd strip.

    flags is the 3-bit raw_flags_t: enabled, over threshold, saturated.
    """
    even_sample, even_flags = even
    odd_sample, odd_flags = odd
    word = (WORD_RAW << 30) | ((even_flags & 7) << 27) | ((even_sample & 0xFFF) << 15)
    return word | ((odd_flags & 7) << 12) | (odd_sample & 0xFFF)


def in_window(hit_time, trigger_time, config):
    pre, post = config.window()
    return time_wrap(hit_time - (trigger_time - pre)) < pre + post


def absolute_trigger_time(trigger_time, arrival):
    """The cycle of trigger time T, taken as the one nearest to its arrival."""
    return arrival - (time_wrap(arrival - trigger_time + TIME_MOD // 2) - TIME_MOD // 2)


def expected_frame(number, trigger_time, hits, config, arrival=None):
    """The frame of accepted trigger `number` at time `trigger_time`.

    hits maps each channel (0 to CHANNELS - 1) to its strip hits. A hit is a StripHit,
    or a pair (cycle, StripHit) that also gives the absolute cycle of its
    coarse time. With pairs and the trigger's arrival cycle, a hit matches
    only in its own turn of the time stamp, as the hit buffer retires
    entries long before the time stamp wraps. Every hit in the window is
    expected once, in any order.
    """
    pre, post = config.window()
    records = set()
    for channel, channel_hits in hits.items():
        for item in channel_hits:
            if isinstance(item, tuple):
                cycle, hit = item[0], StripHit.from_any(item[1])
                if arrival is None:
                    raise ValueError("hits with cycles need the trigger's arrival")
                start = absolute_trigger_time(trigger_time, arrival) - pre
                matched = start <= cycle < start + pre + post
            else:
                hit = StripHit.from_any(item)
                matched = in_window(hit.time_coarse, trigger_time, config)
            if matched:
                records.add(pack_record(channel, hit))
    return ExpectedFrame(number & 0xFF, trigger_time & 0xFFFF, frame_header(number, trigger_time), records)


def absolute_time(time_value, cycle):
    """The latest cycle at or before `cycle` whose time stamp is `time_value`."""
    return cycle - time_wrap(cycle - time_value)


def flag_bounds(trigger_time, arrival, config, losses, search_start, search_end):
    """Whether the frame of a trigger must carry the incomplete flag, and whether it may.

    losses is a list of (time, cycle) of every hit the hub lost, with the
    hit's own 16-bit time and the cycle of the loss. A hit lost by the start
    of the frame's search with a time at or after the window start S must
    set the flag. One lost after the start and by the end of the search may
    set it, as may a hit lost after the window end, since the hub keeps only
    the latest loss. A trigger dated in the future must be flagged.
    """
    pre, _ = config.window()
    trigger = absolute_trigger_time(trigger_time, arrival)
    if trigger > arrival:
        return True, True
    start = trigger - pre
    late_enough = [cycle for time_value, cycle in losses if absolute_time(time_value, cycle) >= start]
    return any(cycle <= search_start for cycle in late_enough), any(cycle <= search_end for cycle in late_enough)


def expected_raw_blocks(number, trigger_time, raw, config):
    """Header and words of each raw block of one trigger, uncut.

    raw(channel, time) gives (sample, flags) of that channel at that time.
    """
    blocks = []
    first_time = time_wrap(trigger_time - config.raw_pre)
    for ring in config.rings():
        words = []
        for index in range(config.length()):
            sample_time = time_wrap(first_time + index)
            words.append(raw_word(raw(2 * ring, sample_time), raw(2 * ring + 1, sample_time)))
        blocks.append(RawBlock(raw_header(number, ring, 0, first_time), number & 0xFF, ring, 0, first_time, words))
    return blocks


def check_raw_block(expected, block):
    """Errors of a received raw block against the uncut one.

    A cut block carries the leading words of the expected block, fewer than
    all of them.
    """
    errors = []
    if (block.number, block.ring, block.first_time) != (expected.number, expected.ring, expected.first_time):
        errors.append(f"raw header {block.header:08x}, expected {expected.header:08x}")
    if block.cut:
        if len(block.words) >= len(expected.words) or block.words != expected.words[: len(block.words)]:
            errors.append(f"cut block of ring {block.ring} is not a leading part of the window")
    elif block.words != expected.words:
        errors.append(f"raw words of ring {block.ring} differ")
    return errors


def raw_envelope(triggers, config):
    """Whether each raw block is inside the loss-free envelope.

    triggers is a list of (T, arrival cycle) in arrival order. Returns one
    list for each trigger with a flag for each of its blocks, in ring order.
    A trigger waits until the previous one has closed its last block, and
    its requests then start no earlier than its window is written.
    """
    blocks = len(config.rings())
    period = config.length() + RAW_BLOCK_PERIOD_EXTRA
    result = []
    free = None
    for trigger_time, arrival in triggers:
        if blocks == 0:
            result.append([])
            continue
        start = trigger_time - config.raw_pre
        first = max(arrival + RAW_TRIGGER_DELAY, start + config.length() + RAW_WRITE_DELAY)
        if free is not None:
            first = max(first, free)
        result.append([first + index * period <= start + RAW_AGE_LIMIT for index in range(blocks)])
        free = first + blocks * period + RAW_SPACING_EXTRA
    return result


def parse_words(words):
    """Split a link word stream into frames and raw blocks.

    words is a list of (data, last). Raw blocks may stand between the
    records of a frame. Returns (frames, blocks, errors).
    """
    frames = []
    blocks = []
    errors = []
    frame = None
    block = None
    pending_high = None
    for position, (data, last) in enumerate(words):
        kind = data >> 30
        if block is not None:
            if kind != WORD_RAW:
                errors.append(f"word {position}: {data:08x} inside a raw block")
            block.words.append(data)
            if last:
                blocks.append(block)
                block = None
            continue
        if kind == WORD_CONTROL:
            control = (data >> 28) & 3
            if pending_high is not None:
                errors.append(f"word {position}: control word inside a hit record")
            if control == CTRL_RAW_HEADER:
                block = RawBlock(data, (data >> 20) & 0xFF, (data >> 17) & 7, (data >> 16) & 1, data & 0xFFFF)
                if last:
                    blocks.append(block)
                    block = None
            elif control == CTRL_FRAME_HEADER:
                if frame is not None:
                    errors.append(f"word {position}: header inside a frame")
                frame = Frame(data, (data >> 20) & 0xFF, data & 0xFFFF)
                if last:
                    errors.append(f"word {position}: ro_last on a frame header")
            elif control == CTRL_FRAME_TRAILER:
                if frame is None:
                    errors.append(f"word {position}: trailer outside a frame")
                    continue
                if not last:
                    errors.append(f"word {position}: trailer without ro_last")
                if (data >> 20) & 0xFF != frame.number:
                    errors.append(f"word {position}: trailer number differs from its header")
                frame.incomplete = (data >> 19) & 1
                frame.dropped = (data >> 11) & 0xFF
                frame.count = data & 0x1FF
                frames.append(frame)
                frame = None
            else:
                errors.append(f"word {position}: unknown control word {data:08x}")
        elif kind == WORD_HIT_HIGH:
            if frame is None or pending_high is not None:
                errors.append(f"word {position}: high word out of place")
            pending_high = data
        elif kind == WORD_HIT_LOW:
            if frame is None or pending_high is None:
                errors.append(f"word {position}: low word out of place")
            else:
                frame.records.append((pending_high, data))
            pending_high = None
        else:
            errors.append(f"word {position}: raw word outside a raw block")
        if last and kind != WORD_CONTROL:
            errors.append(f"word {position}: ro_last inside a frame")
    if frame is not None or block is not None:
        errors.append("stream ends inside a frame or block")
    return frames, blocks, errors
