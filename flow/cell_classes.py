"""Standard cells of routed DEFs by class, one column a DEF, as an rst table."""
import re
import sys
from collections import Counter

CLASSES = [
    ("spare cells and their ties", lambda name, master: name.startswith("spare_")),
    ("clock tree", lambda name, master: name.startswith(("clkbuf_", "clkload"))),
    ("hold buffers", lambda name, master: name.startswith("hold")),
    ("port buffers", lambda name, master: name.startswith(("input", "output"))),
    ("load, slew and length repair", lambda name, master: name.startswith(("load_slew", "max_length", "max_cap"))),
    ("fanout repair", lambda name, master: name.startswith("fanout")),
    ("buffers of placement and timing repair", lambda name, master: name.startswith("rebuffer")),
    ("tie cells", lambda name, master: master.startswith("sg13g2_tie")),
    ("antenna diodes", lambda name, master: master == "sg13g2_antennanp"),
    ("lockup latches", lambda name, master: name.startswith("scan_lockup")),
    ("other cells of synthesis", lambda name, master: True),
]
FILLERS = re.compile(r"sg13g2_(fill|decap)_")
COMPONENT = re.compile(r"^\s*-\s+(\S+)\s+(\S+)")


def classes(path):
    counts = Counter()
    inside = False
    with open(path) as handle:
        for line in handle:
            if line.startswith("COMPONENTS"):
                inside = True
                continue
            if line.startswith("END COMPONENTS"):
                break
            match = COMPONENT.match(line) if inside else None
            if not match:
                continue
            name, master = match.groups()
            if not master.startswith("sg13g2_") or FILLERS.match(master):
                continue
            for label, test in CLASSES:
                if test(name, master):
                    counts[label] += 1
                    break
    if not inside or not counts:
        sys.exit(f"cell classes: no standard cells read from {path}")
    return counts


def main():
    if len(sys.argv) < 3 or len(sys.argv) % 2 == 0:
        sys.exit("usage: cell_classes.py LABEL DEF [LABEL DEF ...]")
    labels = sys.argv[1::2]
    columns = [classes(path) for path in sys.argv[2::2]]
    rows = [(label, [f"{column[label]:,}" for column in columns]) for label, _ in CLASSES]
    rows.append(("standard cells, fillers left out", [f"{sum(column.values()):,}" for column in columns]))
    widths = [max(len(r[0]) for r in rows + [("class", [])])] + [
        max(len(labels[i]), *(len(r[1][i]) for r in rows)) for i in range(len(labels))]
    rule = "  ".join("=" * w for w in widths)
    print(rule)
    print("  ".join(cell.ljust(w) for cell, w in zip(["class"] + labels, widths)))
    print(rule)
    for label, values in rows:
        print("  ".join(cell.ljust(w) for cell, w in zip([label] + values, widths)))
    print(rule)


if __name__ == "__main__":
    main()
