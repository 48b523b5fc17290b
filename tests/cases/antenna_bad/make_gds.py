import sys

import klayout.db as db

# One gate under a poly contact, joined through Metal1 and Via1 to a 60 um Metal2 plate, no diode
layout = db.Layout()
layout.dbu = 0.001
top = layout.create_cell("antenna_bad")


def box(layer, x0, y0, x1, y1):
    top.shapes(layout.layer(layer, 0)).insert(db.DBox(x0, y0, x1, y1))


box(1, 0, 0, 2, 1)           # Activ
box(5, 0.9, -0.5, 1.1, 2.0)  # GatPoly
box(6, 0.92, 1.6, 1.08, 1.76)
box(8, 0.8, 1.5, 1.2, 1.9)
box(19, 0.9, 1.6, 1.09, 1.79)
box(10, 0.7, 1.4, 60, 60)
layout.write(sys.argv[1])
