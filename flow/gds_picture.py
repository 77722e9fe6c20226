# =============================================================================
# gds_picture.py : picture of the merged GDS, every drawn layer shown
# =============================================================================
# Run with klayout -zz -r flow/gds_picture.py -rd gds_file=GDS -rd png_file=PNG
# Layer colours come from the kit's layer properties.

import os

import pya

kit_lyp = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2", "libs.tech", "klayout", "tech", "sg13g2.lyp")
size = int(globals().get("size", "1600"))  # noqa: F821

view = pya.LayoutView()
view.load_layout(gds_file, True)  # noqa: F821
if os.path.exists(kit_lyp):
    view.load_layer_props(kit_lyp)
view.max_hier()
view.zoom_fit()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.save_image(png_file, size, size)  # noqa: F821
print(f"wrote {png_file}")  # noqa: F821
