# A gate on a long Metal1 strip that reaches its driver's diffusion only
# through Metal2. The kit's deck passes it, and the strict deck must flag
# Metal1.
import sys

import klayout.db as db

layout = db.Layout()
layout.dbu = 0.001
top = layout.create_cell("antenna_bad")


def shape(layer, left, bottom, right, top_edge):
    index = layout.layer(layer, 0)
    top.shapes(index).insert(db.DBox(left, bottom, right, top_edge))


activ, gatpoly, cont, metal1, via1, metal2 = 1, 5, 6, 8, 19, 10

# gate and its poly contact
shape(activ, 0.0, 0.0, 1.0, 0.5)
shape(gatpoly, 0.45, -0.3, 0.58, 0.9)
shape(gatpoly, 0.3, 0.9, 0.7, 1.3)
shape(cont, 0.42, 1.02, 0.58, 1.18)

# Metal1 strip of 50 um2 on a 0.065 um2 gate
shape(metal1, 0.3, 0.9, 100.3, 1.4)
shape(via1, 100.0, 1.05, 100.19, 1.24)

# driver diffusion, joined only through Metal2
shape(activ, 110.0, 0.0, 111.0, 1.0)
shape(cont, 110.42, 0.42, 110.58, 0.58)
shape(metal1, 110.2, 0.2, 110.8, 1.4)
shape(via1, 110.4, 1.05, 110.59, 1.24)
shape(metal2, 99.9, 0.95, 110.7, 1.35)

layout.write(sys.argv[1])
