import multiprocessing
import os
import sys
import time
import xml.etree.ElementTree as tree
from concurrent.futures import ProcessPoolExecutor

import klayout.db as db

# words: base GDS, revision GDS; the kit's layer table comes from the environment
base_file, revision_file = sys.argv[1], sys.argv[2]
start = time.time()

# The kit's rule deck checks Cont with the front-end layers, and a spare cell is reached on its
# Metal1 pins, so a contact change means new base masks and is refused like any other.
metal_layers = {"Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1", "TopMetal2",
                "Via1", "Via2", "Via3", "Via4", "TopVia1", "TopVia2"}
# the datatypes that routing, pins, their labels and metal fill are written on
metal_purposes = {"drawing", "pin", "label", "text", "filler"}


def fail(message):
    print(f"FAIL  changed masks: {message}")
    sys.exit(1)


# kit layer names
names = {}
try:
    for entry in tree.parse(os.environ["KIT_LAYERS"]).getroot().iter("properties"):
        layer, datatype = entry.findtext("source").split("@")[0].split("/")
        names[(int(layer), int(datatype))] = entry.findtext("name")
except (KeyError, OSError, ValueError, tree.ParseError) as error:
    fail(f"no kit layer table ({error!r})")


def read(path):
    layout = db.Layout()
    try:
        layout.read(path)
    except RuntimeError as error:
        fail(f"cannot read {path}: {error}")
    tops = layout.top_cells()
    if len(tops) != 1:
        fail(f"{path} has {len(tops)} top cells, not one")
    print(f"{path}: top cell {tops[0].name}, {layout.cells()} cells")
    return layout, tops[0]


layouts = [read(base_file), read(revision_file)]
if layouts[0][0].dbu != layouts[1][0].dbu:
    fail(f"database units differ, {layouts[0][0].dbu} and {layouts[1][0].dbu} um")
dbu = layouts[0][0].dbu

# Shapes are compared hierarchically, so the cells that both streams share cost little. A text
# becomes a 2 dbu square that carries its string as a property, and squares count as the same
# only where their strings are.
def compare(key):
    store = db.DeepShapeStore()
    same_string = db.PropertyConstraint.SamePropertiesConstraint
    regions, texts = [], []
    for layout, top in layouts:
        index = layout.layer(*key)
        regions.append(db.Region(top.begin_shapes_rec(index), store))
        texts.append(db.Texts(top.begin_shapes_rec(index), store).polygons(1, "string"))
    difference = regions[0] ^ regions[1]
    text_count = (texts[0].not_(texts[1], same_string) + texts[1].not_(texts[0], same_string)).count()
    return difference.count(), difference.area() * dbu * dbu, text_count


# Layers are shared out to four forked processes, which see both layouts without reading them
# again. A process that dies stops the run with an error rather than a missing row.
keys = sorted({(info.layer, info.datatype) for layout, top in layouts for info in layout.layer_infos()})
print(f"\n{'layer':<22}{'gds':>8}  {'result':<8}{'polygons':>10}{'area um2':>14}{'texts':>8}")
changed = []
with ProcessPoolExecutor(4, mp_context=multiprocessing.get_context("fork")) as pool:
    for key, (polygons, area, text_count) in zip(keys, pool.map(compare, keys)):
        name = names.get(key, "unnamed")
        result = "differs" if polygons or text_count else "same"
        print(f"{name:<22}{'%d/%d' % key:>8}  {result:<8}{polygons:>10}{area:>14.3f}{text_count:>8}")
        if polygons or text_count:
            changed.append((name, key))

# verdict
print(f"\n{len(keys)} layers compared in {time.time() - start:.0f} s")
refused = [f"{name} {'%d/%d' % key}" for name, key in changed
           if name.split(".")[0] not in metal_layers or name.split(".")[-1] not in metal_purposes]
if refused:
    fail(f"not only metal and via layers differ ({', '.join(refused)})")
if not changed:
    print("changed masks: no layer differs")
else:
    print(f"changed masks: only metal and via layers differ ({', '.join(name for name, key in changed)})")
