# A layout that breaks the antenna ratio: one transistor gate (0.13 x 0.50 um
# of GatPoly over Activ) whose poly reaches a Metal2 plate of 20 x 20 um
# through a contact, Metal1 and Via1, with no diffusion on that net. Its
# cumulative ratio on Metal2 is about 6,200, against the technology LEF's 200.
# Layer numbers are the kit's drawing layers (Activ 1, GatPoly 5, Cont 6,
# Metal1 8, Metal2 10, Via1 19).
# Usage: klayout -zz -r tests/cases/antenna_gate.py -rd out=FILE.gds
import klayout.db as db

layout = db.Layout()
layout.dbu = 0.001
top = layout.create_cell("antenna_gate")


def box(layer, x0, y0, x1, y1):
    top.shapes(layout.layer(layer, 0)).insert(db.DBox(x0, y0, x1, y1))


box(1, 0.0, 0.0, 1.0, 0.5)        # Activ
box(5, 0.435, -0.2, 0.565, 1.2)   # GatPoly across it
box(5, 0.3, 1.2, 0.7, 1.6)        # poly landing
box(6, 0.42, 1.32, 0.58, 1.48)    # Cont
box(8, 0.3, 1.2, 0.7, 1.6)        # Metal1
box(19, 0.41, 1.31, 0.59, 1.49)   # Via1
box(10, 0.0, 1.2, 20.0, 21.2)     # Metal2 plate
layout.write(out)  # noqa: F821 (set by klayout -rd out=...)
