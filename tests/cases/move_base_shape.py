# Writes a copy of the final GDS with one shape on a base layer moved by
# 0.5 um, for compare_layers.py's negative case (klayout -zz -r tests/cases/move_base_shape.py).
# MOVE_LAYER takes a kit layer name (Activ by default, GatPoly, or Metal2 for
# the case that must pass).

import os
import re
import sys
import xml.etree.ElementTree as tree

import pya

build_dir = os.environ.get("BUILD_DIR", "build/wagtail")
source = os.environ.get("MOVE_SOURCE", os.path.join(build_dir, "6_final.gds"))
target = os.environ.get("MOVE_TARGET", os.path.join(build_dir, "moved", "6_final.gds"))
layer_name = os.environ.get("MOVE_LAYER", "Activ")
step = 0.5

# Layer number
layer_props = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2", "libs.tech", "klayout", "tech", "sg13g2.lyp")
number = None
for entry in tree.parse(layer_props).getroot().iter("properties"):
    match = re.match(r"\s*(\d+)/(\d+)\s*$", entry.findtext("source") or "")
    if match and (entry.findtext("name") or "").strip() == layer_name + ".drawing":
        number = (int(match.group(1)), int(match.group(2)))
if number is None:
    print("no layer {}.drawing in {}".format(layer_name, layer_props))
    sys.exit(1)

layout = pya.Layout()
layout.read(source)
top = layout.top_cell()
layer = layout.layer(number[0], number[1])


def first_shape(cell):
    candidates = [shape for shape in cell.shapes(layer).each() if not shape.is_text()]
    if not candidates:
        return None
    return min(candidates, key=lambda shape: (shape.bbox().left, shape.bbox().bottom, shape.bbox().right, shape.bbox().top))


# The lowest-left shape in the top cell is moved. Base layers are drawn only in
# library cells, so the lowest-left single instance of a cell with such a shape
# gets a private copy of that cell, and the shape is moved in the copy. Moving
# it in the shared cell would move it in every instance.
shape = first_shape(top)
if shape is not None:
    where = "top cell " + top.name
else:
    holders = set(cell.cell_index() for cell in layout.each_cell() if first_shape(cell) is not None)
    instances = [instance for instance in top.each_inst() if instance.cell_index in holders and not instance.is_regular_array()]
    if not instances:
        print("no shape on {} ({}/{}) in {} or its instances' cells".format(layer_name, number[0], number[1], top.name))
        sys.exit(1)
    instance = min(instances, key=lambda item: (item.trans.disp.y, item.trans.disp.x, layout.cell(item.cell_index).name))
    original = layout.cell(instance.cell_index)
    copy = layout.cell(layout.add_cell(original.name + "_moved"))
    copy.copy_shapes(original)
    for child in original.each_inst():
        copy.insert(child.cell_inst)
    instance.cell_index = copy.cell_index()
    shape = first_shape(copy)
    where = "cell {} (copy of {} at {})".format(copy.name, original.name, instance.dtrans.disp)

before = shape.dbbox()
shape.transform(pya.DTrans(step, 0.0))
print("moved {} shape {} by {} um in x, in {}".format(layer_name, before, step, where))

os.makedirs(os.path.dirname(os.path.abspath(target)), exist_ok=True)
layout.write(target)
print("wrote " + target)
