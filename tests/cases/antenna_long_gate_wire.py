import sys

import klayout.db as db

# Two gates under one 20 x 20 um Metal1 plate each. The first has no diode, so its Metal1 ratio is about
# 3,000 against 200. The second has a diode on the same Metal1 and passes. Layer numbers are the kit's
# drawing layers (Activ 1, GatPoly 5, Cont 6, Metal1 8, pSD 14, NWell 31).
target = sys.argv[1]
layout = db.Layout()
layout.dbu = 0.001
top = layout.create_cell("antenna_case")
activ, gatpoly, cont, metal1 = (layout.layer(number, 0) for number in (1, 5, 6, 8))


def box(layer, x1, y1, x2, y2):
    top.shapes(layer).insert(db.DBox(x1, y1, x2, y2))


for column, with_diode in ((0.0, False), (40.0, True)):
    box(activ, column, 0.0, column + 1.0, 1.0)
    box(gatpoly, column + 0.435, -0.5, column + 0.565, 2.0)
    box(gatpoly, column + 0.35, 1.5, column + 0.65, 2.0)
    box(cont, column + 0.41, 1.66, column + 0.59, 1.84)
    box(metal1, column, 1.5, column + 20.0, 21.5)
    if with_diode:
        box(activ, column + 5.0, 0.0, column + 7.0, 1.0)
        box(cont, column + 5.91, 0.41, column + 6.09, 0.59)
        box(metal1, column + 5.5, 0.2, column + 6.5, 1.5)
layout.write(target)
