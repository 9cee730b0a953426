# Writes a broken copy of the final GDS with one TopMetal2 box in the top
# cell, for check_gds.py's negative case (klayout -zz -r tests/cases/add_topmetal2.py).

import os

import pya

build_dir = os.environ.get("BUILD_DIR", "build/wagtail")
source = os.path.join(build_dir, "6_final.gds")
target = os.path.join(build_dir, "broken", "6_final.gds")

layout = pya.Layout()
layout.read(source)
top = layout.cell("wagtail")
layer = layout.layer(134, 0)
top.shapes(layer).insert(pya.DBox(100.0, 100.0, 110.0, 160.0))
os.makedirs(os.path.dirname(target), exist_ok=True)
layout.write(target)
print("wrote " + target)
