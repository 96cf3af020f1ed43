# Copies the pin shapes of li1 to met5 from datatype 16 to the drawing
# datatype 20 in the top cell, because the flow streams them as pins only
# and the rule deck and the parent's wires read the drawing layer.
import sys

import klayout.db as db

gds = sys.argv[1]
layout = db.Layout()
layout.read(gds)
top = layout.top_cell()
for number in range(67, 73):
    pins = layout.find_layer(number, 16)
    if pins is None:
        continue
    drawing = layout.layer(number, 20)
    top.shapes(drawing).insert(top.shapes(pins))
layout.write(gds)
