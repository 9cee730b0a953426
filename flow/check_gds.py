# Holds the streamed GDS to the requirements' layer rule: TopMetal2 belongs to
# the chip, so our GDS has no shape on it (klayout -zz -r flow/check_gds.py).
# The grid's TopMetal1 straps must be there, so a wrong layer number cannot pass.

import os
import sys

import pya

build_dir = os.environ.get("BUILD_DIR", "build/wagtail")
gds_file = os.environ.get("CHECK_GDS", os.path.join(build_dir, "6_final.gds"))
top_name = "wagtail"

# GDS layer numbers of the kit's layer map (sg13g2.map): every datatype counts.
top_metal1 = 126
top_metal2 = 134

if not os.path.isfile(gds_file):
    print("CHECK GDS FAIL: missing " + gds_file)
    sys.exit(1)

layout = pya.Layout()
layout.read(gds_file)
top = layout.cell(top_name)
if top is None:
    print("CHECK GDS FAIL: no cell {} in {}".format(top_name, gds_file))
    sys.exit(1)


def shape_count(number):
    total = 0
    for index in layout.layer_indexes():
        if layout.get_info(index).layer == number:
            shapes = top.begin_shapes_rec(index)
            while not shapes.at_end():
                total += 1
                shapes.next()
    return total


failures = 0
metal1_count = shape_count(top_metal1)
metal2_count = shape_count(top_metal2)
if metal1_count == 0:
    print("FAIL layers/TopMetal1 no shape on layer {}: the grid's straps are missing or the layer map is wrong".format(top_metal1))
    failures += 1
else:
    print("PASS layers/TopMetal1 {} shapes on layer {}".format(metal1_count, top_metal1))
if metal2_count:
    print("FAIL layers/TopMetal2 {} shapes on layer {}, which belongs to the chip".format(metal2_count, top_metal2))
    failures += 1
else:
    print("PASS layers/TopMetal2 0 shapes on layer {}".format(top_metal2))
print("CHECK GDS {} {}".format("FAIL ({})".format(failures) if failures else "PASS", gds_file))
sys.exit(1 if failures else 0)
