"""The kit's DRC decks on the neighbourhood of every SRAM, with the SRAMs' own layout in it.

usage: macro_drc.py GDS WORK [--threads N]
       macro_drc.py WORK --def DEF [--pairs] [--threads N]
       macro_drc.py WORK --stack NAME [--gap UM] [--threads N]

Sign-off's drc takes the kit's SRAMs as black boxes: it checks the design's shapes against their
metal, but not their wells, devices and inner metal against anything beside them, so two SRAMs
too close together, or an SRAM's well beside a row of cells, go unseen there. This script cuts a
strip along each edge of each SRAM out of the streamed layout (6 um into the SRAM, 6 um out of
it and 6 um past its corners; strips that overlap are joined), and runs the kit's main deck and
its extra rules (sg13g2_maximal) on the strips, flat. The SRAMs break some rules of their own,
and cutting the strips breaks width and enclosure rules where they cut, so each SRAM is also
checked alone, with the same strips around it, in a second run with the SRAMs set apart. A marker
of the layout counts when
it lies at least EDGE_MARGIN inside the strips and the run of its SRAM alone has no marker of the same
rule at the same place. Density is left out, since the strips have no meaningful density.

--def DEF checks the SRAMs alone as a floorplan's DEF places them, with the kit's layouts, before
there is any GDS: this finds two SRAMs too close together, but nothing between an SRAM and cells.
--pairs checks only the space between two SRAMs less than 20 um apart, with 6 um of each, in place
of every edge; with no such pair there is nothing to check, and the script says so.

--stack NAME checks a layout built here in place of GDS: two instances of the kit's SRAM NAME,
one upright and one mirrored above it, their top edges --gap um apart, as two SRAMs stand in each
column of the floorplan. With no gap, as two SRAMs stood in release 1.8's floorplan, the script
must fail; with the floorplan's gap it must pass.

The script fails when any marker counts, and also when the streamed layout has no SRAM, when a
run of the deck ends without its report, or when a report cannot be read.
"""

import argparse
import concurrent.futures
import math
import os
import subprocess
import sys

import klayout.db as db
import klayout.rdb as rdb

OUTSIDE = 6.0
INSIDE = 6.0
PAST_CORNER = 6.0
EDGE_MARGIN = 1.0
SRAM_PREFIX = "RM_IHPSG13_"
# the runs of the SRAMs alone lie this far apart, more than a die's width
STRIDE = 4000.0
# --pairs checks only between SRAMs nearer than this to each other
PAIR_DISTANCE = 20.0
RUN_SECONDS = 3600


def kit_path(*parts):
    root = os.environ.get("PDK_ROOT")
    if not root:
        sys.exit("macro drc: PDK_ROOT is not set")
    path = os.path.join(root, "ihp-sg13g2", *parts)
    if not os.path.exists(path):
        sys.exit(f"macro drc: {path} is missing")
    return path


def lef_height(name):
    lef = kit_path("libs.ref", "sg13g2_sram", "lef", f"{name}.lef")
    with open(lef) as handle:
        for line in handle:
            words = line.split()
            if len(words) >= 4 and words[0] == "SIZE" and words[2] == "BY":
                return float(words[3])
    sys.exit(f"macro drc: no SIZE in {lef}")


def stacked_pair(name, gap):
    """Two SRAMs, R0 below and MX above, top edges gap apart."""
    layout = db.Layout()
    layout.read(kit_path("libs.ref", "sg13g2_sram", "gds", f"{name}.gds"))
    sram = layout.cell(name)
    if sram is None:
        sys.exit(f"macro drc: the kit's GDS has no cell {name}")
    height = lef_height(name)
    top = layout.create_cell("stacked_pair")
    top.insert(db.DCellInstArray(sram.cell_index(), db.DTrans(db.DTrans.R0, 0.0, 0.0)))
    top.insert(db.DCellInstArray(sram.cell_index(), db.DTrans(db.DTrans.M0, 0.0, 2.0 * height + gap)))
    return layout, top


