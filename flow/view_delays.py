"""Report the clock-to-output delays of the hand-off timing views, one line a view.

Each view is written in a session with one corner loaded (flow/views.tcl), so the fast view must show
fast delays. This prints, for each Liberty file given, the number of rising-edge arcs and the smallest
and largest first entry of their cell_rise tables. It reports figures and judges nothing.

    python3 flow/view_delays.py build/flow/views/ppmrx_{slow,typ,fast}.lib
"""
import re
import sys


def arcs(text):
    values = []
    for match in re.finditer(r'timing_type\s*:\s*"?rising_edge"?\s*;', text):
        table = re.search(r'cell_rise\s*\([^)]*\)\s*\{.*?values\s*\(\s*"([^"]*)"', text[match.end():match.end() + 3000],
                          re.S)
        if table is None:
            raise ValueError(f"a rising-edge arc without a cell_rise table at character {match.start()}")
        values.append(float(table.group(1).split(",")[0]))
    return values


def main(paths):
    if not paths:
        print(__doc__)
        return 2
    for path in paths:
        with open(path) as handle:
            values = arcs(handle.read())
        if not values:
            print(f"{path}: no rising-edge arc")
            return 1
        print(f"{path}: {len(values)} clock-to-output arcs, first cell_rise entry {min(values):.3f} .. "
              f"{max(values):.3f} ns")
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
