"""Standard-cell area of each revision by unit and by the step that added it, as rst tables."""
import argparse
import re
import sys
from collections import Counter, defaultdict

STAGES = ("synthesis", "placement", "routed")
SECTIONS = ("COMPONENTS", "PINS", "NETS")
SCAN_ENABLE = "PIN scan_en"
PREFIXES = {
    "clkbuf_": ("clock tree synthesis", "clock skew and slew"),
    "clkload": ("clock tree synthesis", "clock skew and slew"),
    "spare_": ("spare cells", "metal-only changes"),
    "scan_lockup": ("scan stitching", "shift hold between clocks"),
    "load_slew": ("design repair", "slew and load"),
    "max_cap": ("design repair", "capacitance"),
    "max_length": ("design repair", "wire length"),
    "fanout": ("design repair", "fanout"),
    "rebuffer": ("timing repair or timing-driven placement", "setup"),
    "split": ("timing repair", "setup"),
    "remap": ("timing repair", "setup"),
    "hold": ("timing repair", "hold"),
    "input": ("port buffering", "port drive"),
    "output": ("port buffering", "port load"),
    "(diode)": ("antenna repair", "antenna ratio"),
    "(tie)": ("tie repair", "tie fanout"),
}
CELL_CLASSES = [
    ("adders, xor, xnor", re.compile(r"sg13g2_xn?or")),
    ("muxes", re.compile(r"sg13g2_mux")),
    ("and, or, aoi", re.compile(r"sg13g2_(a\d|o\d|and|or|nand|nor)")),
    ("inverters", re.compile(r"sg13g2_(inv|einvn)_")),
    ("buffers", re.compile(r"sg13g2_(buf|ebufn|dlygate)")),
]
REPEATER = re.compile(r"sg13g2_(buf|inv|dlygate)")
SCAN_TWIN = re.compile(r"sg13g2_sdf(\w+?)_\d+$")
DRIVE = re.compile(r"_\d+$")


def fail(message):
    sys.exit(f"area classes: {message}")


def read_lef(paths):
    cells = {}
    for path in paths:
        macro = pin = None
        before = len(cells)
        with open(path) as handle:
            for number, line in enumerate(handle, 1):
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    name = words[1]
                    macro = cells[name] = {"area": None, "class": None, "pins": {}}
                elif macro is None:
                    continue
                elif words[0] == "CLASS" and pin is None:
                    macro["class"] = "SPACER" if "SPACER" in words else words[1]
                elif words[0] == "SIZE":
                    if len(words) < 4 or words[2] != "BY":
                        fail(f"{path}:{number}: unparsed SIZE line")
                    macro["area"] = float(words[1]) * float(words[3])
                elif words[0] == "PIN":
                    pin = words[1]
                elif words[0] == "DIRECTION" and pin:
                    macro["pins"][pin] = words[1]
                elif words[0] == "END" and words[1:] == [pin]:
                    pin = None
                elif words[0] == "END" and words[1:] == [name]:
                    if macro["area"] is None or macro["class"] not in ("CORE", "SPACER", "BLOCK"):
                        fail(f"{path}:{number}: macro {name} without SIZE or of unknown CLASS")
                    macro = None
        if macro is not None or len(cells) == before:
            fail(f"{path}: no macro read, or the last one not closed")
    return cells


def read_def(path, cells):
    design = {"path": path, "master": {}, "ports": {}, "nets": []}
    counts, section, words, skipping, complete = {}, None, [], False, False
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            if section is None:
                head = line.split()
                if head and head[0] in SECTIONS:
                    if len(head) != 3 or not head[1].isdigit():
                        fail(f"{path}:{number}: unparsed section header")
                    section, counts[head[0]], parsed = head[0], int(head[1]), 0
                complete = complete or head == ["END", "DESIGN"]
                continue
            text = line.strip()
            if text == "END " + section:
                if words or skipping or parsed != counts[section]:
                    fail(f"{path}:{number}: {parsed} {section} read, the header says {counts[section]}")
                section = None
                continue
            ends = text.endswith(";")

            # the routing of a net is skipped up to its semicolon
            if skipping:
                skipping = not ends
                continue
            tokens = text.split()
            if section == "NETS" and "+" in tokens:
                tokens = tokens[:tokens.index("+")] + [";"]
                skipping, ends = not ends, True
            words.extend(tokens)
            if ends:
                parse_statement(design, section, words, cells, f"{path}:{number}")
                words, parsed = [], parsed + 1
    missing = [name for name in SECTIONS if name not in counts] + ([section] if section else [])
    if missing:
        fail(f"{path}: section {' '.join(missing)} missing or not closed")
    if not complete:
        fail(f"{path}: no END DESIGN, the file is truncated")
    return design


