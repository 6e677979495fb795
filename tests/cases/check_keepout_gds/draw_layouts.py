# ============================================================================
# draw_layouts.py   layouts of the GDS keep-out check case
# ============================================================================

import argparse
import os

import klayout.db as db

parser = argparse.ArgumentParser()
parser.add_argument("--area", nargs=4, type=float, required=True, metavar=("X0", "Y0", "X1", "Y1"))
parser.add_argument("--output", required=True)
args = parser.parse_args()

x0, y0, x1, y1 = args.area
os.makedirs(args.output, exist_ok=True)


def draw(faults):
    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("jackdaw")
    top.shapes(layout.layer(39, 0)).insert(db.DBox(x0 - 100, y0 - 100, x1 + 100, y1 + 100))

    # Allowed: every keep-out layer west of the keep-out, one wire abutting
    # its west edge, the no-fill purposes and TopMetal2 over all of it, and
    # a Metal1 text inside it
    for number in (8, 10, 30, 50, 67, 126):
        top.shapes(layout.layer(number, 0)).insert(db.DBox(x0 - 60, y0, x0 - 40, y1))
        top.shapes(layout.layer(number, 23)).insert(db.DBox(x0, y0, x1, y1))
    top.shapes(layout.layer(50, 0)).insert(db.DBox(x0 - 10, y0 + 70, x0, y0 + 80))
    top.shapes(layout.layer(134, 0)).insert(db.DBox(x0, y0, x1, y1))
    top.shapes(layout.layer(8, 25)).insert(db.DText("monitor", db.DTrans(x0 + 150, y0 + 150)))
    if not faults:
        return layout

    # Faults: Metal1 drawing, a 10 x 10 array of Metal3 fill squares in a
    # cell of its own, a TopMetal1 pin across the east edge, and Metal5 on a
    # datatype that the kit's layer properties do not name
    top.shapes(layout.layer(8, 0)).insert(db.DBox(x0 + 20, y0 + 20, x0 + 30, y0 + 30))
    square = layout.create_cell("case_fill_metal3")
    square.shapes(layout.layer(30, 22)).insert(db.DBox(0, 0, 1, 1))
    origin = db.DVector(x0 + 120, y0 + 70)
    top.insert(db.DCellInstArray(square.cell_index(), db.DTrans(origin), db.DVector(2, 0), db.DVector(0, 2), 10, 10))
    top.shapes(layout.layer(126, 2)).insert(db.DBox(x1 - 5, y0 + 170, x1 + 15, y0 + 174))
    top.shapes(layout.layer(67, 7)).insert(db.DBox(x0 + 200, y0 + 250, x0 + 203, y0 + 251))
    return layout


draw(True).write(os.path.join(args.output, "bad.gds"))
draw(False).write(os.path.join(args.output, "good.gds"))
db.Layout().write(os.path.join(args.output, "no_top.gds"))
with open(os.path.join(args.output, "not_gds.gds"), "w") as stream:
    stream.write("jackdaw\n")
