import sys

import klayout.db as db

source, target = sys.argv[1:3]
layout = db.Layout()
layout.read(source)
top = layout.top_cells()[0]

# one Activ or GatPoly shape of the top cell, fill first, moved up by one database unit
shape = None
for layer, datatype in ((1, 22), (5, 22), (1, 0), (5, 0)):
    index = layout.find_layer(layer, datatype)
    if index is not None and not top.shapes(index).is_empty():
        shape = next(iter(top.shapes(index).each()))
        break
if shape is None:
    print(f"no Activ or GatPoly shape in the top cell of {source}")
    sys.exit(1)
before = str(shape)
shape.transform(db.Trans(db.Vector(0, 1)))
print(f"moved {layer}/{datatype} {before} to {shape}")
layout.write(target)