def placed_srams(def_file):
    """The SRAMs as a DEF places them, with the kit's layouts, in a die of the DEF's outline."""
    with open(def_file) as handle:
        text = handle.read()
    units = None
    die = None
    placed = []
    in_components = False
    statement = ""
    for line in text.splitlines():
        words = line.split()
        if words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
            units = float(words[3])
        elif words[:1] == ["DIEAREA"]:
            numbers = [float(w) for w in words if w.lstrip("-").isdigit()]
            if len(numbers) != 4:
                sys.exit(f"macro drc: FAIL. cannot read the DIEAREA line of {def_file}")
            die = numbers
        elif words[:1] == ["COMPONENTS"]:
            in_components = True
        elif words[:2] == ["END", "COMPONENTS"]:
            in_components = False
        elif in_components:
            statement += " " + line.strip()
            if not statement.rstrip().endswith(";"):
                continue
            words = statement.split()
            statement = ""
            if len(words) < 3 or not words[2].startswith(SRAM_PREFIX):
                continue
            try:
                at = next(i for i, w in enumerate(words) if w in ("FIXED", "PLACED"))
                x, y, orient = float(words[at + 2]), float(words[at + 3]), words[at + 5]
            except (StopIteration, IndexError, ValueError):
                sys.exit(f"macro drc: FAIL. cannot read the placement of {words[1]} in {def_file}")
            placed.append((words[1], words[2], x, y, orient))
    if units is None or die is None:
        sys.exit(f"macro drc: FAIL. {def_file} gives no units or no outline")
    layout = db.Layout()
    top = layout.create_cell("placed_srams")
    masters = {}
    for name, master, x, y, orient in placed:
        if master not in masters:
            single = db.Layout()
            single.read(kit_path("libs.ref", "sg13g2_sram", "gds", f"{master}.gds"))
            cell = single.cell(master)
            if cell is None:
                sys.exit(f"macro drc: the kit's GDS has no cell {master}")
            target = layout.create_cell(master)
            target.copy_tree(cell)
            masters[master] = (target, lef_height(master))
        target, height = masters[master]
        x, y = x / units, y / units
        if orient == "N":
            place = db.DTrans(db.DTrans.R0, x, y)
        elif orient == "FS":
            place = db.DTrans(db.DTrans.M0, x, y + height)
        else:
            sys.exit(f"macro drc: FAIL. {name} is placed {orient}; only N and FS are read")
        top.insert(db.DCellInstArray(target.cell_index(), place))
    return layout, top, db.DBox(die[0] / units, die[1] / units, die[2] / units, die[3] / units)


def sram_instances(layout, top):
    found = []
    for instance in top.each_inst():
        name = instance.cell.name
        if name.startswith(SRAM_PREFIX):
            found.append((name, instance.dcplx_trans, instance.dbbox()))
    return found


def ring_of(boxes, die, dbu):
    """The strips along every SRAM edge, joined into one region of the die."""
    ring = db.Region()
    for box in boxes:
        l, b, r, t = box.left, box.bottom, box.right, box.top
        for strip in (db.DBox(l - PAST_CORNER, b - OUTSIDE, r + PAST_CORNER, b + INSIDE),
                      db.DBox(l - PAST_CORNER, t - INSIDE, r + PAST_CORNER, t + OUTSIDE),
                      db.DBox(l - OUTSIDE, b - PAST_CORNER, l + INSIDE, t + PAST_CORNER),
                      db.DBox(r - INSIDE, b - PAST_CORNER, r + OUTSIDE, t + PAST_CORNER)):
            ring.insert((strip & die).to_itype(dbu))
    return ring.merged()


def pair_region(boxes, die, dbu):
    """The space between every two SRAMs less than PAIR_DISTANCE apart, with INSIDE of each and
    PAST_CORNER beyond their common edge."""
    region = db.Region()
    pairs = 0
    for i, a in enumerate(boxes):
        for b in boxes[i + 1:]:
            spans = []
            gap = 0.0
            for a_low, a_high, b_low, b_high in ((a.left, a.right, b.left, b.right), (a.bottom, a.top, b.bottom, b.top)):
                if min(a_high, b_high) > max(a_low, b_low):
                    spans.append((max(a_low, b_low) - PAST_CORNER, min(a_high, b_high) + PAST_CORNER))
                else:
                    low, high = min(a_high, b_high), max(a_low, b_low)
                    gap = max(gap, high - low)
                    spans.append((low - INSIDE, high + INSIDE))
            if gap >= PAIR_DISTANCE:
                continue
            pairs += 1
            region.insert((db.DBox(spans[0][0], spans[1][0], spans[0][1], spans[1][1]) & die).to_itype(dbu))
    return region.merged(), pairs


