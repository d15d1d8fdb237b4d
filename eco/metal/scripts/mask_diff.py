#!/usr/bin/env python3
"""Two layouts of one level compared layer by layer on the flattened top cell,
giving the layers that differ and so the masks to make again. A layer is
proven equal from the hierarchy when every cell that draws on it and every
placement of those cells match; any other layer is compared by a hierarchical
XOR, and text layers by their strings and places. Routing metal and via
layers may differ; any other layer that differs fails the comparison."""

import argparse
import json
import re
import sys
import time
import xml.etree.ElementTree as ElementTree
from collections import Counter

import klayout.db as db

ROUTING = {f"Metal{n}" for n in range(1, 6)} | {f"Via{n}" for n in range(1, 5)} | {
    "TopMetal1", "TopMetal2", "TopVia1", "TopVia2"}


class CompareError(Exception):
    pass


def read_layer_names(path):
    names = {}
    try:
        root = ElementTree.parse(path).getroot()
    except (OSError, ElementTree.ParseError) as error:
        raise CompareError(f"cannot read layer properties {path}: {error}")
    for entry in root.iter("properties"):
        name = (entry.findtext("name") or "").strip()
        match = re.search(r"(\d+)/(\d+)", entry.findtext("source") or "")
        if name and match:
            names.setdefault((int(match.group(1)), int(match.group(2))), name.split()[0])
    if not names:
        raise CompareError(f"no layers named in {path}")
    return names


def read_layout(path, top_name):
    layout = db.Layout()
    try:
        layout.read(path)
    except RuntimeError as error:
        raise CompareError(f"cannot read {path}: {error}")
    if not layout.has_cell(top_name):
        raise CompareError(f"{path} has no cell {top_name}")
    return layout


class Side:
    """One layout seen from its top cell."""

    def __init__(self, path, top_name):
        self.path = path
        self.layout = read_layout(path, top_name)
        self.top = self.layout.cell(top_name)
        self.layers = {}
        for index in self.layout.layer_indexes():
            info = self.layout.get_info(index)
            self.layers[(info.layer, info.datatype)] = index

        called = set(self.top.called_cells()) | {self.top.cell_index()}
        self.cells = {self.layout.cell(index).name: self.layout.cell(index)
                      for index in called}

        # placements of each child by parent, and how often each cell is placed in the top
        self.placements = {}
        self.multiplicity = {self.top.cell_index(): 1}
        for index in self.layout.each_cell_top_down():
            if index not in called:
                continue
            cell = self.layout.cell(index)
            count = self.multiplicity.get(index, 0)
            children = {}
            for instance in cell.each_inst():
                array = instance.cell_inst
                child = instance.cell_index
                self.multiplicity[child] = self.multiplicity.get(child, 0) + count * array.size()
                trans = array.cplx_trans
                key = (trans.disp.x, trans.disp.y, trans.angle, trans.is_mirror(), trans.mag,
                       array.a.x, array.a.y, array.b.x, array.b.y, array.na, array.nb)
                children.setdefault(self.layout.cell(child).name, []).append(key)
            self.placements[cell.name] = {name: sorted(keys) for name, keys in children.items()}

    def flat_count(self, index):
        if index is None:
            return 0
        return sum(self.layout.cell(cell).shapes(index).size() * count
                   for cell, count in self.multiplicity.items())

    def carriers(self, index):
        """Names of the cells under the top with shapes on a layer, in them or below."""
        found = set()
        if index is None:
            return found
        for cell_index in self.layout.each_cell_bottom_up():
            cell = self.layout.cell(cell_index)
            if cell.name not in self.cells:
                continue
            if not cell.shapes(index).is_empty() or any(
                    self.layout.cell(child).name in found for child in cell.each_child_cell()):
                found.add(cell.name)
        return found

    def flat_texts(self, index):
        texts = Counter()
        if index is None:
            return texts
        shapes = self.top.begin_shapes_rec(index)
        shapes.shape_flags = db.Shapes.STexts
        while not shapes.at_end():
            text = shapes.shape().text.transformed(shapes.trans())
            texts[(text.string, text.x, text.y)] += 1
            shapes.next()
        return texts