def parse_statement(design, section, words, cells, where):
    if len(words) < 3 or words[0] != "-" or words[-1] != ";":
        fail(f"{where}: unparsed {section} statement: {' '.join(words[:6])}")
    if section == "COMPONENTS":
        if words[2] not in cells:
            fail(f"{where}: unknown cell master {words[2]}")
        design["master"][words[1]] = words[2]
    elif section == "PINS":
        if "DIRECTION" not in words:
            fail(f"{where}: port {words[1]} without DIRECTION")
        design["ports"]["PIN " + words[1]] = words[words.index("DIRECTION") + 1]
    else:
        body = words[2:-1]
        if len(body) % 4 or any(body[i] != "(" or body[i + 3] != ")" for i in range(0, len(body), 4)):
            fail(f"{where}: unparsed connections of net {words[1]}")
        design["nets"].append((words[1], [(body[i + 1], body[i + 2]) for i in range(0, len(body), 4)]))


def kind_of(cell):
    if cell["class"] in ("BLOCK", "SPACER"):
        return cell["class"].lower()
    return "sequential" if {"CLK", "GATE", "GATE_N"} & set(cell["pins"]) else "gate"


def connect(design, cells, synthesis):
    master, ports = design["master"], design["ports"]
    design["kinds"] = {node: kind_of(cells[name]) for node, name in master.items()}
    fanout, driver = defaultdict(list), {}
    for net, pins in design["nets"]:
        sources, sinks = [], []
        for node, pin in pins:
            if node == "PIN":
                node = "PIN " + pin
                direction = ports.get(node)
                source = direction == "INPUT"
            elif node in master:
                direction = cells[master[node]]["pins"].get(pin)
                source = direction == "OUTPUT"
            else:
                fail(f"{design['path']}: net {net} names {node}, which is not a component")
            if direction is None:
                fail(f"{design['path']}: net {net} names {node} {pin} of unknown direction")
            (sources if source else sinks).append((node, pin))
        if len(sources) > 1:
            fail(f"{design['path']}: net {net} has {len(sources)} drivers")
        for node, pin in sinks if sources else ():
            fanout[sources[0][0]].append((node, pin))
            driver[node] = sources[0][0]
    del design["nets"]
    design["fanout"], design["driver"] = fanout, driver
    design["added"] = {node for node in master if node not in synthesis["master"]}

    # buffer trees run through added repeaters and through the buffers of synthesis
    design["chain"] = {node for node, name in master.items() if not node.startswith("spare_") and (
        REPEATER.match(name) if node in design["added"] else name.startswith("sg13g2_buf"))}


def attribute(design, unit_of=lambda node: node.split(".")[0]):
    kinds, fanout = design["kinds"], design["fanout"]
    ends = {node for node, kind in kinds.items() if "." in node and kind in ("block", "sequential")}
    gates = [node for node, kind in kinds.items() if kind in ("gate", "sequential") and node not in ends]
    stops = lambda node: node in ends or node.startswith("PIN ")

    # each gate's cone is the union of its sinks' cones, built in post order
    reach, loops = {}, 0
    for start in gates:
        stack, open_nodes = [(start, iter(fanout.get(start, ())))], {start}
        while stack and start not in reach:
            node, sinks = stack[-1]
            for sink, _ in sinks:
                loops += sink in open_nodes
                if sink not in reach and sink not in open_nodes and not stops(sink):
                    stack.append((sink, iter(fanout.get(sink, ()))))
                    open_nodes.add(sink)
                    break
            else:
                stack.pop()
                open_nodes.discard(node)
                found = set()
                for sink, _ in fanout.get(node, ()):
                    if stops(sink):
                        found.add("PIN" if sink.startswith("PIN ") else sink)
                    else:
                        found |= reach.get(sink, frozenset())
                reach[node] = frozenset(found)
    units = {node: unit_of(node) for node in ends}
    for gate in gates:
        votes = Counter(units[node] for node in reach[gate] if node != "PIN")
        if gate.startswith("spare_"):
            units[gate] = "spare cells"
        elif votes:
            units[gate] = min(votes, key=lambda unit: (-votes[unit], unit))
        else:
            units[gate] = "ports" if "PIN" in reach[gate] else "unattributed"
    design["units"], design["loops"] = units, loops


def loads(design, root):
    found, stack, seen = [], [root], {root}
    while stack:
        for sink, pin in design["fanout"].get(stack.pop(), ()):
            if sink not in design["chain"]:
                found.append((sink, pin))
            elif sink not in seen:
                stack.append(sink)
                seen.add(sink)
    return found


