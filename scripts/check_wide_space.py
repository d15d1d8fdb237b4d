#!/usr/bin/env python3
"""Space beside wide lines of one metal in a GDS, as the kit's rule TM2.bR states it.

The rule: where at least one of two lines is wider than WIDTH and they run
side by side over more than RUN, they stand at least SPACE apart. The wide
parts of the metal are what remains of it after shrinking by half of WIDTH
and growing back, so that a part exactly WIDTH wide is not wide. Each place
where another shape of the metal faces a wide part closer than SPACE, with a
projected run longer than RUN, is a miss. Shapes of the whole hierarchy are
read flat and merged.

One line per level: PASS or FAIL with the count and the first places. A
missing file, cell or metal fails.
"""

import argparse
import sys

try:
    import klayout.db as kdb
except ImportError:
    sys.exit("FAIL  check_wide_space: the klayout module is missing")


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("--gds", required=True)
    parser.add_argument("--top", required=True, help="cell to check")
    parser.add_argument("--layer", required=True, help="GDS layer/datatype, such as 134/0")
    parser.add_argument("--name", required=True, help="rule name for the report, such as TM2.bR")
    parser.add_argument("--width", type=float, required=True, help="a line wider than this is wide (um)")
    parser.add_argument("--run", type=float, required=True, help="parallel run beyond which the rule applies (um)")
    parser.add_argument("--space", type=float, required=True, help="least space beside a wide line (um)")
    parser.add_argument("--show", type=int, default=5, help="places to print")
    args = parser.parse_args()

    layout = kdb.Layout()
    try:
        layout.read(args.gds)
    except RuntimeError as error:
        sys.exit(f"FAIL  {args.top}: {args.gds} cannot be read ({error})")
    cell = layout.cell(args.top)
    if cell is None:
        sys.exit(f"FAIL  {args.top}: no such cell in {args.gds}")
    number, datatype = (int(part) for part in args.layer.split("/"))
    index = layout.find_layer(number, datatype)
    if index is None:
        sys.exit(f"FAIL  {args.top}: {args.gds} has no layer {args.layer}")

    dbu = layout.dbu
    metal = kdb.Region(cell.begin_shapes_rec(index))
    metal.merge()
    if metal.is_empty():
        sys.exit(f"FAIL  {args.top}: no shape on layer {args.layer}")
    half = round(args.width / 2 / dbu)
    wide = metal.sized(-half).sized(half)
    # Unshielded: the wide parts lie on the metal itself, and a shielded check
    # would take the metal's own edge, which coincides with the wide part's,
    # as a shape between the two lines and report nothing.
    pairs = metal.separation_check(wide, round(args.space / dbu), False, kdb.Region.Projection, None,
                                   round(args.run / dbu) + 1, None, False)
    places = []
    for pair in pairs.each():
        box = pair.bbox()
        first, second = pair.first, pair.second
        run = min(first.length(), second.length()) * dbu
        places.append((box.center().x * dbu, box.center().y * dbu, pair.distance() * dbu, run))
    # each place is found from both lines' side; report it once
    unique = sorted({(round(x, 3), round(y, 3), round(d, 3), round(r, 3)) for x, y, d, r in places})

    summary = (f"{args.name} on {args.layer}: {len(unique)} places closer than {args.space} um beside a line wider "
               f"than {args.width} um over more than {args.run} um, {metal.count()} merged shapes, "
               f"{wide.count()} wide parts")
    if unique:
        print(f"FAIL  {args.top}: {summary}")
        for x, y, distance, run in unique[:args.show]:
            print(f"FAIL  {args.top}: {args.name} at ({x:.2f}, {y:.2f}): space {distance:.2f} um over {run:.2f} um")
        sys.exit(1)
    print(f"PASS  {args.top}: {summary}")


if __name__ == "__main__":
    main()