def cut_windows(layout, top, ring, out, out_top, shift):
    """The ring cut out of top into out_top, moved by shift, in rectangles that abut, so that
    shapes cut between two rectangles join again."""
    pieces = ring.decompose_trapezoids_to_region(db.Polygon.TD_htrapezoids)
    for polygon in pieces.each():
        box = polygon.bbox()
        if polygon.area() != box.area():
            sys.exit("macro drc: FAIL. the ring does not fall into rectangles")
        clipped = layout.cell(layout.clip(top.cell_index(), box))
        piece = out.create_cell(f"window_{out.cells()}")
        piece.copy_tree(clipped)
        out_top.insert(db.CellInstArray(piece.cell_index(), db.Trans(shift)))
    return pieces.count()


def design_windows(layout, top, ring, path):
    out = db.Layout()
    out.dbu = layout.dbu
    out_top = out.create_cell("windows")
    count = cut_windows(layout, top, ring, out, out_top, db.Vector(0, 0))
    out.write(path)
    return count


def srams_apart(layout, top, ring, path):
    """Each SRAM alone with its part of the ring, the k-th moved k * STRIDE to the east."""
    out = db.Layout()
    out.dbu = layout.dbu
    out_top = out.create_cell("windows")
    grow = int(round((OUTSIDE + PAST_CORNER) / layout.dbu))
    number = 0
    for instance in top.each_inst():
        if not instance.cell.name.startswith(SRAM_PREFIX):
            continue
        number += 1
        single = db.Layout()
        single.dbu = layout.dbu
        single_top = single.create_cell("single")
        sram = single.create_cell(instance.cell.name)
        sram.copy_tree(instance.cell)
        single_top.insert(db.CellInstArray(sram.cell_index(), instance.cplx_trans))
        near = ring & db.Region(instance.bbox().enlarged(grow, grow))
        cut_windows(single, single_top, near, out, out_top, db.Vector(int(round(number * STRIDE / layout.dbu)), 0))
    out.write(path)


def run_deck(gds, folder, threads):
    os.makedirs(folder, exist_ok=True)
    runner = kit_path("libs.tech", "klayout", "tech", "drc", "run_drc.py")
    python = os.environ.get("PYTHON_EXE", sys.executable)
    command = [python, runner, f"--path={gds}", "--topcell=windows", f"--run_dir={folder}",
               f"--mp={threads}", "--run_mode=flat", "--no_density"]
    log = os.path.join(folder, "run.log")
    with open(log, "w") as handle:
        try:
            subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT, timeout=RUN_SECONDS, check=False)
        except subprocess.TimeoutExpired:
            sys.exit(f"macro drc: FAIL. the deck did not end within {RUN_SECONDS} s, log in {log}")
    reports = [os.path.join(folder, name) for name in sorted(os.listdir(folder)) if name.endswith("_full.lyrdb")]
    if len(reports) != 1:
        sys.exit(f"macro drc: FAIL. the deck left {len(reports)} full reports in {folder}, log in {log}")
    with open(log) as handle:
        text = handle.read()
    if "sg13g2_maximal" not in text:
        sys.exit(f"macro drc: FAIL. the extra rules did not run, log in {log}")
    if "Total DRC Run time" not in text:
        sys.exit(f"macro drc: FAIL. the deck did not finish, log in {log}")
    return reports[0]


