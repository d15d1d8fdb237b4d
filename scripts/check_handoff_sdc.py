#!/usr/bin/env python3
"""Handed-over constraints against the project's own: the same worst slacks in each level, mode and corner."""

import argparse
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
import check_items as items  # noqa: E402

# setup is judged at the slow corner and hold at the fast one
FIGURES = {
    "slow": ("setup", "input_setup", "output_setup"),
    "fast": ("hold", "input_hold", "output_hold"),
}


def read_summary(path):
    words = Path(path).read_text().split()
    if len(words) != 16:
        raise ValueError(f"{path}: expected 16 words, found {len(words)}")
    level, mode, corner, constraints = words[:4]
    return (level, mode, corner), constraints, dict(zip(words[4::2], words[5::2]))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("summaries", nargs="+", help="one line a session, from flow/handoff_timing.tcl")
    parser.add_argument("--tolerance", type=float, required=True, help="largest difference in ns")
    args = parser.parse_args()

    def body(report):
        sessions = {}
        for path in args.summaries:
            key, constraints, figures = read_summary(path)
            sessions.setdefault(key, {})[constraints] = figures

        for key in sorted(sessions):
            level, mode, corner = key
            pair = sessions[key]
            if set(pair) != {"own", "handed"}:
                report.item(False, f"{level} {mode} {corner}: sessions {' and '.join(sorted(pair))}, "
                            "expected own and handed")
                continue
            if corner not in FIGURES:
                report.item(False, f"{level} {mode} {corner}: no figures are judged at this corner")
                continue
            for name in FIGURES[corner]:
                own, handed = pair["own"].get(name, "none"), pair["handed"].get(name, "none")
                if "none" in (own, handed):
                    report.item(False, f"{level} {mode} {corner} {name}: own {own}, handed {handed} (a figure is missing)")
                    continue
                difference = float(handed) - float(own)
                report.item(abs(difference) <= args.tolerance,
                            f"{level} {mode} {corner} {name}: handed {float(handed):+.4f} ns against own "
                            f"{float(own):+.4f} ns ({difference * 1000:+.1f} ps, at most {args.tolerance * 1000:g})")

    items.run("handoff_sdc", body)


if __name__ == "__main__":
    main()
