import os
import re
import sys

import klayout.db as db

# words: DEF, output GDS; the kit's files come from the environment
def_file, gds_file = sys.argv[1], sys.argv[2]
platform = os.environ["PLATFORM"]
lef_files = [os.environ["TECH_LEF"], os.environ["CELL_LEF"]] + os.environ["MACRO_LEFS"].split()
cell_gds = os.environ["CELL_GDS"].split()
# the SRAM layouts name a few empty placeholder cells of their bit-cell kit
allowed_empty = re.compile(r"RM_IHPSG13_\dP_BITKIT_16x2_(CORNER|EDGE_TB|LE_con_corner|LE_con_edge_lr|LE_con_tap_lr|POWER_ramtap|TAP|TAP_LR)$")

# technology
# Every path is made absolute, since the technology file's LEF and map paths would otherwise
# count from the DEF's folder and vias would be lost with only a warning.
technology = db.Technology()
technology.load(os.path.join(platform, "sg13g2.lyt"))
options = technology.load_layout_options
lefdef = options.lefdef_config
lefdef.map_file = os.path.join(platform, "sg13g2.map")
lefdef.lef_files = [os.path.abspath(path) for path in lef_files]
lefdef.read_lef_with_def = False

# placed and routed design
layout = db.Layout()
layout.read(def_file, options)
top = layout.top_cell()
if top is None:
    sys.exit(f"gds: no single top cell in {def_file}")

# cell layouts replace the LEF abstracts
abstracts = {cell.name for cell in layout.each_cell() if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA_")}
for name in abstracts:
    layout.cell(name).clear()
gds_options = db.LoadLayoutOptions()
gds_options.cell_conflict_resolution = db.LoadLayoutOptions.CellConflictResolution.OverwriteCell
for path in cell_gds:
    layout.read(path, gds_options)

# cells that nothing uses, and cells that have no layout
for cell in list(layout.top_cells()):
    if cell.cell_index() != top.cell_index():
        cell.prune_cell()
missing = sorted(cell.name for cell in [layout.cell(index) for index in top.called_cells()]
                 if cell.is_empty() and not allowed_empty.match(cell.name) and not cell.name.startswith("VIA_"))
if missing:
    sys.exit("gds: cells without a layout: " + " ".join(missing))

layout.write(gds_file)
print(f"gds: {gds_file}, top cell {top.name}, {len(list(top.called_cells()))} cells below it")