def own_texts(cell, index):
    if index is None:
        return Counter()
    return Counter((shape.text.string, str(shape.text.trans))
                   for shape in cell.shapes(index).each(db.Shapes.STexts))


def own_region(cell, index):
    if index is None:
        return db.Region()
    return db.Region(cell.shapes(index))


def equal_in_hierarchy(old, new, key):
    """True when the cells and placements under both tops draw the same on a layer.
    False means only that the hierarchy could not prove it."""
    old_index = old.layers.get(key)
    new_index = new.layers.get(key)
    old_carriers = old.carriers(old_index)
    new_carriers = new.carriers(new_index)
    if old_carriers != new_carriers:
        return False
    for name in old_carriers:
        old_cell = old.cells[name]
        new_cell = new.cells[name]
        if not (own_region(old_cell, old_index) ^ own_region(new_cell, new_index)).is_empty():
            return False
        if own_texts(old_cell, old_index) != own_texts(new_cell, new_index):
            return False
        old_children = old.placements.get(name, {})
        new_children = new.placements.get(name, {})
        for child in old_carriers:
            if old_children.get(child) != new_children.get(child):
                return False
    return True


def compare_layer(old, new, key, store):
    old_index = old.layers.get(key)
    new_index = new.layers.get(key)
    result = {"old_shapes": old.flat_count(old_index), "new_shapes": new.flat_count(new_index),
              "xor_shapes": 0, "xor_area": 0.0}
    if equal_in_hierarchy(old, new, key):
        result["method"] = "hierarchy"
        return result

    result["method"] = "xor"
    empty = db.Region()
    old_region = db.Region(old.top.begin_shapes_rec(old_index), store) if old_index is not None else empty
    new_region = db.Region(new.top.begin_shapes_rec(new_index), store) if new_index is not None else empty
    difference = (old_region ^ new_region).merged()
    result["xor_shapes"] = difference.count()
    result["xor_area"] = difference.area() * old.layout.dbu ** 2

    # texts make no mask, but a moved cell moves its labels
    old_texts = old.flat_texts(old_index)
    new_texts = new.flat_texts(new_index)
    if old_texts or new_texts:
        result["method"] = "xor+texts"
        result["xor_shapes"] += sum(((old_texts - new_texts) + (new_texts - old_texts)).values())
    return result


def compare(args):
    names = read_layer_names(args.layers)
    old = Side(args.old, args.top)
    new = Side(args.new, args.top)
    if abs(old.layout.dbu - new.layout.dbu) > 1e-12:
        raise CompareError(f"database units differ: {old.layout.dbu} and {new.layout.dbu}")

    store = db.DeepShapeStore()
    store.threads = args.threads
    rows = []
    for key in sorted(set(old.layers) | set(new.layers)):
        name = names.get(key, "unknown")
        row = {"name": name, "layer": f"{key[0]}/{key[1]}",
               "kind": "routing" if name.split(".")[0] in ROUTING else "base"}
        start = time.time()
        try:
            row.update(compare_layer(old, new, key, store))
            row["result"] = "DIFFERS" if row["xor_shapes"] else "EQUAL"
        except RuntimeError as error:
            row.update(result="ERROR", error=str(error))
        row["seconds"] = round(time.time() - start, 1)
        rows.append(row)
    return rows


