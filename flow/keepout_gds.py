# ============================================================================
# keepout_gds.py   no-fill shapes over the process monitor keep-out
# ============================================================================

# The merge drops the obstructions of the DEF, since the kit's layer map has
# no purpose for them, and the kit's fill would then fill the keep-out. A
# box on the kit's no-fill purpose of every keep-out layer keeps that fill
# out. The boxes stay in the final GDS, because the kit's DRC holds no-fill
# shapes only to its 5 nm grid and its angle rules, and they keep any later
# fill out of the keep-out as well.

import os
import re
import xml.etree.ElementTree as tree

import klayout.db as db

# ----------------------------------------------------------------------------
# Keep-out and layers
# ----------------------------------------------------------------------------

values = [value for value in keepout.split(",") if value]  # noqa: F821, set by -rd keepout=
if len(values) != 4:
    raise RuntimeError(f"keepout_gds: '{keepout}' is not X0,Y0,X1,Y1")  # noqa: F821
area = db.DBox(*[float(value) for value in values])
if area.width() <= 0 or area.height() <= 0:
    raise RuntimeError(f"keepout_gds: the keep-out {area} has no area")

names = [name for name in layers.split(",") if name]  # noqa: F821, set by -rd layers=
if not names:
    raise RuntimeError("keepout_gds: no keep-out layer is given")

properties = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2", "libs.tech", "klayout", "tech", "sg13g2.lyp")
sources = {}
for entry in tree.parse(properties).getroot().iter("properties"):
    name = entry.findtext("name")
    source = entry.findtext("source")
    if name and source:
        sources[name] = source

no_fill = []
for name in names:
    match = re.fullmatch(r"(\d+)/(\d+)(@\d+)?", sources.get(f"{name}.nofill", ""))
    if not match:
        raise RuntimeError(f"keepout_gds: the kit's layer properties give no no-fill layer for {name}")
    no_fill.append((name, int(match[1]), int(match[2])))

# ----------------------------------------------------------------------------
# Draw
# ----------------------------------------------------------------------------

layout = db.Layout()
layout.read(input)  # noqa: F821, set by -rd input=
top = layout.top_cell()

box = area.to_itype(layout.dbu)
if not top.bbox().contains(box.p1) or not top.bbox().contains(box.p2):
    raise RuntimeError(f"keepout_gds: the keep-out {area} lies outside the layout {top.dbbox()}")

# Off-grid no-fill shapes would break the kit's 5 nm grid rule
grid = int(round(0.005 / layout.dbu))
if any(value % grid for value in (box.left, box.bottom, box.right, box.top)):
    raise RuntimeError(f"keepout_gds: the keep-out {area} is off the kit's 5 nm grid")

for name, number, datatype in no_fill:
    top.shapes(layout.layer(number, datatype)).insert(box)

# ----------------------------------------------------------------------------
# Write
# ----------------------------------------------------------------------------

save = db.SaveLayoutOptions()
save.write_context_info = False
layout.write(output, save)  # noqa: F821, set by -rd output=
print("keepout_gds: no-fill over " + f"{area.left:g},{area.bottom:g} to {area.right:g},{area.top:g} on "
      + ", ".join(f"{name} {number}/{datatype}" for name, number, datatype in no_fill)
      + f", written to {output}")  # noqa: F821
