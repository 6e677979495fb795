# ============================================================================
# pad_ring_gds.py   the pad ring of a layout, cut out for the kit's DRC
# ============================================================================
#
#   python3 scripts/pad_ring_gds.py --gds FINAL.gds --core X0 Y0 X1 Y1 \
#       --cells STDCELLS.gds --output RING.gds
#
# Writes a layout of all that lies outside the core box: the seal ring, the
# pads, their bond pads, corners and fillers, the pad straps, the core's
# supply ring and the fill there. Each top-level instance and shape of the
# top cell that overlaps the area outside the core is kept whole, so the cut
# makes no new edge; the rest is left out. A supply strap or rail that runs
# on into the core is kept at its full length.
#
# Standard cells are left out however they lie. Their layouts reach a
# quarter of a micron past their outlines, so the cells of the core's edge
# overlap the area outside it, and alone, without their neighbours, their
# implant shapes would fall under the kit's least area. Each must lie within
# a micron of the core box.
#
# The kit's DRC decks then run on this smaller layout in a fraction of the
# time they take over the whole die.

import argparse
import sys

import klayout.db as db

parser = argparse.ArgumentParser(description=__doc__)
parser.add_argument("--gds", required=True, help="the layout")
parser.add_argument("--core", required=True, nargs=4, type=float, metavar=("X0", "Y0", "X1", "Y1"),
                    help="the core box in um; what lies wholly inside it is left out")
parser.add_argument("--cells", required=True, help="the standard cells' layout, whose cells are left out")
parser.add_argument("--output", required=True, help="the cut-out layout")
args = parser.parse_args()

layout = db.Layout()
layout.read(args.gds)
tops = layout.top_cells()
if len(tops) != 1:
    sys.exit(f"pad_ring_gds: {args.gds} has {len(tops)} top cells, not one")
top = tops[0]

core = db.DBox(*args.core).to_itype(layout.dbu)
die = top.bbox()
if core.empty() or not die.contains(core.p1) or not die.contains(core.p2):
    sys.exit(f"pad_ring_gds: the core {args.core} does not lie inside the layout {top.dbbox()}")

cells = db.Layout()
cells.read(args.cells)
cell_names = {cell.name for cell in cells.each_cell()}
if not cell_names:
    sys.exit(f"pad_ring_gds: {args.cells} holds no cell")
core_margin = core.enlarged(db.Vector(round(1 / layout.dbu), round(1 / layout.dbu)))


def outside(box):
    """True where the box reaches past the core box (more than onto its edge)."""
    return not (core.contains(box.p1) and core.contains(box.p2))


# The kept instances and shapes go into a new top cell of the same name,
# and the old top cell goes with every cell that only it used
kept = layout.create_cell(top.name + "__ring")
kept_instances = 0
dropped_instances = 0
standard_cells = 0
for inst in top.each_inst():
    if layout.cell(inst.cell_index).name in cell_names:
        if not (core_margin.contains(inst.bbox().p1) and core_margin.contains(inst.bbox().p2)):
            sys.exit(f"pad_ring_gds: the standard cell {layout.cell(inst.cell_index).name} at "
                     f"{inst.dbbox()} lies outside the core")
        standard_cells += 1
        dropped_instances += 1
    elif outside(inst.bbox()):
        kept.insert(inst.cell_inst)
        kept_instances += 1
    else:
        dropped_instances += 1

# A shape is kept if it overlaps the area outside the core: each shape is
# judged alone (no merge), and kept whole
ring = db.Region(die) - db.Region(core)
kept_shapes = 0
dropped_shapes = 0
for index in layout.layer_indexes():
    shapes = db.Region(top.shapes(index))
    if shapes.is_empty():
        continue
    shapes.merged_semantics = False
    selected = shapes.overlapping(ring)
    kept.shapes(index).insert(selected)
    kept_shapes += selected.count()
    dropped_shapes += shapes.count() - selected.count()
    texts = db.Texts(top.shapes(index))
    for text in texts.each():
        if outside(text.bbox()):
            kept.shapes(index).insert(text)

if kept_instances == 0:
    sys.exit("pad_ring_gds: no instance lies outside the core")

name = top.name
top.prune_cell()
kept.name = name
layout.write(args.output)
print(f"pad_ring_gds: {args.output} holds {kept_instances} instances and {kept_shapes} shapes "
      f"of {name} outside the core {args.core} um "
      f"({dropped_instances} instances, {standard_cells} of them standard cells, and {dropped_shapes} shapes "
      f"left out)")
