# ============================================================================
# draw_layouts.py   layouts of the pad ring DRC check's case
# ============================================================================
#
# A small die (its outline on prBoundary) with a core box and, outside it, a pad: TopMetal1 and
# TopMetal2 plates joined by a 5 x 5 array of TopVia2 cuts of the kit's
# size and pitch. A standard cell of the kit stands at the core's east
# edge, its layout reaching past the core box as the kit's cells do.
#
#   good.gds   as above
#   bad.gds    a second array over the pad, 0.36 um off the pad's own, as
#              a grid's via between the pad's two plates would stand: its
#              cuts merge with the pad's into shapes wider than 0.9 um
#              (TV2.a) and stand closer than 1.06 um to others (TV2.b)
#   stray.gds  the standard cell moved out of the core

import argparse
import os

import klayout.db as db

parser = argparse.ArgumentParser()
parser.add_argument("--cells", required=True, help="the kit's standard cell layout")
parser.add_argument("--output", required=True)
args = parser.parse_args()
os.makedirs(args.output, exist_ok=True)

DIE = db.DBox(0, 0, 400, 400)
CORE = db.DBox(100, 100, 300, 300)
BOUNDARY = (189, 4)
TOPMETAL1, TOPVIA2, TOPMETAL2 = (126, 0), (133, 0), (134, 0)


def via_array(layout, name, pitch=1.96, count=5):
    cell = layout.create_cell(name)
    for i in range(count):
        for j in range(count):
            cell.shapes(layout.layer(*TOPVIA2)).insert(
                db.DBox(i * pitch, j * pitch, i * pitch + 0.9, j * pitch + 0.9))
    return cell


def draw(offset=None, cell_x=None):
    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("jackdaw")
    top.shapes(layout.layer(*BOUNDARY)).insert(DIE)

    # The pad, in a cell of its own, west of the core
    pad = layout.create_cell("case_pad")
    pad.shapes(layout.layer(*TOPMETAL1)).insert(db.DBox(0, 0, 20, 20))
    pad.shapes(layout.layer(*TOPMETAL2)).insert(db.DBox(0, 0, 20, 20))
    cuts = via_array(layout, "case_pad_cuts")
    pad.insert(db.DCellInstArray(cuts.cell_index(), db.DTrans(db.DVector(5.55, 5.55))))
    top.insert(db.DCellInstArray(pad.cell_index(), db.DTrans(db.DVector(40, 180))))

    # A second array over the pad's cuts, at the top level
    if offset is not None:
        extra = via_array(layout, "VIA_case_extra")
        top.insert(db.DCellInstArray(extra.cell_index(), db.DTrans(db.DVector(40 + 5.55 + offset, 180 + 5.55))))

    # A standard cell of the kit at the core's east edge
    kit = db.Layout()
    kit.read(args.cells)
    source = kit.cell("sg13g2_fill_1")
    if source is None:
        raise RuntimeError(f"{args.cells} holds no sg13g2_fill_1")
    fill = layout.create_cell("sg13g2_fill_1")
    fill.copy_tree(source)
    x = CORE.right - 0.48 if cell_x is None else cell_x
    top.insert(db.DCellInstArray(fill.cell_index(), db.DTrans(db.DVector(x, 200))))
    return layout


draw().write(os.path.join(args.output, "good.gds"))
draw(offset=0.36).write(os.path.join(args.output, "bad.gds"))
draw(cell_x=CORE.right + 20).write(os.path.join(args.output, "stray.gds"))
print(f"draw_layouts: good.gds, bad.gds and stray.gds in {args.output}, core {CORE.left:g} {CORE.bottom:g} "
      f"{CORE.right:g} {CORE.top:g}")
