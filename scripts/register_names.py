"""Takes the dollar sign out of instance names in a flat netlist, in place.

Register instances are named like u_merge.count[3]$_DFF_PN0_, and the
router's SPEF writer escapes the dollar sign, so that such a name reads
differently in Verilog, DEF and SPEF. The names keep their text with an
underscore in its place.
"""

import re
import sys
from pathlib import Path

INSTANCE = re.compile(r"^(\s+\S+\s+\\?)([^\s(]*\$[^\s(]*)(\s+\()", re.M)


def main(path):
    text = Path(path).read_text()
    names = set(re.findall(r"^\s+\S+\s+\\?(\S+)\s+\(", text, re.M))
    renamed = {}

    def rename(match):
        old = match.group(2)
        new = old.replace("$", "_")
        if new in names or new in renamed.values():
            raise SystemExit(f"register_names: {new} is taken")
        renamed[old] = new
        return f"{match.group(1)}{new}{match.group(3)}"

    text = INSTANCE.sub(rename, text)
    Path(path).write_text(text)
    print(f"register_names: {len(renamed)} instances renamed in {path}")


if __name__ == "__main__":
    main(sys.argv[1])