def root_of(design, node):
    seen = set()
    while node in design["chain"] and node not in seen:
        seen.add(node)
        node = design["driver"].get(node)
    return node


def root_kind(design, cells, root, found):
    pins = {pin for _, pin in found}
    if root is None or root in design["chain"]:
        return "undriven or a loop"
    if root.startswith("PIN "):
        return "scan_en port" if root == SCAN_ENABLE else "clock port" if "CLK" in pins else "other ports"
    master, kind = design["master"][root], design["kinds"][root]
    if master.startswith("sg13g2_tie"):
        return "tie cell"
    if kind == "block":
        return "SRAM output"
    if kind == "sequential" and "GCLK" in cells[master]["pins"]:
        return "clock gate"
    if kind == "sequential":
        return "reset synchronizer" if "RESET_B" in pins else "register"
    return "gate of logic"


def load_class(design, cells, node, pin):
    if node.startswith("PIN "):
        return "output port", ""
    if node.startswith("spare_"):
        return "spare-cell inputs", ""
    pin = re.sub(r"_BIST_.*", "_BIST_*", pin.split("[")[0])
    if design["kinds"][node] == "block":
        return "SRAM", f"``{pin}``"
    if design["kinds"][node] == "sequential":
        return "flip-flop" if "CLK" in cells[design["master"][node]]["pins"] else "latch", f"``{pin}``"
    return "gate", f"``{pin}``"


def cell_class(design, node):
    if design["kinds"][node] == "sequential":
        return "registers"
    return next((label for label, pattern in CELL_CLASSES if pattern.match(design["master"][node])), "other")


def table(caption, header, rows):
    text = [list(map(str, header))] + [list(map(str, row)) for row in rows]
    widths = [max(len(row[column]) for row in text) for column in range(len(header))]
    rule = "   " + "  ".join("=" * width for width in widths)
    lines = [f".. table:: {caption}", "", rule]
    for index, row in enumerate(text):
        lines.append("   " + "  ".join(cell.ljust(width) for cell, width in zip(row, widths)).rstrip())
        if index == 0:
            lines.append(rule)
    print("\n".join(lines + [rule, ""]))


def figures(values, signed=False):
    return [f"{value:+,.0f}" if signed else f"{value:,.0f}" for value in values]


def by_stage(stages, measures, items):
    rows = defaultdict(lambda: [0.0] * (len(measures) * len(stages)))
    for column, (_, design) in enumerate(stages):
        for key, values in items(design):
            for index, value in enumerate(values):
                rows[key][column * len(measures) + index] += value
    header = [f"{stage} {measure}" for stage, _ in stages for measure in measures]
    total = [sum(row[index] for row in rows.values()) for index in range(len(header))]
    return header, rows, total


def size(cells, design, node):
    return cells[design["master"][node]]["area"]


def standard(design):
    return [node for node, kind in design["kinds"].items() if kind in ("gate", "sequential")]


def unit_table(name, stages, cells):
    header, rows, total = by_stage(stages, ("cells", "um2"), lambda design: (
        (design["units"][node], (1, size(cells, design, node))) for node in standard(design)))
    last = {"ports": 1, "spare cells": 2, "unattributed": 3}
    order = sorted(rows, key=lambda unit: (last.get(unit, 0), unit))
    loops = ", ".join(f"{design['loops']:,}" for _, design in stages)
    table(f"{name}: standard cells by unit, fillers left out. A gate goes to the unit that holds most of the "
          "registers and SRAM macros in its forward cone through gates, to ports when the cone reaches only "
          f"ports, to unattributed when it reaches nothing, and spare cells go by name (loops cut: {loops}).",
          ["unit", *header], [[unit, *figures(rows[unit])] for unit in order] + [["total", *figures(total)]])


def scan_table(name, stages, cells):
    rows = []
    for stage, design in stages:
        scan = [node for node in standard(design) if SCAN_TWIN.match(design["master"][node])]
        twins = ["sg13g2_df" + SCAN_TWIN.match(design["master"][node]).group(1) + "_1" for node in scan]
        if any(twin not in cells for twin in twins):
            fail(f"{design['path']}: a scan flip-flop without a plain twin in the LEF")
        plain = sum(cells[twin]["area"] for twin in twins)
        present = sum(size(cells, design, node) for node in scan)
        upsized = sum(not design["master"][node].endswith("_1") for node in scan)
        rows.append([stage, f"{len(scan):,}", f"{upsized:,}", *figures((plain, present)),
                     *figures([present - plain], True)])
    table(f"{name}: scan flip-flops against their plain twins of drive 1, upsizing included",
          ["stage", "scan flip-flops", "drive 2 or more", "as plain um2", "present um2", "added um2"], rows)


