# PNG of the routed layout (klayout -zz -r flow/layout_picture.py)

import os
import sys

import pya

build_dir = os.environ.get("BUILD_DIR", "build/wagtail")
gds_file = os.environ.get("PICTURE_GDS", os.path.join(build_dir, "6_final.gds"))
png_file = os.environ.get("PICTURE_PNG", os.path.join(build_dir, "reports", "layout.png"))
width = int(os.environ.get("PICTURE_WIDTH", "800"))
layer_properties = os.path.join(os.environ["FLOW_HOME"], "platforms", "ihp-sg13g2", "sg13g2.lyp")

if not os.path.isfile(gds_file):
    print("PICTURE FAIL: missing " + gds_file)
    sys.exit(1)

view = pya.LayoutView()
view.load_layout(gds_file, False)
view.load_layer_props(layer_properties)
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.set_config("cell-box-visible", "false")

# One level down shows the cells and the SRAMs' outer layers, and deeper
# levels add nothing at this size.
view.max_hier_levels = 1
box = view.cellview(0).layout().top_cell().dbbox()
height = max(1, int(round(width * box.height() / box.width())))
os.makedirs(os.path.dirname(png_file), exist_ok=True)
view.save_image_with_options(png_file, width, height, 0, 0, 0, box, False)
print("picture written: {} ({} x {} px)".format(png_file, width, height))
