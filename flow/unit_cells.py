"""Cells of named parts of the design in a flat DEF, one "part cell" pair a line.

Words: the DEF, then one or more PART=PATTERN. A register belongs to the first part whose regular
expression matches its name, else to the unit of its name's first level. A gate goes to the part
that holds most of the registers and SRAM macros in its forward cone, as in the area tables
(flow/area_classes.py). Only cells of the named parts are printed. The LEF files come from
CELL_LEF and MACRO_LEFS.
"""
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import area_classes  # noqa: E402


def main():
    if len(sys.argv) < 3 or not all("=" in word for word in sys.argv[2:]):
        area_classes.fail("unit cells: words are the DEF and one or more PART=PATTERN")
    path = sys.argv[1]
    parts = [(name, re.compile(pattern)) for name, _, pattern in (word.partition("=") for word in sys.argv[2:])]

    def part_of(node):
        name = node.replace("\\", "")
        return next((part for part, pattern in parts if pattern.search(name)), node.split(".")[0])

    cells = area_classes.read_lef([os.environ["CELL_LEF"]] + os.environ["MACRO_LEFS"].split())
    design = area_classes.read_def(path, cells)
    area_classes.connect(design, cells, design)
    area_classes.attribute(design, part_of)
    found = {part: [] for part, _ in parts}
    for node, owner in sorted(design["units"].items()):
        if owner in found and design["kinds"][node] in ("gate", "sequential"):
            found[owner].append(node.replace("\\", ""))
    empty = [part for part, names in found.items() if not names]
    if empty:
        area_classes.fail(f"unit cells: no cell of {', '.join(empty)} in {path}")
    print("\n".join(f"{part} {name}" for part, names in found.items() for name in names))


if __name__ == "__main__":
    main()
