import os
import re
import sys
from collections import Counter, defaultdict

import klayout.db as db
import klayout.lay as lay

# words: picture (units, power, metal or congestion), DEF, output PNG, width in pixels, and for
# the metal picture the base DEF, for the congestion picture the global router's congestion
# report; the LEF files come from the environment
picture, def_file, png_file, width = sys.argv[1], sys.argv[2], sys.argv[3], int(sys.argv[4])
if picture not in ("units", "power", "metal", "congestion"):
    sys.exit(f"layout_image: unknown picture {picture}")
texts = {}
for path in [def_file] + sys.argv[5:6]:
    if not os.path.isfile(path):
        sys.exit(f"layout_image: no file {path}")
    with open(path) as file:
        texts[path] = file.read()
text = texts[def_file]
if picture in ("metal", "congestion") and len(sys.argv) < 6:
    sys.exit(f"layout_image: the {picture} picture needs its second file")


def section(name, path=def_file):
    match = re.search(rf"^{name} \d+ ;\n(.*?)^END {name}", texts[path], re.M | re.S)
    if match is None:
        sys.exit(f"layout_image: no {name} in {path}")
    return match.group(1)


# cell sizes, without filler and decap cells
sizes = {}
spacers = set()
for lef in [os.environ["CELL_LEF"]] + os.environ["MACRO_LEFS"].split():
    with open(lef) as file:
        for name, kind, cell_width, cell_height in re.findall(r"^MACRO (\S+)\n.*?^\s*CLASS ([\w ]+?) ;.*?^\s*SIZE (\S+) BY (\S+) ;", file.read(), re.M | re.S):
            if kind == "CORE SPACER":
                spacers.add(name)
            else:
                sizes[name] = (float(cell_width), float(cell_height))

# outline and placed cells, in microns
microns = int(re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M).group(1))
die = [int(value) / microns for value in re.search(r"^DIEAREA \( (\d+) (\d+) \) \( (\d+) (\d+) \) ;", text, re.M).groups()]
cells = {}
for name, master, x, y, orient in re.findall(r"^\s*- (\S+) (\S+)[^;]*?\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\w+)", section("COMPONENTS"), re.M):
    if master in spacers:
        continue
    if master not in sizes:
        sys.exit(f"layout_image: no LEF size for {master}")
    cell_width, cell_height = sizes[master]
    if orient in ("E", "W", "FE", "FW"):
        cell_width, cell_height = cell_height, cell_width
    cells[name] = (master, db.DBox(int(x) / microns, int(y) / microns, int(x) / microns + cell_width, int(y) / microns + cell_height))
macros = {name: box for name, (master, box) in cells.items() if master.startswith("RM_IHPSG13")}
if not cells or not macros:
    sys.exit(f"layout_image: no placed cells or no SRAMs in {def_file}")

units = {
    "u_ingest": ("ingest", 0xe6194b),
    "u_branch_metric": ("branch metric", 0xf58231),
    "u_inner": ("inner detector", 0x4363d8),
    "u_messages": ("messages", 0x911eb4),
    "u_outer": ("outer SISO", 0x3cb44b),
    "u_estimator": ("estimator", 0xd4a017),
    "u_registers": ("registers", 0x42d4f4),
    "u_sequencer": ("sequencer", 0xf032e6),
}


def unit_of(name):
    match = re.match(r"(u_\w+?)\\?[./]", name)
    return match.group(1) if match and match.group(1) in units else None


layout = db.Layout()
layout.dbu = 0.001
top = layout.create_cell("ppmrx")
layers = []


# Layers are drawn in the order they are made, so later ones cover earlier ones.
def layer(color, name=None, fill=True):
    number = len(layers) + 1
    layers.append((number, color, name, fill))
    return top.shapes(layout.layer(number, 0))


# The view's bitmap font stays legible at any scale, so every label is a text object, on a
# white box where it crosses straps.
def write_text(string, x, y, align=db.HAlign.HAlignLeft, backing=None):
    label = db.DText(string, x, y)
    label.halign, label.valign = align, db.VAlign.VAlignCenter
    label_shapes.insert(label)
    if backing is not None:
        half = (4 * len(string) + 3) * scale
        backing.insert(db.DBox(x - half, y - 6 * scale, x + half, y + 6 * scale))


# scale and frame: a margin for the pins, and a strip below the die for the key
scale = (die[2] - die[0] + 40) / width
key_rows = 1 if picture == "power" else 3
frame = db.DBox(die[0] - 20, die[1] - 20 - (key_rows * 14 + 6) * scale, die[2] + 20, die[3] + 20)
macro_shapes = layer(0xffffff)

