# Compares two GDS files mask layer by mask layer, so that a metal-only ECO
# can be shown to leave every other layer as it was
# (OLD_GDS=... NEW_GDS=... ALLOWED="Metal1 Via1 ..." REPORT=... klayout -zz -r flow/compare_layers.py).
# An ALLOWED entry is either a layer (Metal2, every purpose) or one purpose of
# it (Metal2.drawing), as the kit's sg13g2.lyp names them. A layer that the kit
# does not name is reported as unnamed and may never change.

import os
import re
import sys
import xml.etree.ElementTree as tree

import pya

old_file = os.environ.get("OLD_GDS", "")
new_file = os.environ.get("NEW_GDS", "")
allowed = os.environ.get("ALLOWED", "").split()
report_file = os.environ.get("REPORT", "")
threads = 4

report = None


def say(line):
    print(line)
    if report:
        report.write(line + "\n")
        report.flush()


def fail(message):
    say("FAIL compare_layers: " + message)
    sys.exit(1)


for name, value in [("OLD_GDS", old_file), ("NEW_GDS", new_file), ("REPORT", report_file)]:
    if not value:
        fail(name + " is not set")

# The report is opened, and so emptied, before anything else can fail, so a
# run that stops early never leaves an earlier PASS behind.
try:
    report = open(report_file, "w")
except OSError as error:
    fail("cannot write the report: {}".format(error))

# Kit layer names
layer_props = os.path.join(os.environ.get("PDK_ROOT", ""), "ihp-sg13g2", "libs.tech", "klayout", "tech", "sg13g2.lyp")
if not os.path.isfile(layer_props):
    fail("missing the kit's layer map " + layer_props)
try:
    root = tree.parse(layer_props).getroot()
except tree.ParseError as error:
    fail("cannot read {}: {}".format(layer_props, error))
kit_names = {}
for entry in root.iter("properties"):
    match = re.match(r"\s*(\d+)/(\d+)\s*$", entry.findtext("source") or "")
    if match and entry.findtext("name"):
        kit_names[(int(match.group(1)), int(match.group(2)))] = entry.findtext("name").strip()
if not kit_names:
    fail("no layer names in " + layer_props)

# A misspelt name in ALLOWED would only make the check stricter, but it also
# hides what was meant, so it stops the check.
known = set(kit_names.values()) | set(name.split(".")[0] for name in kit_names.values())
unknown = [name for name in allowed if name not in known]
if unknown:
    fail("ALLOWED names {}, which {} does not have".format(", ".join(unknown), layer_props))


def is_allowed(name):
    return name in allowed or name.split(".")[0] in allowed


# Layouts
def read(path):
    layout = pya.Layout()
    try:
        layout.read(path)
    except RuntimeError as error:
        fail("cannot read {}: {}".format(path, str(error).splitlines()[0]))
    tops = layout.top_cells()
    if len(tops) != 1:
        fail("{} has {} top cells ({})".format(path, len(tops), " ".join(sorted(cell.name for cell in tops)[:5])))
    return layout, tops[0]


for path in [old_file, new_file]:
    if not os.path.isfile(path):
        fail("missing " + path)
old_layout, old_top = read(old_file)
new_layout, new_top = read(new_file)
if old_top.name != new_top.name:
    fail("top cells differ: {} in {}, {} in {}".format(old_top.name, old_file, new_top.name, new_file))
if abs(old_layout.dbu - new_layout.dbu) > 1e-9:
    fail("database units differ: {} um in {}, {} um in {}".format(old_layout.dbu, old_file, new_layout.dbu, new_file))


def layer_keys(layout):
    return set((layout.get_info(index).layer, layout.get_info(index).datatype) for index in layout.layer_indexes())


keys = sorted(layer_keys(old_layout) | layer_keys(new_layout))

# Layer by layer
# Both layouts go into one deep shape store, which maps the new hierarchy onto
# the old one, so a cell that did not change is compared once and not per
# instance. This holds while the placement is the same. Two different
# placements (the base against the shrunk revision) take far longer in deep
# mode than flat.
store = pya.DeepShapeStore()
store.threads = threads
area_unit = old_layout.dbu * old_layout.dbu


def region(layout, top, key):
    return pya.Region(top.begin_shapes_rec(layout.layer(key[0], key[1])), store)


changed = []
shapes = 0
for key in keys:
    name = kit_names.get(key, "unnamed")
    label = "{} ({}/{})".format(name, key[0], key[1])
    old_region = region(old_layout, old_top, key)
    new_region = region(new_layout, new_top, key)
    shapes += old_region.count() + new_region.count()
    difference = old_region ^ new_region
    if difference.is_empty():
        say("SAME layer " + label)
    else:
        # The deep XOR holds its polygons cut at cell boundaries, so they are
        # counted after flattening and merging.
        difference.flatten()
        count = difference.merged().count()
        say("CHANGED layer {}: {} polygons in the XOR, area {:.3f} um2".format(label, count, difference.area() * area_unit))
        changed.append((label, name))
    del old_region, new_region, difference

if shapes == 0:
    fail("no shape on any layer under {} in either file".format(old_top.name))

outside = [label for label, name in changed if not is_allowed(name)]
if outside:
    fail("changed outside ALLOWED: " + ", ".join(outside))
say("PASS compare_layers: changed " + (", ".join(label for label, name in changed) or "none"))