def tie_tables(name, stages, cells):
    def ties(design):
        for node, master in design["master"].items():
            if master.startswith("sg13g2_tie"):
                found, groups = loads(design, node), defaultdict(set)
                for load in found:
                    category, pin = load_class(design, cells, *load)
                    groups[category].add(pin)
                label = " and ".join(f"{category} {', '.join(sorted(pins))}".strip()
                                     for category, pins in sorted(groups.items()))
                yield label or "no load", (1, cells[master]["area"], len(found))
    header, rows, total = by_stage(stages, ("ties", "um2", "loads"), ties)
    table(f"{name}: tie cells by the pins they hold through buffers", ["pins held", *header],
          [[label, *figures(rows[label])] for label in sorted(rows)] + [["total", *figures(total)]])

    rows = []
    for stage, design in stages:
        direct = Counter(min(len(design["fanout"].get(node, ())), 9)
                         for node, master in design["master"].items() if master.startswith("sg13g2_tie"))
        rows.append([stage, *(f"{direct[count]:,}" for count in range(10))])
    table(f"{name}: tie cells by the loads on their own net", ["stage", *map(str, range(9)), "over 8"], rows)


def added_tables(name, later, cells):
    def added(design):
        for node in design["added"]:
            master = design["master"][node]
            prefix = next((prefix for prefix in PREFIXES if node.startswith(prefix)), None)
            if master == "sg13g2_antennanp":
                prefix = "(diode)"
            elif prefix is None:
                prefix = "(tie)" if master.startswith("sg13g2_tie") else re.sub(r"\d.*", "", node)
            if design["kinds"][node] != "spacer":
                yield prefix, (1, cells[master]["area"])
    header, rows, total = by_stage(later, ("cells", "um2"), added)
    known = list(PREFIXES)
    order = sorted(rows, key=lambda prefix: (known.index(prefix) if prefix in known else len(known), prefix))
    table(f"{name}: cells added after synthesis by instance-name prefix", ["prefix", "step", "bar served", *header],
          [[f"``{prefix}``", *PREFIXES.get(prefix, ("not listed", "-")), *figures(rows[prefix])] for prefix in order]
          + [["total", "", "", *figures(total)]])

    def trees(design):
        members = defaultdict(list)
        for node in design["chain"] & design["added"]:
            members[root_of(design, node)].append(node)
        for root, group in members.items():
            found = loads(design, root) if root else []
            area = sum(size(cells, design, node) for node in group)
            yield root_kind(design, cells, root, found), (1, len(group), area, len(found))
    header, rows, total = by_stage(later, ("trees", "cells", "um2", "loads"), trees)
    table(f"{name}: added buffers, inverters and delay cells by the root driver of their tree, "
          "walked back through added cells and synthesized buffers",
          ["root", *header], [[kind, *figures(rows[kind])] for kind in sorted(rows)] + [["total", *figures(total)]])


def change_tables(name, stages, cells):
    synthesis, rows = stages[0][1], []
    for (first, before), (second, after) in zip(stages, stages[1:]):
        changed = [node for node in synthesis["master"] if node in before["master"] and node in after["master"]
                   and before["master"][node] != after["master"][node]]
        resized = [node for node in changed
                   if DRIVE.sub("", before["master"][node]) == DRIVE.sub("", after["master"][node])]
        change = [size(cells, after, node) - size(cells, before, node) for node in resized]
        counts = (len(resized), sum(value > 0 for value in change), sum(value < 0 for value in change))
        rows.append([f"{first} to {second}", *(f"{count:,}" for count in counts), *figures([sum(change)], True),
                     f"{len(changed) - len(resized):,}"])
    table(f"{name}: cells of the synthesized netlist whose master changed, resized meaning a change of drive "
          "alone (other changes hold the scan swap)",
          ["stages", "resized", "up", "down", "um2 change", "other changes"], rows)

    def gone(design):
        for node, master in synthesis["master"].items():
            if node not in design["master"]:
                label = cell_class(synthesis, node) if REPEATER.match(master) else "other cells"
                yield label, (1, cells[master]["area"])
    header, rows, total = by_stage(stages[1:], ("cells", "um2"), gone)
    table(f"{name}: cells of the synthesized netlist no longer present", ["class", *header],
          [[label, *figures(rows[label])] for label in sorted(rows)] + [["total", *figures(total)]])


