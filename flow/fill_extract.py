import argparse
import sys

import klayout.db as db

parser = argparse.ArgumentParser()
parser.add_argument("gds")
parser.add_argument("source_def")
parser.add_argument("target_def")
parser.add_argument("--form", choices=["ground", "fills"], default="ground")
parser.add_argument("--net", default="metal_fill")
parser.add_argument("--grow", type=float, default=0.0)
arguments = parser.parse_args()

metal_layers = [("Metal1", 8), ("Metal2", 10), ("Metal3", 30), ("Metal4", 50), ("Metal5", 67)]
fill_datatype = 22

layout = db.Layout()
layout.read(arguments.gds)
top = layout.top_cells()[0]

# fill pieces as rectangles in the DEF's units
with open(arguments.source_def) as source:
    header = [source.readline() for _ in range(40)]
units = [line for line in header if line.startswith("UNITS DISTANCE MICRONS")]
if not units:
    sys.exit(f"{arguments.source_def}: no distance units")
def_scale = int(units[0].split()[3]) * layout.dbu
grow = round(arguments.grow / layout.dbu)

# The database keeps a special shape only where one side is an even number of units, so a piece with two odd sides
# loses one unit on its right edge in the ground form
rectangles = []
trimmed = 0
for name, layer in metal_layers:
    index = layout.find_layer(layer, fill_datatype)
    pieces = db.Region() if index is None else db.Region(top.begin_shapes_rec(index))
    if pieces.is_empty():
        sys.exit(f"{arguments.gds}: no fill on {name}")
    if grow:
        pieces = pieces.sized(grow)
    boxes = pieces.decompose_trapezoids_to_region(db.Polygon.TD_htrapezoids)
    count = 0
    for polygon in boxes.each():
        if not polygon.is_box():
            sys.exit(f"{name}: fill piece {polygon} is not rectilinear")
        box = polygon.bbox()
        left, bottom, right, top_edge = (round(value * def_scale) for value in (box.left, box.bottom, box.right, box.top))
        if arguments.form == "ground" and (right - left) % 2 and (top_edge - bottom) % 2:
            right -= 1
            trimmed += 1
        rectangles.append((name, left, bottom, right, top_edge))
        count += 1
    print(f"{name} fill {pieces.area() * layout.dbu ** 2 / 1e6:.4f} mm2 in {pieces.count()} pieces, {count} rectangles")

# the routed DEF with the fill added
# The ground form puts every piece on one special net of type GROUND, which the extractor takes as a supply, so that
# each piece holds the wires beside it at ground. The fills form writes a FILLS section instead
added = False
with open(arguments.source_def) as source, open(arguments.target_def, "w") as target:
    for line in source:
        if line.startswith("SPECIALNETS "):
            if arguments.form == "fills":
                target.write(f"FILLS {len(rectangles)} ;\n")
                for name, left, bottom, right, top_edge in rectangles:
                    target.write(f"    - LAYER {name} RECT ( {left} {bottom} ) ( {right} {top_edge} ) ;\n")
                target.write("END FILLS\n\n")
                target.write(line)
            else:
                count = int(line.split()[1])
                target.write(f"SPECIALNETS {count + 1} ;\n")
                target.write(f"    - {arguments.net} + USE GROUND\n")
                for name, left, bottom, right, top_edge in rectangles:
                    target.write(f"      + RECT {name} ( {left} {bottom} ) ( {right} {top_edge} )\n")
                target.write("      ;\n")
            added = True
            continue
        target.write(line)
if not added:
    sys.exit(f"{arguments.source_def}: no SPECIALNETS section")
print(f"{len(rectangles)} fill rectangles written to {arguments.target_def} as {arguments.form}, "
      f"{trimmed} trimmed by one unit")
