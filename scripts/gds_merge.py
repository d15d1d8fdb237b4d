"""Streams a routed DEF to GDS and puts the cells' own layouts in place of their abstracts."""

import argparse
import re
import sys

import klayout.db as db


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", action="append", default=[], help="technology LEF first")
    parser.add_argument("--map", required=True, help="LEF/DEF layer map of the kit")
    parser.add_argument("--gds", action="append", default=[], help="layouts of cells, macros and blocks")
    parser.add_argument("--allow-empty", default="", help="regular expression of cells that may have no layout")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    options = db.LoadLayoutOptions()
    lefdef = options.lefdef_config
    lefdef.map_file = args.map
    lefdef.lef_files = args.lef
    lefdef.read_lef_with_def = False
    lefdef.dbu = 0.001
    layout = db.Layout()
    layout.read(args.def_file, options)
    top = layout.top_cell()

    # cell layouts by name, the first file that holds a name wins
    sources = {}
    libraries = []
    for path in args.gds:
        library = db.Layout()
        library.read(path)
        libraries.append(library)
        for cell in library.each_cell():
            sources.setdefault(cell.name, cell)

    # cells that stand for LEF macros need a layout; vias drawn by the reader have theirs
    macros = set()
    for path in args.lef:
        with open(path) as lef:
            macros.update(line.split()[1] for line in lef if line.startswith("MACRO "))
    used = {layout.cell(index).name for index in top.each_child_cell()}
    missing = []
    for name in sorted(used & macros):
        target = layout.cell(name)
        source = sources.get(name)
        if source is None:
            missing.append(name)
            continue
        target.clear()
        target.copy_tree(source)

    pattern = re.compile(args.allow_empty) if args.allow_empty else None
    missing = [name for name in missing if not (pattern and pattern.fullmatch(name))]
    if missing:
        print("FAIL  no layout for " + ", ".join(missing))
        return 1

    layout.write(args.out)
    print(f"wrote {args.out}: {len(used & macros)} cell kinds, top {top.name}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