def report(name, stages, cells):
    print(f"{name}\n{'=' * len(name)}\n")
    unit_table(name, stages, cells)
    scan_table(name, stages, cells)
    tie_tables(name, stages, cells)
    if len(stages) > 1:
        added_tables(name, stages[1:], cells)
        change_tables(name, stages, cells)

    # synthesis areas for the comparison with the base
    synthesis, areas = stages[0][1], defaultdict(float)
    for node in standard(synthesis):
        areas[synthesis["units"][node], cell_class(synthesis, node)] += size(cells, synthesis, node)
    return areas


def drift_tables(name, base_name, drift, base, estimates):
    totals = {base_name: defaultdict(float), name: defaultdict(float)}
    for revision, areas in ((base_name, base), (name, drift)):
        for (unit, _), area in areas.items():
            totals[revision][unit] += area
    units = sorted(set(totals[base_name]) | set(totals[name]))
    missing = [unit for unit in estimates if unit not in units]
    if missing:
        fail(f"an estimate for {' '.join(missing)}, which holds no cells")

    def row(unit, before, after, estimate):
        extra = ["-", "-"] if estimate is None else figures([estimate]) + figures([after - before - estimate], True)
        return [unit, *figures((before, after)), *figures([after - before], True), *extra]
    rows = [row(unit, totals[base_name][unit], totals[name][unit], estimates.get(unit)) for unit in units]
    rows.append(row("total", sum(totals[base_name].values()), sum(totals[name].values()),
                    sum(estimates.values()) if estimates else None))
    table(f"{name} against {base_name} at synthesis by unit, beside the estimated drift additions",
          ["unit", f"{base_name} um2", f"{name} um2", "difference", "estimate", "over estimate"], rows)

    over = [unit for unit in estimates if totals[name][unit] - totals[base_name][unit] > estimates[unit]]
    classes = ["registers", *(label for label, _ in CELL_CLASSES), "other"]
    rows = [[unit, *figures([drift[unit, label] - base[unit, label] for label in classes], True)] for unit in over]
    rows.append(["all units", *figures([sum(drift[unit, label] - base[unit, label] for unit in units)
                                        for label in classes], True)])
    table(f"{name} against {base_name} at synthesis by cell class (um2), for units over their estimate "
          "and for all units", ["unit", *classes], rows)


def main():
    parser = argparse.ArgumentParser(description="Standard-cell area by unit and by the step that added it.")
    parser.add_argument("--lef", action="append", required=True, help="cell or macro LEF, repeated")
    parser.add_argument("--revision", nargs="+", action="append", required=True, metavar="NAME STAGE=DEF",
                        help=f"a revision and its DEF files, stages {', '.join(STAGES)}, synthesis required")
    parser.add_argument("--base", help="the revision that the others are compared with at synthesis")
    parser.add_argument("--estimate", action="append", default=[], metavar="UNIT=UM2",
                        help="estimated area that a unit adds to the base, repeated")
    arguments = parser.parse_args()
    try:
        run(arguments)
    except OSError as error:
        fail(error)


def run(arguments):
    cells = read_lef(arguments.lef)
    estimates = {}
    for item in arguments.estimate:
        unit, _, value = item.partition("=")
        if not unit or not re.fullmatch(r"\d+(\.\d*)?", value):
            fail(f"unparsed estimate {item}")
        estimates[unit] = float(value)
    revisions = {}
    for name, *items in arguments.revision:
        files = dict(item.partition("=")[::2] for item in items)
        if (name in revisions or len(files) != len(items) or not set(files) <= set(STAGES)
                or "synthesis" not in files or "" in files.values()):
            fail(f"revision {name}: name it once and give STAGE=DEF once a stage of {', '.join(STAGES)}, "
                 "synthesis among them")
        revisions[name] = [(stage, files[stage]) for stage in STAGES if stage in files]
    if (arguments.base or estimates) and arguments.base not in revisions:
        fail("--base must name a revision, and --estimate needs --base")

    summaries = {}
    for name, files in revisions.items():
        stages = [(stage, read_def(path, cells)) for stage, path in files]
        for _, design in stages:
            connect(design, cells, stages[0][1])
            attribute(design)
        summaries[name] = report(name, stages, cells)
    for name in revisions if arguments.base else ():
        if name != arguments.base:
            title = f"{name} against {arguments.base}"
            print(f"{title}\n{'=' * len(title)}\n")
            drift_tables(name, arguments.base, summaries[name], summaries[arguments.base], estimates)


if __name__ == "__main__":
    main()
