#!/usr/bin/env python3
"""Put each read-data flop of a memory next to its read-data pin, after global placement."""

import argparse
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
import readers  # noqa: E402

ROW_HEIGHT = 3.78
SITE_WIDTH = 0.48


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--settings", required=True)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", action="append", default=[])
    parser.add_argument("--tcl", required=True)
    args = parser.parse_args()

    settings = readers.read_settings(args.settings)
    design = readers.read_def(args.def_file)
    lef = readers.read_lef(args.lef)
    flops = set(settings["SCAN_FLOPS"].split()[1::2])
    halo = float(settings["MACRO_HALO"].split()[1])
    loads, net_of = readers.net_tables(design)

    lines = []
    for macro in sorted(design.components.values(), key=lambda c: readers.natural_key(c.name)):
        master = lef.get(macro.master)
        if master is None or master.kind != "BLOCK" or macro.orient not in ("N", "FS"):
            continue
        stacked = {}
        for pin, box in sorted(master.pin_boxes.items(), key=lambda item: readers.natural_key(item[0])):
            if "DOUT" not in pin or (macro.name, pin) not in net_of:
                continue
            pin_x = macro.x + (box[1] + box[3]) / 2
            net = net_of[(macro.name, pin)]
            for instance, load_pin in readers.reached(design, loads, net_of, net):
                component = design.components.get(instance)
                if load_pin != "D" or component is None or component.master not in flops:
                    continue
                width = lef[component.master].width
                x = round((pin_x - width / 2) / SITE_WIDTH) * SITE_WIDTH
                level = stacked.get(round(x / 20), 0)
                stacked[round(x / 20)] = level + 1
                # the channel lies below an R0 macro and above an MX one
                if macro.orient == "N":
                    y = macro.y - halo - (level + 1) * ROW_HEIGHT
                else:
                    y = macro.y + master.height + halo + level * ROW_HEIGHT
                lines.append(f"place_near_pin {{{instance}}} {x:.3f} {y:.3f}")
    Path(args.tcl).write_text("\n".join(lines) + "\n")
    print(f"read_flops: {len(lines)} read-data flops placed at their pins")


if __name__ == "__main__":
    main()
