"""Where the parts of a unit lie, by channel of the floorplan, as an rst table (a report, not a check).

Words: the DEF, then one or more PART=PATTERN as for flow/unit_cells.py. A cell counts in the
channel that holds its origin: channel A (between count0 and count1), channel B with the strip east
of alpha (north of the posterior), the west column's macros, the middle column or the east column.
"""
import os
import re
import sys
from collections import defaultdict

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import area_classes  # noqa: E402

WEST_MACROS = {"count0": "u_ingest.u_count0.u_sram", "count1": "u_ingest.u_count1.u_sram",
               "posterior": "u_inner.u_posterior.u_sram", "alpha": "u_inner.u_alpha.u_sram"}


def main():
    if len(sys.argv) < 3 or not all("=" in word for word in sys.argv[2:]):
        area_classes.fail("unit places: words are the DEF and one or more PART=PATTERN")
    path = sys.argv[1]
    parts = [(name, re.compile(pattern)) for name, _, pattern in (word.partition("=") for word in sys.argv[2:])]

    def part_of(node):
        name = node.replace("\\", "")
        return next((part for part, pattern in parts if pattern.search(name)), node.split(".")[0])

    lefs = [os.environ["CELL_LEF"]] + os.environ["MACRO_LEFS"].split()
    cells = area_classes.read_lef(lefs)
    sizes = {}
    for lef in lefs:
        with open(lef) as handle:
            for name, width, height in re.findall(r"^MACRO (\S+)\n.*?^\s*SIZE (\S+) BY (\S+) ;", handle.read(), re.M | re.S):
                sizes[name] = (float(width), float(height))
    design = area_classes.read_def(path, cells)
    area_classes.connect(design, cells, design)
    area_classes.attribute(design, part_of)

    with open(path) as handle:
        text = handle.read()
    microns = int(re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M).group(1))
    places = {name.replace("\\", ""): (int(x) / microns, int(y) / microns)
              for name, x, y in re.findall(r"^\s*- (\S+) \S+[^;]*?\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", text, re.M)}
    boxes = {}
    for short, name in WEST_MACROS.items():
        if name not in places:
            area_classes.fail(f"unit places: no {name} in {path}")
        x, y = places[name]
        width, height = sizes[design["master"][name]]
        boxes[short] = (x, y, x + width, y + height)
    column_east = boxes["count0"][2]
    east_column = min(x for name, (x, y) in places.items() if design["master"].get(name, "").startswith("RM_IHPSG13_2P"))

    def channel(x, y):
        if x >= east_column:
            return "east column"
        if x >= column_east:
            return "middle column"
        if boxes["count0"][3] <= y < boxes["count1"][1]:
            return "channel A"
        if y >= boxes["posterior"][3]:
            return "channel B and strip"
        return "west macros"

    channels = ("channel A", "channel B and strip", "middle column", "east column", "west macros")
    area = defaultdict(lambda: defaultdict(float))
    for node, owner in design["units"].items():
        if owner in dict(parts) and design["kinds"][node] in ("gate", "sequential"):
            name = node.replace("\\", "")
            if name not in places:
                area_classes.fail(f"unit places: {name} is not placed in {path}")
            area[owner][channel(*places[name])] += cells[design["master"][node]]["area"]
    rows = []
    for part, _ in parts:
        total = sum(area[part].values())
        if not total:
            area_classes.fail(f"unit places: no cell of {part} in {path}")
        rows.append([part, f"{total:,.0f}"] + [f"{100 * area[part][where] / total:.1f}%" for where in channels])
    area_classes.table(f"{os.path.basename(path)}: cell area of each part by channel", ["part", "um2", *channels], rows)


if __name__ == "__main__":
    main()
