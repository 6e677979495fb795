# ============================================================================
# fill_gds.py   Activ, GatPoly and core metal fill of the sealed GDS
# ============================================================================

# Runs in KLayout with -rd input=FILE -rd output=FILE -rd core=X0,Y0,X1,Y1
# -rd keepout=X0,Y0,X1,Y1 (um). The kit's own fill script runs before this one
# and fills Metal1 to TopMetal2 with its wide spacing; this script adds what
# that leaves short of the kit's density rules. Errors are raised, since an
# exit from the script would end KLayout with status 0.

import klayout.db as db

layout = db.Layout()
layout.read(input)  # noqa: F821, set by -rd input=
top = layout.top_cell()
dbu = layout.dbu


def box_um(text):
    values = [float(value) for value in text.split(",")]
    if len(values) != 4:
        raise RuntimeError(f"fill_gds: '{text}' is not X0,Y0,X1,Y1")
    return db.DBox(*values).to_itype(dbu)


core = box_um(core)  # noqa: F821, set by -rd core=
keepout = box_um(keepout)  # noqa: F821, set by -rd keepout=


def um(value):
    return int(round(value / dbu))


def layer_region(number, datatypes=(0,), within=None):
    region = db.Region()
    for datatype in datatypes:
        index = layout.find_layer(number, datatype)
        if index is None:
            continue
        if within is None:
            region.insert(top.begin_shapes_rec(index))
        else:
            region.insert(top.begin_shapes_rec_touching(index, within))
    region.merge()
    return region


# Inside the seal ring, whose inner edge bounds every fill
seal = layer_region(39)
if seal.is_empty():
    raise RuntimeError("fill_gds: the layout has no seal ring")
inside = seal.holes()
inside.merge()

# ============================================================================
# Activ and GatPoly
# ============================================================================

# Device fill stands only outside every cell, 1.5 um clear of its outline,
# which covers the kit's spacings of Activ and GatPoly fill to devices, wells
# and blocks (1.0 to 1.5 um). The process monitor's keep-out gets none.
outlines = db.Region()
for instance in top.each_inst():
    name = layout.cell(instance.cell_index).name
    if name.startswith(("sg13g2_", "RM_IHPSG13_", "bondpad_")):
        outlines.insert(instance.bbox())
outlines.merge()
if outlines.is_empty():
    raise RuntimeError("fill_gds: the layout holds no cell of the kit")
device_free = inside - outlines.sized(um(1.5)) - db.Region(keepout).sized(um(1.5))

# The seal ring holds Activ, Cont and pSD of its own, which its chamfered
# corners bring within the kit's 1.1 um of the first tiles (GFil.d)
device_layers = [(1, 0), (5, 0), (6, 0), (7, 21), (14, 0), (28, 0), (31, 0), (32, 0), (46, 21)]
seal_devices = db.Region()
for number, datatype in device_layers:
    index = layout.find_layer(number, datatype)
    if index is None:
        continue
    shapes = top.begin_shapes_rec(index)
    shapes.unselect_all_cells()
    shapes.select_cells("sealring")
    seal_devices.insert(shapes)
if seal_devices.is_empty():
    raise RuntimeError("fill_gds: the seal ring holds no device layer")
device_free -= seal_devices.sized(um(1.5))

# Each 5 um tile holds a 3.4 um Activ square, crossed by a 1.4 um GatPoly bar
# whose ends reach 0.3 um past it
tile = um(5.0)
activ_size = um(3.4)
poly_length = um(4.0)
poly_width = um(1.4)

# The tiles stand on a fixed 5 um grid from the die origin, and a tile is
# filled where it lies wholly in the free area
tiles = db.Region()
tiles.merged_semantics = False
area = device_free.bbox()
for y in range(area.bottom - area.bottom % tile, area.top, tile):
    for x in range(area.left - area.left % tile, area.right, tile):
        tiles.insert(db.Box(x, y, x + tile, y + tile))
tiles = tiles.inside(device_free)
if tiles.is_empty():
    raise RuntimeError("fill_gds: no room for Activ fill")

margin = (tile - activ_size) // 2
overhang = (poly_length - activ_size) // 2
activ_shapes = top.shapes(layout.layer(1, 22))
poly_shapes = top.shapes(layout.layer(5, 22))
activ_count = 0
for polygon in tiles.each():
    corner = polygon.bbox().p1
    x = corner.x + margin
    y = corner.y + margin
    activ_shapes.insert(db.Box(x, y, x + activ_size, y + activ_size))
    poly_y = y + (activ_size - poly_width) // 2
    poly_shapes.insert(db.Box(x - overhang, poly_y, x + activ_size + overhang, poly_y + poly_width))
    activ_count += 1

# ============================================================================
# Core metal
# ============================================================================

# In the logic between the macro columns the kit's fill, 1.5 to 2 um from
# other metal, finds little room, and an 800 um window there holds under 25%
# of Metal2 to Metal5. Squares of 1 um then go into the core wherever they
# keep the kit's least fill spacing (0.42 um) to every shape of the layer.
# Metal1 meets its window density without them. Metal5 fill stays off the
# macros, whose own Metal5 the merged layout does not show, and was added
# when release 1.4's layout left the spine's windows at 24.3 to 24.9%.
metal_layers = {"Metal2": 10, "Metal3": 30, "Metal4": 50, "Metal5": 67}
fill_space = um(0.42)
square = um(1.0)
trans = layer_region(26, (0,), core)

macros = db.Region()
for instance in top.each_inst():
    if layout.cell(instance.cell_index).name.startswith("RM_IHPSG13_"):
        macros.insert(instance.bbox())
macros.merge()
if macros.is_empty():
    raise RuntimeError("fill_gds: the layout holds no macro")

added = {}
for name, number in metal_layers.items():
    metal = layer_region(number, (0, 2, 22), core)
    free = db.Region(core) & inside
    free -= metal.sized(fill_space)
    free -= trans.sized(um(1.0))
    free -= db.Region(keepout)
    if name == "Metal5":
        free -= macros.sized(fill_space)

    cell = layout.create_cell(f"JACKDAW_FILL_{name.upper()}")
    cell.shapes(layout.layer(number, 22)).insert(db.Box(0, 0, square, square))
    half = fill_space // 2
    cell_box = db.Box(-half, -half, square + half, square + half)
    before = top.child_instances()
    top.fill_region(free, cell.cell_index(), cell_box, None)
    added[name] = top.child_instances() - before

# ============================================================================
# Write
# ============================================================================

# A fill cell that found no room would stand as a second top cell
for index in list(layout.top_cells()):
    if index.cell_index() != top.cell_index():
        layout.delete_cell(index.cell_index())

save = db.SaveLayoutOptions()
save.write_context_info = False
layout.write(output, save)  # noqa: F821, set by -rd output=
print(f"fill_gds: {activ_count} Activ and GatPoly tiles, metal squares "
      + ", ".join(f"{name} {count}" for name, count in added.items())
      + f", written to {output}")  # noqa: F821
