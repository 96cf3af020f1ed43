# Moves the metal fill into the top cell, because the stream step reads the
# DEF's fill into a cell of its own and the rule decks take fill from the
# design's top cell only.
import sys

import klayout.db as db

gds = sys.argv[1]
layout = db.Layout()
layout.read(gds)
top = layout.top_cell()
fill = layout.cell(top.name + "_DEF_FILL")
if fill is None:
    sys.exit(f"{gds} has no cell {top.name}_DEF_FILL")
shapes = sum(1 for layer in layout.layer_indexes() for _ in fill.each_shape(layer))
for instance in list(top.each_inst()):
    if instance.cell_index == fill.cell_index():
        instance.flatten()
layout.delete_cell(fill.cell_index())
layout.write(gds)
print(f"{shapes} fill shapes moved into {top.name}")
