"""Report lines and layout geometry shared by the project's own layout checks."""

import fnmatch
import os
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
import readers  # noqa: E402
from floorplan import clip, union_area  # noqa: E402,F401

ROW_HEIGHT = 3.78
PHYSICAL_ONLY = ("sg13g2_fill_*", "sg13g2_decap_*", "*tap*", "*TAP*")


def pending_rows():
    """Keys of the open items in the list that CHECK_PENDING names, if it names one."""
    path = os.environ.get("CHECK_PENDING")
    if not path:
        return set()
    keys = set()
    for line in Path(path).read_text().splitlines():
        if line.strip() and not line.startswith("#"):
            keys.add(line.split()[0])
    return keys


class Report:
    """One line an item, PASS or FAIL with its figure; any FAIL makes the exit status 1,
    unless the open-items list has a row for the check (NAME or NAME:DESIGN)."""

    def __init__(self, name):
        self.name = name
        self.design = None
        self.failures = 0
        self.items = 0

    def item(self, ok, text):
        self.items += 1
        if not ok:
            self.failures += 1
        print(("PASS  " if ok else "FAIL  ") + text)
        return ok

    def note(self, text):
        print("note  " + text)

    def finish(self):
        print(f"{self.name}: {self.items - self.failures} passed, {self.failures} failed")
        if not self.items:
            return 1
        keys = [self.name] + ([f"{self.name}:{self.design}"] if self.design else [])
        listed = [key for key in keys if key in pending_rows()]
        if listed and self.failures:
            print(f"OPEN  {self.name}: the failures are listed as {listed[0]}")
            return 0
        if listed:
            print(f"FAIL  {listed[0]} is listed as open but passes: remove the row")
            return 1
        return 1 if self.failures else 0


def run(name, body):
    """Run a check; a file, section or object that cannot be read fails the check."""
    report = Report(name)
    try:
        body(report)
    except (OSError, KeyError, ValueError, AttributeError, IndexError, TypeError) as error:
        report.item(False, f"cannot read the input: {type(error).__name__} {error}")
    sys.exit(report.finish())


def read_classes(paths):
    """LEF class and subclass of each macro, such as CORE SPACER for fill and decap cells."""
    classes = {}
    for path in paths:
        text = Path(path).read_text()
        for match in re.finditer(r"^MACRO (\S+)(.*?)^END \1", text, re.M | re.S):
            kind = re.search(r"^\s*CLASS\s+(\w+)(?:\s+(\w+))?\s*;", match.group(2), re.M)
            classes[match.group(1)] = (kind.group(1), kind.group(2) or "") if kind else ("", "")
    return classes


def is_standard_cell(master, classes):
    kind, subclass = classes.get(master, ("", ""))
    if kind != "CORE" or subclass in ("SPACER", "WELLTAP"):
        return False
    return not any(fnmatch.fnmatchcase(master, pattern) for pattern in PHYSICAL_ONLY)


def box_of(component, lef):
    macro = lef[component.master]
    turned = component.orient in ("E", "W", "FE", "FW")
    width, height = (macro.height, macro.width) if turned else (macro.width, macro.height)
    return (component.x, component.y, component.x + width, component.y + height)


def core_of(design):
    if not design.rows:
        raise ValueError(f"{design.name} has no rows")
    left = min(row[1] for row in design.rows)
    low = min(row[2] for row in design.rows)
    right = max(row[1] + row[3] * row[5] for row in design.rows)
    high = max(row[2] for row in design.rows) + ROW_HEIGHT
    return (left, low, right, high)


def overlap_area(a, b):
    return max(0.0, min(a[2], b[2]) - max(a[0], b[0])) * max(0.0, min(a[3], b[3]) - max(a[1], b[1]))


def halo_of(settings_path):
    values = readers.read_settings(settings_path)["MACRO_HALO"].split()
    return float(values[0]), float(values[1])


def blocked_boxes(macros, lef, halo, bound):
    """Macros grown by their halo and clipped to a box."""
    boxes = []
    for macro in macros:
        box = box_of(macro, lef)
        grown = clip((box[0] - halo[0], box[1] - halo[1], box[2] + halo[0], box[3] + halo[1]), bound)
        if grown[2] > grown[0] and grown[3] > grown[1]:
            boxes.append(grown)
    return boxes


def read_layout(def_path, lef_paths, report):
    """DEF, LEF views and classes, with an item that every master has a view."""
    design = readers.read_def(def_path)
    report.design = design.name
    lef = readers.read_lef(lef_paths)
    classes = read_classes(lef_paths)
    missing = sorted({c.master for c in design.components.values() if c.master not in lef})
    report.item(bool(design.components) and not missing,
                f"{design.name}: {len(design.components)} instances in {def_path}, every master with a LEF view"
                + (f" ({len(missing)} without, such as {missing[0]})" if missing else ""))
    unplaced = [c.name for c in design.components.values() if c.status == "UNPLACED"]
    report.item(not unplaced, f"{design.name}: every instance placed"
                + (f" ({len(unplaced)} not, such as {unplaced[0]})" if unplaced else ""))
    if missing:
        raise ValueError(f"masters without a LEF view: {' '.join(missing[:4])}")
    return design, lef, classes
