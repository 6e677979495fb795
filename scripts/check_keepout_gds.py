# ============================================================================
# check_keepout_gds.py   process monitor keep-out in the final GDS
# ============================================================================

import argparse
import os
import re
import sys
import xml.etree.ElementTree as tree

import klayout.db as db

parser = argparse.ArgumentParser()
parser.add_argument("--gds", required=True)
parser.add_argument("--area", nargs=4, type=float, required=True, metavar=("X0", "Y0", "X1", "Y1"))
parser.add_argument("--layers", nargs="+", required=True)
args = parser.parse_args()


def stop(message):
    print(f"FAIL: {message}")
    print(f"check_keepout_gds: {args.gds} is not judged")
    sys.exit(1)


# ============================================================================
# Layers of the kit
# ============================================================================

# Every datatype of a keep-out layer counts but its no-fill purpose, which
# only marks where fill must not go and which the flow draws over the
# keep-out. Texts put nothing on a mask and are not counted.
if "PDK_ROOT" not in os.environ:
    stop("PDK_ROOT names no kit folder")
properties = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2", "libs.tech", "klayout", "tech", "sg13g2.lyp")
if not os.path.isfile(properties):
    stop(f"the kit's layer properties {properties} are missing")

purpose_names = {}
layer_numbers = {}
for entry in tree.parse(properties).getroot().iter("properties"):
    match = re.fullmatch(r"(\w+)\.(\w+)", entry.findtext("name") or "")
    source = re.fullmatch(r"(\d+)/(\d+)(@\d+)?", entry.findtext("source") or "")
    if match and source:
        number, datatype = int(source[1]), int(source[2])
        purpose_names[number, datatype] = match[0]
        layer_numbers.setdefault(match[1], set()).add(number)

judged = {}
for name in args.layers:
    numbers = layer_numbers.get(name, set())
    if len(numbers) != 1:
        stop(f"the kit's layer properties give no single layer number for {name}")
    number = numbers.pop()
    no_fill = [datatype for (layer, datatype), purpose in purpose_names.items()
               if layer == number and purpose == f"{name}.nofill"]
    if not no_fill:
        stop(f"the kit's layer properties give no no-fill purpose for {name}")
    judged[number] = (name, no_fill[0])

# ============================================================================
# Layout
# ============================================================================

if not os.path.isfile(args.gds):
    stop(f"{args.gds} cannot be read: no such file")
layout = db.Layout()
try:
    layout.read(args.gds)
except RuntimeError as error:
    stop(f"{args.gds} cannot be read: {error}")
tops = layout.top_cells()
if not tops:
    stop(f"{args.gds} holds no top cell")
if len(tops) > 1:
    stop(f"{args.gds} holds {len(tops)} top cells: " + ", ".join(cell.name for cell in tops))
top = tops[0]

dbu = layout.dbu
x0, y0, x1, y1 = args.area
keepout = db.DBox(x0, y0, x1, y1).to_itype(dbu)
if keepout.width() <= 0 or keepout.height() <= 0:
    stop(f"the keep-out {x0:g}, {y0:g} to {x1:g}, {y1:g} has no area")
if not top.bbox().contains(keepout.p1) or not top.bbox().contains(keepout.p2):
    stop(f"the keep-out {x0:g}, {y0:g} to {x1:g}, {y1:g} lies outside the layout of {top.name}")

# A layer without a single shape in the whole layout points at a wrong file
# or layer numbering rather than at an empty keep-out
present = set()
for index in layout.layer_indexes():
    info = layout.get_info(index)
    if info.layer not in judged or info.datatype == judged[info.layer][1]:
        continue
    shapes = top.begin_shapes_rec(index)
    shapes.shape_flags = db.Shapes.SBoxes | db.Shapes.SPolygons | db.Shapes.SPaths
    if not shapes.at_end():
        present.add(info.layer)
for number, (name, no_fill) in judged.items():
    if number not in present:
        stop(f"{top.name} holds no shape of {name} ({number}) anywhere")

# ============================================================================
# Shapes in the keep-out
# ============================================================================

faults = []
for index in layout.layer_indexes():
    info = layout.get_info(index)
    if info.layer not in judged or info.datatype == judged[info.layer][1]:
        continue
    shapes = db.Region(top.begin_shapes_rec_touching(index, keepout))
    inside = shapes & db.Region(keepout)
    if inside.count() == 0:
        continue
    first = min((polygon.bbox() for polygon in inside.each()), key=lambda box: (box.bottom, box.left))
    name = purpose_names.get((info.layer, info.datatype), f"{judged[info.layer][0]}.{info.datatype}")
    order = list(judged).index(info.layer)
    faults.append((order, info.datatype, name, f"{info.layer}/{info.datatype}", inside.area() * dbu * dbu,
                   first.left * dbu, first.bottom * dbu))

for order, datatype, name, source, area, x, y in sorted(faults):
    print(f"FAIL: {name} ({source}) covers {area:.2f} um2 of the keep-out, the first shape from ({x:.3f}, {y:.3f})")

# ============================================================================
# Verdict
# ============================================================================

names = ", ".join(name for name, no_fill in judged.values())
if faults:
    print(f"check_keepout_gds: {len(faults)} faults in the keep-out of {args.gds}")
    sys.exit(1)
print(f"check_keepout_gds: {args.gds} holds no shape of {names} in the keep-out "
      f"{x0:g}, {y0:g} to {x1:g}, {y1:g}")
