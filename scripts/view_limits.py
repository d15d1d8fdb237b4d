#!/usr/bin/env python3
"""Set the input pins' slew limit in a partition's timing view to the slew the top must deliver."""

import argparse
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
import readers


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("view")
    parser.add_argument("--settings", required=True)
    args = parser.parse_args()

    settings = readers.read_settings(args.settings)
    limit = readers.setting_float(settings, "VIEW_INPUT_SLEW")
    static = set(settings.get("VIEW_STATIC_INPUTS", "").split())
    text = Path(args.view).read_text()
    count = 0

    def bound(match):
        nonlocal count
        body = match.group(0)
        if not re.search(r"direction\s*:\s*input\s*;", body) or re.search(r"clock\s*:\s*true", body):
            return body
        if re.match(r"pin\(\"?([^)\"\[]+)", body).group(1) in static:
            return body
        body, found = re.subn(r"max_transition\s*:\s*[\d.]+\s*;", f"max_transition : {limit:.4f};", body, count=1)
        if not found:
            body = re.sub(r"(direction\s*:\s*input\s*;)", rf"\1\n      max_transition : {limit:.4f};", body, count=1)
        count += 1
        return body

    # each pin group up to its first timing group or the pin's end
    text = re.sub(r"pin\(\"?[^)\"]+\"?\)\s*\{[^{}]*", bound, text)
    if count == 0:
        raise SystemExit(f"view_limits: no input pin found in {args.view}")
    Path(args.view).write_text(text)
    print(f"view_limits: {count} input pins of {args.view} limited to {limit} ns")


if __name__ == "__main__":
    main()