def write_report(args, rows, error, seconds):
    lines = [f"mask comparison of {args.top}", f"old  {args.old}", f"new  {args.new}", ""]
    if rows:
        lines.append(f"{'layer':<22} {'gds':>7}  {'kind':<8}{'old shapes':>12}{'new shapes':>12}"
                     f"{'xor shapes':>12}{'xor um2':>14}  {'result':<8} {'method':<10}{'seconds':>8}")
        for row in rows:
            if row["result"] == "ERROR":
                lines.append(f"{row['name']:<22} {row['layer']:>7}  {row['kind']:<8}  ERROR {row['error']}")
                continue
            lines.append(f"{row['name']:<22} {row['layer']:>7}  {row['kind']:<8}{row['old_shapes']:>12}"
                         f"{row['new_shapes']:>12}{row['xor_shapes']:>12}{row['xor_area']:>14.3f}  "
                         f"{row['result']:<8} {row['method']:<10}{row['seconds']:>8.1f}")
        lines.append("")

    differing = [row for row in rows if row["result"] == "DIFFERS"]
    base = [row for row in differing if row["kind"] == "base"]
    failed = [row for row in rows if row["result"] == "ERROR"]
    listed = ", ".join(f"{row['name']} {row['layer']}" for row in differing) or "none"
    lines.append(f"masks to remake: {listed}")
    if error:
        verdict = f"FAIL  {args.top}: {error}"
    elif failed:
        verdict = f"FAIL  {args.top}: layers not compared: " + ", ".join(
            f"{row['name']} {row['layer']}" for row in failed)
    elif base:
        verdict = f"FAIL  {args.top}: base layers differ: " + ", ".join(
            f"{row['name']} {row['layer']}" for row in base)
    else:
        verdict = (f"PASS  {args.top}: base layers equal, {len(differing)} routing layers differ"
                   f" of {len(rows)} compared")
    lines.append(verdict)
    lines.append(f"run time {seconds:.1f} s with {args.threads} threads")
    text = "\n".join(lines) + "\n"
    print(text, end="")
    with open(args.report, "w") as report:
        report.write(text)

    if args.json:
        summary = {"top": args.top, "old": args.old, "new": args.new, "layers": rows,
                   "masks": [row["layer"] for row in differing],
                   "base_differing": [row["layer"] for row in base],
                   "verdict": verdict.split()[0], "error": error, "seconds": round(seconds, 1)}
        with open(args.json, "w") as output:
            json.dump(summary, output, indent=1)
            output.write("\n")
    return 1 if error or failed or base else 0


def move_cell(args):
    """A copy of the new layout with one logic cell of the top moved along x."""
    layout = read_layout(args.new, args.top)
    top = layout.cell(args.top)
    logic = re.compile(r"sg13g2_(?!fill|decap|antenna)")
    moved = None
    for instance in top.each_inst():
        name = instance.cell.name
        if logic.match(name) and not instance.is_regular_array():
            before = instance.trans
            instance.transform(db.Trans(round(args.move_x / layout.dbu), 0))
            moved = (name, before, instance.trans)
            break
    if moved is None:
        print(f"FAIL  {args.top}: no logic cell placed in the top")
        return 1
    layout.write(args.moved_copy)

    # read the copy back: one placement of the cell must have left its place for the new one
    name, before, after = moved
    places = {}
    for path in (args.new, args.moved_copy):
        copy = read_layout(path, args.top)
        places[path] = Counter(str(instance.trans) for instance in copy.cell(args.top).each_inst()
                               if instance.cell.name == name)
    original, changed = places[args.new], places[args.moved_copy]
    if (changed[str(before)] != original[str(before)] - 1
            or changed[str(after)] != original[str(after)] + 1):
        print(f"FAIL  {args.top}: {args.moved_copy} does not hold {name} moved from {before} to {after}")
        return 1
    print(f"moved {name} from {before} to {after} in {args.moved_copy}")
    return 0


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--old", help="GDS of the earlier release")
    parser.add_argument("--new", required=True, help="GDS of this release")
    parser.add_argument("--top", required=True)
    parser.add_argument("--layers", help="KLayout layer properties of the kit")
    parser.add_argument("--report")
    parser.add_argument("--json")
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--moved-copy", help="write a copy of --new with one logic cell moved, and stop")
    parser.add_argument("--move-x", type=float, default=0.48, help="um")
    args = parser.parse_args()

    if args.moved_copy:
        try:
            return move_cell(args)
        except CompareError as error:
            print(f"FAIL  {args.top}: {error}")
            return 1
    if not (args.old and args.layers and args.report):
        parser.error("--old, --layers and --report are needed to compare")

    start = time.time()
    rows = []
    error = None
    try:
        rows = compare(args)
    except CompareError as error_found:
        error = str(error_found)
    return write_report(args, rows, error, time.time() - start)


if __name__ == "__main__":
    sys.exit(main())