def markers(report):
    """Each marker's rule and bounding box, in um."""
    database = rdb.ReportDatabase("")
    database.load(report)
    categories = {category.rdb_id(): category.name() for category in database.each_category()}
    found = []
    for item in database.each_item():
        name = categories.get(item.category_id())
        if name is None:
            sys.exit(f"macro drc: FAIL. a marker in {report} has no rule")
        boxes = []
        for value in item.each_value():
            if value.is_box():
                boxes.append(value.box())
            elif value.is_edge_pair():
                boxes.append(value.edge_pair().bbox())
            elif value.is_polygon():
                boxes.append(value.polygon().bbox())
            elif value.is_edge():
                boxes.append(value.edge().bbox())
            elif value.is_path():
                boxes.append(value.path().bbox())
        if not boxes:
            sys.exit(f"macro drc: FAIL. a marker of {name} in {report} has no shape")
        box = boxes[0]
        for other in boxes[1:]:
            box = box + other
        found.append((name, box))
    return found


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("gds", nargs="?")
    parser.add_argument("work")
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--def", dest="def_file")
    parser.add_argument("--pairs", action="store_true")
    parser.add_argument("--stack")
    parser.add_argument("--gap", type=float, default=0.0)
    options = parser.parse_args()
    os.makedirs(options.work, exist_ok=True)

    if options.def_file:
        layout, top, die = placed_srams(options.def_file)
        source = f"the SRAMs placed in {options.def_file}"
    elif options.stack:
        layout, top = stacked_pair(options.stack, options.gap)
        die = top.dbbox()
        source = f"two {options.stack} stacked {options.gap} um apart"
    else:
        if not options.gds or not os.path.isfile(options.gds):
            sys.exit(f"macro drc: FAIL. no layout at {options.gds}")
        layout = db.Layout()
        layout.read(options.gds)
        tops = layout.top_cells()
        if len(tops) != 1:
            sys.exit(f"macro drc: FAIL. {options.gds} has {len(tops)} top cells")
        top = tops[0]
        die = top.dbbox()
        source = options.gds
    instances = sram_instances(layout, top)
    if not instances:
        sys.exit(f"macro drc: FAIL. {source} has no SRAM")
    dbu = layout.dbu
    if options.pairs:
        ring, pairs = pair_region([box for _, _, box in instances], die, dbu)
        if pairs == 0:
            print(f"macro drc: PASS. no two of the {len(instances)} SRAMs of {source} lie within {PAIR_DISTANCE} um of each other, so nothing lies between them to check")
            return 0
        print(f"macro drc: {pairs} pairs of SRAMs less than {PAIR_DISTANCE} um apart")
    else:
        ring = ring_of([box for _, _, box in instances], die, dbu)

    design_gds = os.path.join(options.work, "design_windows.gds")
    alone_gds = os.path.join(options.work, "sram_windows.gds")
    pieces = design_windows(layout, top, ring, design_gds)
    srams_apart(layout, top, ring, alone_gds)
    print(f"macro drc: {len(instances)} SRAMs in {source}, windows of {ring.area() * dbu * dbu:.0f} um2 in {pieces} rectangles")

    threads = max(1, options.threads // 2)
    with concurrent.futures.ThreadPoolExecutor(max_workers=2) as pool:
        design_run = pool.submit(run_deck, os.path.abspath(design_gds), os.path.abspath(os.path.join(options.work, "design")), threads)
        alone_run = pool.submit(run_deck, os.path.abspath(alone_gds), os.path.abspath(os.path.join(options.work, "srams")), threads)
        design_report = design_run.result()
        alone_report = alone_run.result()

    inner = ring.sized(-int(round(EDGE_MARGIN / dbu)))
    def key(name, box, shift):
        return (name, round((box.left - shift) / dbu), round(box.bottom / dbu), round((box.right - shift) / dbu), round(box.top / dbu))
    own = {key(name, box, STRIDE * math.floor((box.center().x + STRIDE / 4) / STRIDE)) for name, box in markers(alone_report)}
    design = markers(design_report)
    counted = {}
    cut = 0
    inherent = 0
    for name, box in design:
        if not (db.Region(box.to_itype(dbu).enlarged(1, 1)) - inner).is_empty():
            cut += 1
            continue
        if key(name, box, 0) in own:
            inherent += 1
            continue
        counted.setdefault(name, []).append(box)
    print(f"macro drc: {len(design)} markers in the windows: {inherent} the SRAMs' own, "
          f"{cut} within {EDGE_MARGIN} um of a window's cut, {sum(len(v) for v in counted.values())} counted")
    for name in sorted(counted):
        places = sorted(counted[name], key=lambda b: (b.bottom, b.left))
        shown = "; ".join(f"({b.center().x:.3f}, {b.center().y:.3f})" for b in places[:4])
        more = f" and {len(places) - 4} more" if len(places) > 4 else ""
        print(f"  {name}: {len(places)} at {shown}{more} um")
    if counted:
        print(f"macro drc: FAIL. {len(counted)} rules broken {'between' if options.pairs else 'beside'} the SRAMs of {source}")
        return 1
    where = f"between the {pairs} pairs of SRAMs" if options.pairs else f"beside the {len(instances)} SRAMs"
    print(f"macro drc: PASS. no rule broken {where} of {source}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
