# ============================================================================
# gds_image.py   picture of the merged layout
# ============================================================================

# Runs in KLayout with -rd gds=FILE -rd output=FILE, and optionally
# -rd width=PIXELS, with the kit's layer colours

import os

import klayout.lay as lay

kit = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2")

view = lay.LayoutView()
view.set_config("background-color", "#000000")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.load_layout(gds, 0)  # noqa: F821, set by -rd gds=
view.load_layer_props(os.path.join(kit, "libs.tech", "klayout", "tech", "sg13g2.lyp"))
view.max_hier()
view.zoom_fit()
width = int(globals().get("width", 2000))
view.save_image(output, width, width * 4 // 5)  # noqa: F821, set by -rd output=
print(f"gds_image: {output}")  # noqa: F821
