"""Table of flat timing over modes and corners; negative slack fails unless the open-items list has flat_timing."""

import argparse
import os
import sys
from pathlib import Path


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("reports", nargs="+", help="one summary line each, from flow/flat_timing.tcl")
    args = parser.parse_args()

    failures = 0
    rows = []
    for path in args.reports:
        text = Path(path).read_text().split()
        if len(text) != 10:
            print(f"FAIL  {path}: cannot read the summary line")
            failures += 1
            continue
        mode, corner = text[0], text[1]
        figures = dict(zip(text[2::2], (float(value) for value in text[3::2])))
        setup, hold = figures["setup_wns_ns"], figures["hold_wns_ns"]
        ok = setup >= 0 and hold >= 0
        failures += 0 if ok else 1
        rows.append(ok)
        print(f"{'PASS' if ok else 'FAIL'}  {mode:8s} {corner:5s} setup {setup:+.3f} ns (TNS {figures['setup_tns_ns']:.2f})"
              f"  hold {hold:+.3f} ns (TNS {figures['hold_tns_ns']:.2f})")

    listed = False
    pending = os.environ.get("CHECK_PENDING")
    if pending:
        listed = any(line.split()[:1] == ["flat_timing"] for line in Path(pending).read_text().splitlines())
    if listed and failures:
        print("OPEN  flat_timing: the failures are listed as flat_timing")
        return 0
    if listed:
        print("FAIL  flat_timing is listed as open but passes: remove the row")
        return 1
    return 1 if failures or not rows else 0


if __name__ == "__main__":
    sys.exit(main())