if picture in ("units", "metal", "congestion"):
    # Logic cells lost their unit in the flat synthesis, so each takes the unit that most of its
    # neighbours belong to, starting from the registers and nets that kept their names. Nets with
    # many pins (clock, reset, scan enable) would join every unit and are left out.
    neighbours = defaultdict(list)
    for entry in re.findall(r"^\s*- (\S+)(.*?)(?:\+|;)", section("NETS"), re.M | re.S):
        pins = [instance for instance, pin in re.findall(r"\( (\S+) (\S+) \)", entry[1]) if instance in cells]
        if len(pins) > 32:
            continue
        net_unit = unit_of(entry[0])
        for instance in pins:
            neighbours[instance].extend(other for other in pins if other != instance)
            if net_unit:
                neighbours[instance].append(net_unit)
    label = {name: unit_of(name) for name in cells if unit_of(name)}
    changed = True
    while changed:
        found = {}
        for name in cells:
            if name not in label and name not in macros:
                votes = Counter(label.get(other, other if other in units else None) for other in neighbours[name])
                votes.pop(None, None)
                if votes:
                    found[name] = votes.most_common(1)[0][0]
        label.update(found)
        changed = bool(found)

    # Only registers and logic cells from synthesis take a unit colour. Clock, port and repair
    # buffers are top-level cells and stay grey even where they sit inside a unit.
    unit_shapes = {unit: layer(color, name) for unit, (name, color) in units.items()}
    grey_shapes = layer(0x8c8c8c, "top level")
    # spare cells are drawn larger than they are, so a cluster shows at this scale
    spare_shapes = layer(0x000000, "spare cells")
    drawn = Counter()
    for name, (master, box) in cells.items():
        if name in macros:
            continue
        if name.startswith("spare_"):
            spare_shapes.insert(box.enlarged(3, 3))
            drawn["spare cells"] += 1
            continue
        logic = unit_of(name) or re.match(r"(_\d+_|remap\d+)$", name)
        unit = label.get(name) if logic else None
        (unit_shapes[unit] if unit else grey_shapes).insert(box)
        drawn[unit or "top level"] += 1
    print("layout_image: cells drawn " + ", ".join(f"{units[unit][0] if unit in units else unit} {count}" for unit, count in drawn.most_common()))
    missing = [units[unit][0] for unit in units if drawn[unit] == 0]
    if missing:
        sys.exit("layout_image: no cells drawn for " + ", ".join(missing))

    # signal pins, as ticks outside the die edge
    pin_shapes = layer(0x000000, "pins")
    pins = 0
    for entry in re.findall(r"^\s*- \S+ ([^;]*);", section("PINS"), re.M):
        if re.search(r"USE (POWER|GROUND)", entry):
            continue
        x, y = [int(value) / microns for value in re.search(r"\+ PLACED \( (-?\d+) (-?\d+) \)", entry).groups()]
        side = min((x - die[0], "west"), (die[2] - x, "east"), (y - die[1], "south"), (die[3] - y, "north"))[1]
        tick = {"west": db.DBox(die[0] - 16, y - 1.5, die[0], y + 1.5), "east": db.DBox(die[2], y - 1.5, die[2] + 16, y + 1.5),
                "south": db.DBox(x - 1.5, die[1] - 16, x + 1.5, die[1]), "north": db.DBox(x - 1.5, die[3], x + 1.5, die[3] + 16)}[side]
        pin_shapes.insert(tick)
        pins += 1
    print(f"layout_image: {pins} signal pins")
    if pins == 0:
        sys.exit(f"layout_image: no signal pins in {def_file}")
else:
    # supply straps, one colour a layer; vias and fill are left out
    strap_shapes = {"Metal5": layer(0x2ca02c, "Metal5"), "TopMetal1": layer(0xe07b00, "TopMetal1"),
                    "TopMetal2": layer(0x1f5fbf, "TopMetal2")}
    straps = Counter()
    for metal, wire_width, x1, y1, x2, y2 in re.findall(r"(?:ROUTED|NEW) (\w+) (\d+) \+ SHAPE STRIPE \( (\d+) (\d+) \) \( (\S+) (\S+) \)", section("SPECIALNETS")):
        if metal not in strap_shapes or int(wire_width) == 0:
            continue
        x2, y2 = (x1 if x2 == "*" else x2), (y1 if y2 == "*" else y2)
        half = int(wire_width) / 2 / microns
        box = db.DBox(int(x1) / microns, int(y1) / microns, int(x2) / microns, int(y2) / microns)
        strap_shapes[metal].insert(box.enlarged(half, 0) if x1 == x2 else box.enlarged(0, half))
        straps[metal] += 1
    print("layout_image: straps drawn " + ", ".join(f"{metal} {count}" for metal, count in straps.items()))
    missing = [metal for metal in strap_shapes if straps[metal] == 0]
    if missing:
        sys.exit("layout_image: no straps drawn on " + ", ".join(missing))

