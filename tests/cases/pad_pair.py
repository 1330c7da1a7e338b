"""Two of the kit's I/O cells side by side in a top cell of their own, for the test of the own DRC check.

pad_pair.py OUTPUT.gds LEFT RIGHT [FILLER] [--bond]: LEFT and RIGHT abut, or stand either side of FILLER. With --bond
each I/O cell gets the platform's bond pad outboard of it, where the floorplan places it (5 um in, 70 um out).
"""
import os
import sys

import klayout.db as db

bond = "--bond" in sys.argv
names = [argument for argument in sys.argv[1:] if argument != "--bond"]
target, left, right = names[:3]
filler = names[3] if len(names) > 3 else None
library = os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), "ihp-sg13g2", "libs.ref", "sg13g2_io", "gds",
                       "sg13g2_io.gds")
layout = db.Layout()
layout.read(library)
if bond:
    layout.read(os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "ihp-sg13g2", "gds",
                             "bondpad_70x70.gds"))
top = layout.create_cell("pad_pair")
x = 0.0
for name in [left] + ([filler] if filler else []) + [right]:
    cell = layout.cell(name)
    if cell is None:
        print(f"no cell {name} in {library}")
        sys.exit(1)
    top.insert(db.DCellInstArray(cell.cell_index(), db.DTrans(x, 0.0)))
    if bond and name.startswith("sg13g2_IOPad"):
        top.insert(db.DCellInstArray(layout.cell("bondpad_70x70").cell_index(), db.DTrans(x + 5.0, -70.0)))
    # the I/O cells' outline is their bounding box on the boundary layer, 189/4 in the kit's layout
    boundary = layout.find_layer(189, 4)
    width = cell.dbbox(boundary).width() if boundary is not None else 0.0
    if width <= 0.0:
        print(f"{name} has no boundary shape")
        sys.exit(1)
    x += width
options = db.SaveLayoutOptions()
options.select_cell(top.cell_index())
layout.write(target, options)
print(f"wrote {target}: {' | '.join([left] + ([filler] if filler else []) + [right])}, {x:g} um wide")
