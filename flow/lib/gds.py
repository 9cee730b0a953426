# Streams the routed DEF to GDS with the kit's cell and SRAM layouts (klayout -zz -r flow/lib/gds.py)

import os
import re
import sys

import pya

build_dir = os.environ.get("BUILD_DIR", "build/wagtail")
def_file = os.environ.get("GDS_DEF", os.path.join(build_dir, "6_final.def"))
gds_file = os.environ.get("GDS_OUT", os.path.join(build_dir, "6_final.gds"))
top_name = "wagtail"
platform_dir = os.path.join(os.environ["FLOW_HOME"], "platforms", "ihp-sg13g2")
kit_dir = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2", "libs.ref")
macros = ["RM_IHPSG13_1P_512x32_c2_bm_bist", "RM_IHPSG13_2P_256x32_c2_bm_bist"]

lef_files = [
    os.path.join(platform_dir, "lef", "sg13g2_tech.lef"),
    os.path.join(platform_dir, "lef", "sg13g2_stdcell.lef"),
] + [os.path.join(kit_dir, "sg13g2_sram", "lef", name + ".lef") for name in macros]
gds_files = [os.path.join(kit_dir, "sg13g2_stdcell", "gds", "sg13g2_stdcell.gds")] + [
    os.path.join(kit_dir, "sg13g2_sram", "gds", name + ".gds") for name in macros
]

# The SRAM layouts hold these bit-cell wrappers empty on purpose.
allowed_empty = re.compile(r"RM_IHPSG13_\dP_BITKIT_16x2_(CORNER|EDGE_TB|LE_con_corner|LE_con_edge_lr|LE_con_tap_lr|POWER_ramtap|TAP|TAP_LR)$")

# TopMetal2 belongs to the chip.
top_metal2 = 134

errors = []


def fail(message):
    print("GDS FAIL: " + message)
    errors.append(message)


for path in [def_file] + lef_files + gds_files:
    if not os.path.isfile(path):
        print("GDS FAIL: missing " + path)
        sys.exit(1)

# DEF with absolute LEF paths
# The platform's .lyt names its LEFs relative to the DEF's folder, and a DEF
# read from elsewhere then loses its signal vias with only a warning, so the
# LEFs and the layer map are given here with absolute paths.
technology = pya.Technology()
technology.load(os.path.join(platform_dir, "sg13g2.lyt"))
options = technology.load_layout_options
options.lefdef_config.map_file = os.path.join(platform_dir, "sg13g2.map")
options.lefdef_config.lef_files = lef_files
options.lefdef_config.read_lef_with_def = False

layout = pya.Layout()
layout.read(def_file, options)
top = layout.cell(top_name)
if top is None:
    print("GDS FAIL: no cell " + top_name + " in " + def_file)
    sys.exit(1)

# Cell layouts
# The LEF abstracts are emptied and the kit's GDS fills them in, except the
# via cells that the DEF reader makes.
for cell in layout.each_cell():
    if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA_"):
        cell.clear()
for path in gds_files:
    layout.read(path)

final = pya.Layout()
final.dbu = layout.dbu
final_top = final.create_cell(top_name)
final_top.copy_tree(layout.cell(top_name))

# Checks
for cell in final.each_cell():
    if cell.is_empty() and not allowed_empty.match(cell.name):
        fail("cell {} has no layout".format(cell.name))
    if cell.name != top_name and cell.parent_cells() == 0:
        fail("orphan cell {}".format(cell.name))


def shape_count(number):
    total = 0
    for index in final.layer_indexes():
        if final.get_info(index).layer == number:
            shapes = final_top.begin_shapes_rec(index)
            while not shapes.at_end():
                total += 1
                shapes.next()
    return total


# Routing vias
# The router's vias are the technology LEF's, and the DEF reader makes a
# VIA_ cell for each. The grid's generated vias come from the DEF itself and
# survive a lost LEF, so only the LEF's count here.
lef_vias = set()
with open(lef_files[0]) as handle:
    for line in handle:
        match = re.match(r"\s*via\s+(\S+)(\s+default)?\s*$", line, re.IGNORECASE)
        if match:
            lef_vias.add("VIA_" + match.group(1))
via_instances = {}
for instance in final_top.each_inst():
    name = final.cell(instance.cell_index).name
    if name in lef_vias:
        via_instances[name] = via_instances.get(name, 0) + instance.size()
print("routing vias: {} of the technology LEF's {} vias, {} instances".format(
    len(via_instances), len(lef_vias), sum(via_instances.values())))
if not via_instances:
    fail("no routing vias of the technology LEF, so the router's vias were lost")

top_metal2_shapes = shape_count(top_metal2)
print("TopMetal2 shapes: {}".format(top_metal2_shapes))
if top_metal2_shapes:
    fail("{} shapes on TopMetal2, which belongs to the chip".format(top_metal2_shapes))

if errors:
    print("GDS FAIL: {} problems, {} not written".format(len(errors), gds_file))
    sys.exit(1)

final.write(gds_file)
print("GDS written: {} ({} cells)".format(gds_file, final.cells()))
