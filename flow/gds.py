# ============================================================================
# gds.py   merges the final DEF with the layouts of its cells
# ============================================================================

# Runs in KLayout with -rd def_file=FILE -rd output=FILE. Every cell takes its
# layout from the kit, and a cell left without one stops the merge. Errors
# are raised, since an exit from the script would end KLayout with status 0.

import os

import klayout.db as db

kit = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2")
ref = os.path.join(kit, "libs.ref")

# The bond pad comes from the open flow's platform for the same kit, as its
# abstract does in the layout flow
platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "ihp-sg13g2")

lef_files = [
    os.path.join(ref, "sg13g2_stdcell", "lef", "sg13g2_tech.lef"),
    os.path.join(ref, "sg13g2_stdcell", "lef", "sg13g2_stdcell.lef"),
    os.path.join(ref, "sg13g2_io", "lef", "sg13g2_io.lef"),
    os.path.join(ref, "sg13g2_sram", "lef", "RM_IHPSG13_1P_512x64_c2_bm_bist.lef"),
    os.path.join(ref, "sg13g2_sram", "lef", "RM_IHPSG13_1P_256x48_c2_bm_bist.lef"),
    os.path.join(platform, "lef", "bondpad_70x70.lef"),
]
gds_files = [
    os.path.join(ref, "sg13g2_stdcell", "gds", "sg13g2_stdcell.gds"),
    os.path.join(ref, "sg13g2_io", "gds", "sg13g2_io.gds"),
    os.path.join(ref, "sg13g2_sram", "gds", "RM_IHPSG13_1P_512x64_c2_bm_bist.gds"),
    os.path.join(ref, "sg13g2_sram", "gds", "RM_IHPSG13_1P_256x48_c2_bm_bist.gds"),
    os.path.join(platform, "gds", "bondpad_70x70.gds"),
]
for path in lef_files + gds_files:
    if not os.path.isfile(path):
        raise RuntimeError(f"gds: {path} is missing")

# ----------------------------------------------------------------------------
# Read
# ----------------------------------------------------------------------------

options = db.LoadLayoutOptions()
lefdef = options.lefdef_config
lefdef.map_file = os.path.join(kit, "libs.tech", "klayout", "tech", "sg13g2.map")
lefdef.lef_files = lef_files
lefdef.read_lef_with_def = False
lefdef.macro_layout_files = gds_files
lefdef.dbu = 0.001

layout = db.Layout()
layout.read(def_file, options)  # noqa: F821, set by -rd def_file=
top = layout.top_cell()

# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------

# A cell placed in the design with no shapes of its own or below it had no
# layout. The kit's memories hold a few empty cells of their own.
empty = []
for index in top.each_child_cell():
    cell = layout.cell(index)
    if cell.bbox().empty():
        empty.append(cell.name)
if empty:
    raise RuntimeError("gds: no layout for " + ", ".join(sorted(empty)))

# ----------------------------------------------------------------------------
# Write
# ----------------------------------------------------------------------------

save = db.SaveLayoutOptions()
save.write_context_info = False
layout.write(output, save)  # noqa: F821, set by -rd output=
print(f"gds: {top.name} with {len(list(top.called_cells()))} cells written to {output}")  # noqa: F821
