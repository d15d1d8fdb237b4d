# Index n is the cycle in which sample n stands on the strip's sample input,
# and every latency here is counted in those cycles.

from dataclasses import dataclass, field, fields

from model.charge_float import to_short_float

TIME_MOD = 1 << 16
SAMPLE_MAX = 4095

# baseline tracker
BASELINE_FRACTION = 7
COUNT_MAX = 1023

# residual line and peak decision
DECISION_DELAY = 12
DEAD_TIME = 6
TEMPLATE_OFFSET = 5
TEMPLATE_TAPS = 64
TEMPLATE_WORDS = 16
TEMPLATE_HOLD = 67
TAP_SHIFT = 14
AMPLITUDE_MAX = 4095

# feature unit
PRE_MAX = 8
POST_MAX = 55
START_AFTER_PREVIOUS = 5
CUT_BEFORE_NEXT = 6
OVERLAP_SPAN = 68
CF_REACH = 8

# record timing
READY_DELAY = 23
OUTPUT_DELAY = 3
RAW_DELAY = 1


@dataclass
class StripConfig:
    enable: int = 1
    template_valid: int = 1
    pedestal: int = 0
    baseline_shift: int = 4
    baseline_threshold: int = 40
    holdoff: int = 8
    freeze_limit: int = 200
    pz_k: int = 0
    peak_threshold: int = 50
    charge_pre: int = 4
    charge_post: int = 20
    cf_fraction: int = 8

    WIDTHS = (
        ("enable", 1),
        ("template_valid", 1),
        ("pedestal", 12),
        ("baseline_shift", 3),
        ("baseline_threshold", 12),
        ("holdoff", 6),
        ("freeze_limit", 10),
        ("pz_k", 8),
        ("peak_threshold", 12),
        ("charge_pre", 4),
        ("charge_post", 6),
        ("cf_fraction", 4),
    )

    def pack(self):
        value = 0
        for name, width in self.WIDTHS:
            value = (value << width) | (getattr(self, name) & ((1 << width) - 1))
        return value

    @classmethod
    def bits(cls):
        return sum(width for _, width in cls.WIDTHS)

    def pre(self):
        return min(self.charge_pre, PRE_MAX)

    def post(self):
        return min(self.charge_post, POST_MAX)


@dataclass
class StripHit:
    time_coarse: int
    time_fine: int
    charge: int
    amplitude: int
    overlap_early: int
    overlap_late: int
    flag_saturated: int
    flag_third_template: int
    flag_window_truncated: int
    flag_template_invalid: int
    peak: int = field(default=0, compare=False)
    valid_cycle: int = field(default=0, compare=False)
    charge_sum: int = field(default=0, compare=False)

    WIDTHS = (
        ("time_coarse", 16),
        ("time_fine", 6),
        ("charge", 16),
        ("amplitude", 12),
        ("overlap_early", 1),
        ("overlap_late", 1),
        ("flag_saturated", 1),
        ("flag_third_template", 1),
        ("flag_window_truncated", 1),
        ("flag_template_invalid", 1),
    )

    def pack(self):
        value = 0
        for name, width in self.WIDTHS:
            value = (value << width) | (getattr(self, name) & ((1 << width) - 1))
        return value

    def as_dict(self):
        return {f.name: getattr(self, f.name) for f in fields(self)}


def signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def words_to_taps(words):
    taps = [[0] * TEMPLATE_TAPS for _ in range(4)]
    for phase in range(4):
        for tap in range(TEMPLATE_TAPS):
            word = words[phase * TEMPLATE_WORDS + tap // 4]
            taps[phase][tap] = signed(word >> (16 * (tap % 4)), 16)
    return taps


def taps_to_words(taps):
    words = [0] * (4 * TEMPLATE_WORDS)
    for phase in range(4):
        for tap in range(TEMPLATE_TAPS):
            address = phase * TEMPLATE_WORDS + tap // 4
            words[address] |= (taps[phase][tap] & 0xFFFF) << (16 * (tap % 4))
    return words


def correction(amplitude, tap):
    return (amplitude * tap + (1 << (TAP_SHIFT - 1))) >> TAP_SHIFT


def peak_phase(left, centre, right):
    difference = right - left
    curvature = 2 * centre - left - right
    if 2 * difference < -curvature:
        return 0
    if difference < 0:
        return 1
    if 2 * difference < curvature:
        return 2
    return 3


@dataclass
class Peak:
    index: int
    amplitude: int
    phase: int
    subtracted: bool
    residual: int


class StripModel:
    def __init__(self, config, templates):
        self.config = config
        if len(templates) == 4 * TEMPLATE_WORDS:
            self.taps = words_to_taps(templates)
        else:
            self.taps = [list(phase) for phase in templates]

    def run(self, samples, first_time, enable=None, template_valid=None):
        # hits inside the run in output order, raw (sample, flags) per sample
        config = self.config
        count = len(samples)
        if enable is None:
            enable = [config.enable] * count
        if template_valid is None:
            template_valid = [config.template_valid] * count
        running = [int(enable[n] and template_valid[n]) for n in range(count)]

        over, corrected = self.front_end(samples, enable)
        deconvolved = self.pole_zero(corrected)
        pulse_running = [int(running[n] and n > 0 and running[n - 1]) for n in range(count)]

        residual, peaks = self.split(deconvolved, pulse_running)
        hits = self.features(samples, first_time, residual, peaks, pulse_running, template_valid)
        hits = [hit for hit in hits if hit.valid_cycle < count]

        raw = []
        for n in range(count):
            flags = (running[n] << 2) | (over[n] << 1) | int(samples[n] == SAMPLE_MAX)
            raw.append((samples[n], flags))
        return hits, raw

    def front_end(self, samples, enable):
        config = self.config
        pedestal = config.pedestal << BASELINE_FRACTION
        baseline = 0
        hold = 0
        run_count = 0
        previous_enable = 0
        over = []
        corrected = []
        for n, sample in enumerate(samples):
            # this sample's comparison, registered with it
            reference = baseline if previous_enable else pedestal
            over.append(int(sample - (reference >> BASELINE_FRACTION) > config.baseline_threshold))

            # the previous sample leaves corrected by the baseline before its own update
            if n > 0:
                corrected.append(samples[n - 1] - self.rounded(baseline))

            # update with the previous sample and its registered comparison
            if previous_enable:
                previous_over = over[n - 1]
                run_count = min(run_count + 1, COUNT_MAX) if previous_over else 0
                recovering = previous_over and run_count > config.freeze_limit
                frozen = not recovering and (previous_over or hold > 0)
                hold = config.holdoff if previous_over else max(hold - 1, 0)
                if not frozen:
                    scaled = (samples[n - 1] << BASELINE_FRACTION) >> config.baseline_shift
                    baseline = baseline - (baseline >> config.baseline_shift) + scaled
            else:
                baseline = pedestal
                hold = 0
                run_count = 0
            previous_enable = enable[n]
        if samples:
            corrected.append(samples[-1] - self.rounded(baseline))
        return over, corrected

    @staticmethod
    def rounded(baseline):
        return (baseline + (1 << (BASELINE_FRACTION - 1))) >> BASELINE_FRACTION

    def pole_zero(self, corrected):
        k = self.config.pz_k
        result = []
        previous = 0
        for value in corrected:
            result.append(value - ((k * previous + 128) >> 8))
            previous = value
        return result

    def split(self, deconvolved, pulse_running):
        config = self.config
        count = len(deconvolved)
        line = list(deconvolved) + [0] * (TEMPLATE_OFFSET + TEMPLATE_TAPS + 2)
        peaks = []
        subtracted = []
        last_peak = None
        for j in range(1, count - 1):
            if not (pulse_running[j - 1] and pulse_running[j] and pulse_running[j + 1]):
                continue
            if last_peak is not None and j - last_peak < DEAD_TIME:
                continue
            left, centre, right = line[j - 1], line[j], line[j + 1]
            if not (centre > config.peak_threshold and centre > left and centre >= right):
                continue
            amplitude = min(centre, AMPLITUDE_MAX)
            phase = peak_phase(left, centre, right)
            active = [p for p in subtracted if j - p < TEMPLATE_HOLD]
            take = len(active) < 3
            peaks.append(Peak(j, amplitude, phase, take, centre))
            last_peak = j
            if take:
                subtracted.append(j)
                taps = self.taps[phase]
                for tap in range(TEMPLATE_TAPS):
                    line[j + TEMPLATE_OFFSET + tap] -= correction(amplitude, taps[tap])
        for p in peaks:
            p.own = [correction(p.amplitude, tap) for tap in self.taps[p.phase]] if p.subtracted else None
        return line, peaks

    def features(self, samples, first_time, residual, peaks, pulse_running, template_valid):
        config = self.config
        pre = config.pre()
        post = config.post()
        count = len(samples)

        def running(n):
            return 0 <= n < count and pulse_running[n]

        records = []
        for number, peak in enumerate(peaks):
            p = peak.index
            previous = peaks[number - 1].index if number > 0 else None
            following = peaks[number + 1].index if number + 1 < len(peaks) else None

            # measured span
            start = p - pre
            if previous is not None:
                start = max(start, previous + START_AFTER_PREVIOUS)
            end = p + post
            if following is not None:
                end = min(end, following - CUT_BEFORE_NEXT)
            span = range(start, end + 1)
            measured = sum(residual[n] for n in span if running(n))
            own = 0
            if peak.subtracted:
                own = sum(peak.own[tap] for tap in range(post - TEMPLATE_OFFSET + 1))
            charge_sum = measured + own

            # constant-fraction time on the leading edge
            level = config.cf_fraction * peak.amplitude
            lowest = p - CF_REACH
            if previous is not None:
                lowest = max(lowest, previous + START_AFTER_PREVIOUS)
            fine = 0
            for k in range(p - 1, lowest - 1, -1):
                if not running(k):
                    break
                if 16 * residual[k] <= level:
                    fine = (4 * (level - 16 * residual[k])) // (residual[k + 1] - residual[k])
                    break

            truncated = start > p - pre or any(not running(n) for n in span)
            saturated = any(running(n) and samples[n] == SAMPLE_MAX for n in span)
            hit = StripHit(
                time_coarse=(first_time + p) % TIME_MOD,
                time_fine=fine,
                charge=to_short_float(charge_sum),
                amplitude=peak.amplitude,
                overlap_early=int(previous is not None and p - previous <= OVERLAP_SPAN),
                overlap_late=int(following is not None and following - CUT_BEFORE_NEXT < p + post),
                flag_saturated=int(saturated),
                flag_third_template=int(not peak.subtracted),
                flag_window_truncated=int(truncated),
                flag_template_invalid=0,
                peak=p,
                charge_sum=charge_sum,
            )
            ready = (p + post if peak.subtracted else end) + READY_DELAY
            records.append((ready, p, hit))

        # one record a cycle; the earlier peak goes first
        records.sort(key=lambda item: (item[0], item[1]))
        hits = []
        last = None
        for ready, p, hit in records:
            cycle = ready if last is None else max(ready, last + 1)
            last = cycle
            hit.valid_cycle = cycle + OUTPUT_DELAY
            # template_valid while the peak's template and record are in use
            in_use = range(p + DECISION_DELAY - 1, min(cycle, count))
            hit.flag_template_invalid = int(any(not template_valid[n] for n in in_use))
            hits.append(hit)
        return hits
