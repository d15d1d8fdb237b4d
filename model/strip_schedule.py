# Replays the strip's read port cycle by cycle for lists of peak decisions,
# and reports late template words and the longest run of read cycles, which
# bounds the wait of a template write.

import argparse
import itertools
import random
import sys

from model.strip import TEMPLATE_HOLD, TEMPLATE_WORDS

SLOTS = 3
PREFETCH = 3


def deadline(decision, word):
    return decision + 1 if word == 0 else decision + 4 * word - 1


def replay(decisions, prefetch=PREFETCH):
    slots = [None] * SLOTS
    held = []
    late = 0
    longest = 0
    busy = 0
    pending = set(decisions)
    end = max(decisions) + 80 if decisions else 0
    for cycle in range(end):
        if cycle in pending:
            held = [d for d in held if cycle - d < TEMPLATE_HOLD]
            if len(held) < SLOTS:
                held.append(cycle)
                free = [index for index, slot in enumerate(slots) if slot is None or cycle - slot["decision"] >= TEMPLATE_HOLD]
                slots[free[0]] = {"decision": cycle, "word": 0, "last": None}

        choice = None
        for index, slot in enumerate(slots):
            if slot and slot["word"] == 0 and slot["decision"] + 1 == cycle:
                choice = index
        if choice is None:
            best = None
            for index, slot in enumerate(slots):
                if slot is None or not 1 <= slot["word"] < TEMPLATE_WORDS:
                    continue
                due = deadline(slot["decision"], slot["word"])
                if cycle >= due - prefetch and slot["last"] < cycle and (best is None or due < best[0]):
                    best = (due, index)
            if best:
                choice = best[1]

        if choice is None:
            busy = 0
        else:
            slot = slots[choice]
            if cycle > deadline(slot["decision"], slot["word"]):
                late += 1
            slot["last"] = cycle
            slot["word"] += 1
            busy += 1
            longest = max(longest, busy)

        for slot in slots:
            if slot and 1 <= slot["word"] < TEMPLATE_WORDS and cycle > deadline(slot["decision"], slot["word"]):
                late += 1
                slot["word"] += 1
    return late, longest


def main():
    parser = argparse.ArgumentParser(description="template read schedule check of a strip")
    parser.add_argument("--prefetch", type=int, default=PREFETCH)
    parser.add_argument("--trains", type=int, default=300)
    parser.add_argument("--longest", type=int, default=10, help="longest read run that the specification states")
    args = parser.parse_args()

    late_total = 0
    longest = 0
    for spacings in itertools.product(range(6, 31), repeat=3):
        decisions = [10]
        for spacing in spacings:
            decisions.append(decisions[-1] + spacing)
        late, run = replay(decisions, args.prefetch)
        late_total += late
        longest = max(longest, run)

    generator = random.Random(1)
    for _ in range(args.trains):
        choices = generator.choice([[6, 7, 8], [6, 8, 12, 16], list(range(6, 17)), [8, 12, 16, 20, 24], list(range(6, 70))])
        decisions = [10]
        while decisions[-1] < 3000:
            decisions.append(decisions[-1] + generator.choice(choices))
        late, run = replay(decisions, args.prefetch)
        late_total += late
        longest = max(longest, run)

    print(f"prefetch {args.prefetch}: {late_total} late words, longest read run {longest} cycles")
    if late_total or longest > args.longest:
        print("SCHEDULE FAIL")
        return 1
    print("SCHEDULE PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