if picture == "metal":
    # A spare cell is used where its connections differ from the base, and a net is rewired where
    # it is new or its routing differs. Wires are drawn wider than they are, so they show.
    def wiring(path):
        connections, routing = defaultdict(set), {}
        for name, body in re.findall(r"^\s*- (\S+)(.*?) ;$", section("NETS", path), re.M | re.S):
            for instance, pin in re.findall(r"\( (\S+) (\S+) \)", body.split(" + ")[0]):
                if re.fullmatch(r"spare_\d+_\d+", instance):
                    connections[instance].add((pin, name))
            routing[name] = body.partition("+ ROUTED ")[2].split(" + ")[0]
        return connections, routing

    base_connections, base_routing = wiring(sys.argv[5])
    metal_connections, metal_routing = wiring(def_file)
    used = sorted(name for name in set(base_connections) | set(metal_connections) if base_connections[name] != metal_connections[name])
    rewired = sorted(name for name, routing in metal_routing.items() if routing and base_routing.get(name) != routing)
    eco_shapes = layer(0x00ff00, "metal ECO")
    for name in used:
        eco_shapes.insert(cells[name][1].enlarged(2 * scale, 2 * scale))
    segments = 0
    for name in rewired:
        for part in metal_routing[name].split(" NEW "):
            previous = None
            for x, y in re.findall(r"\( (\S+) (\S+)(?: \S+)? \)", part):
                point = (previous[0] if x == "*" else int(x) / microns, previous[1] if y == "*" else int(y) / microns)
                if previous:
                    eco_shapes.insert(db.DBox(*previous, *point).enlarged(0.75 * scale, 0.75 * scale))
                    segments += 1
                previous = point
    print(f"layout_image: spare cells used {' '.join(used) or 'none'}; {len(rewired)} nets rewired, {segments} wire segments drawn")
    if not used or not segments:
        sys.exit(f"layout_image: no used spare cells or no new wires in {def_file}")

if picture == "congestion":
    # Each gcell edge over the router's adjusted capacity is drawn as its gcell, darker where more
    # tracks are missing.
    report = texts[sys.argv[5]]
    found = re.findall(r"congestion:(\d+)\n\s*bbox = \(([\d.]+), ([\d.]+)\) - \(([\d.]+), ([\d.]+)\)", report)
    if len(found) != report.count("violation type:"):
        sys.exit(f"layout_image: {report.count('violation type:')} violations in {sys.argv[5]}, {len(found)} understood")
    levels = [(1, 0xff9900, "1 track over"), (2, 0xff0000, "2 tracks over"), (3, 0x000000, "3 or more over")]
    over_shapes = {level: layer(color, name) for level, color, name in levels}
    for missing, *corners in found:
        box = db.DBox(*map(float, corners))
        over_shapes[min(int(missing), 3)].insert(box.enlarged(1.5 * scale, 1.5 * scale))
    print(f"layout_image: {len(found)} gcell edges over the adjusted capacity drawn")

# macros, labelled by their wrapper, die outline and colour key
backing_shapes = layer(0xffffff)
label_shapes = layer(0x000000)
outline_shapes = layer(0x000000, fill=False)
for name, box in macros.items():
    outline_shapes.insert(box)
    macro_shapes.insert(box)
    wrapper = re.match(r"u_\w+?\\?[./]u_(\w+?)\\?[./]", name).group(1)
    write_text(wrapper, box.center().x, box.center().y, db.HAlign.HAlignCenter, backing_shapes)
outline_shapes.insert(db.DBox(*die))
entries = sorted([(number, name) for number, color, name, fill in layers if name], key=lambda entry: entry[1] in ("top level", "spare cells", "pins", "metal ECO") or "over" in entry[1])
columns = -(-len(entries) // key_rows)
widths = [(7.5 * max(len(name) for number, name in entries[column::columns]) + 12) * scale for column in range(columns)]
spare = (frame.width() - 2 * scale - sum(widths)) / columns
for position, (number, name) in enumerate(entries):
    column = position % columns
    x = frame.left + 2 * scale + sum(widths[:column]) + column * spare
    y = die[1] - 20 - (position // columns + 0.5) * 14 * scale - 4 * scale
    top.shapes(layout.layer(number, 0)).insert(db.DBox(x, y - 4 * scale, x + 8 * scale, y + 4 * scale))
    write_text(name, x + 11 * scale, y)

# picture
view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-font", "0")
view.show_layout(layout, False)
view.clear_layers()
for number, color, name, fill in layers:
    node = lay.LayerPropertiesNode()
    node.source = f"{number}/0"
    node.fill_color = node.frame_color = color if color is not None else 0
    node.dither_pattern = 0 if fill else 1
    view.insert_layer(view.end_layers(), node)
view.max_hier()
height = round(width * frame.height() / frame.width())
view.save_image_with_options(png_file, width, height, 0, 3, 0, frame, False)
print(f"layout_image: {png_file}, {width} x {height} pixels")
