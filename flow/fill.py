import argparse
import sys
import time

import klayout.db as db

parser = argparse.ArgumentParser()
parser.add_argument("source")
parser.add_argument("target")
parser.add_argument("--threads", type=int, default=3)
parser.add_argument("--metal-density", type=float, default=0.45)
parser.add_argument("--clearance", default="Metal4:1.0,Metal5:1.0")
arguments = parser.parse_args()

layout = db.Layout()
layout.read(arguments.source)
top = layout.top_cells()[0]
micron = round(1 / layout.dbu)


def um(value):
    return round(value * micron)


def shapes(layer, datatype, cell=top):
    index = layout.find_layer(layer, datatype)
    return db.Region() if index is None else db.Region(cell.begin_shapes_rec(index))


# front-end outline of each cell, its box on the layers that flow/front_end_hash.py holds to be front end
front_end_layers = {1, 3, 5, 6, 7, 13, 14, 26, 28, 31, 32, 33, 44, 46, 55, 111, 128}
front_end = [index for index in layout.layer_indexes() if layout.get_info(index).layer in front_end_layers]
outlines = {}
placed = []
for instance in top.each_inst():
    if instance.cell_index not in outlines:
        outline = db.Box()
        for index in front_end:
            outline += instance.cell.bbox(index)
        outlines[instance.cell_index] = outline
    outline = outlines[instance.cell_index]
    if not outline.empty():
        placed.extend((outline.transformed(trans), instance, trans) for trans in instance.cell_inst.each_cplx_trans())

# inside the seal ring, 5 um clear of its Activ as drawn Activ must be (Seal.b)
# The seal ring is the placement with the largest front-end outline.
inside = db.Region()
activ = layout.find_layer(1, 0)
if placed and activ is not None:
    seal = max(range(len(placed)), key=lambda number: placed[number][0].area())
    _, instance, trans = placed.pop(seal)
    inside = db.Region(instance.cell.begin_shapes_rec(activ)).transformed(trans).merged().holes().sized(-um(5.0))
if inside.is_empty():
    print("no seal ring to fill inside")
    sys.exit(1)

# placed cells on the front-end layers
cells = db.Region()
for outline, *_ in placed:
    cells.insert(outline)
for index in front_end:
    cells.insert(top.shapes(index))
cells.merge()

# bond pad sites
# No Activ or GatPoly fill goes under a bond pad or within 11.2 um of one (devices under a pad are barred, and Activ
# keeps that space to a pad). The bond pads hold no front-end layer, but each sits outboard of its I/O cell, so the
# strip from that cell's outer edge to the seal ring stands for it
ring = inside.bbox()
pad_sites = db.Region()
for outline, instance, _ in placed:
    if not instance.cell.name.startswith("sg13g2_IOPad"):
        continue
    gaps = {"west": outline.left - ring.left, "east": ring.right - outline.right,
            "south": outline.bottom - ring.bottom, "north": ring.top - outline.top}
    side = min(gaps, key=gaps.get)
    strip = {"west": db.Box(ring.left, outline.bottom, outline.left, outline.top),
             "east": db.Box(outline.right, outline.bottom, ring.right, outline.top),
             "south": db.Box(outline.left, ring.bottom, outline.right, outline.bottom),
             "north": db.Box(outline.left, outline.top, outline.right, ring.top)}[side]
    pad_sites.insert(strip)
if pad_sites.is_empty():
    print("no I/O cells to place the bond pads by")
    sys.exit(1)
pad_sites = pad_sites.merged().sized(um(11.2))

# bond pads and macros on every layer, for the metal fill
bond_pads = db.Region()
macros = {}
for instance in top.each_inst():
    name = instance.cell.name
    if name.startswith("VIA_") or inside.bbox().inside(instance.bbox()):
        continue
    if name.startswith("bondpad"):
        bond_pads.insert(instance.bbox())
    elif not name.startswith("sg13g2_"):
        macros.setdefault(instance.cell_index, db.Region()).insert(instance.bbox())

# Activ and GatPoly fill
# Each tile holds a GatPoly square over an Activ square, with 0.2 um of end cap all round (GFil.j). GatPoly lies 1.5 um
# and Activ 1.7 um off every front-end outline, which covers their space to whatever the cells hold. The fill reads no
# metal, so that a change in the metal layers alone leaves it in place. Smaller tiles take what the larger ones leave
started = time.time()
activ_fill = layout.layer(1, 22)
gatpoly_fill = layout.layer(5, 22)
free = inside - cells.sized(um(1.1)) - pad_sites
scratch = layout.create_cell("fill_scratch")
tiles = []
for pitch, poly, activ in [(5.8, 5.0, 4.6), (2.8, 2.0, 1.6), (2.2, 1.4, 1.0)]:
    tile = layout.create_cell(f"fill_tile_{round(pitch * 10)}")
    tiles.append(tile)
    margin = (pitch - poly) / 2
    tile.shapes(gatpoly_fill).insert(db.Box(um(margin), um(margin), um(margin + poly), um(margin + poly)))
    margin = (pitch - activ) / 2
    tile.shapes(activ_fill).insert(db.Box(um(margin), um(margin), um(margin + activ), um(margin + activ)))
    remaining = db.Region()
    untouched = db.Region()
    scratch.fill_region(free, tile.cell_index(), db.Box(0, 0, um(pitch), um(pitch)), db.Vector(um(pitch), 0),
                        db.Vector(0, um(pitch)), db.Point(0, 0), remaining, db.Vector(0, 0), untouched)
    free = (remaining + untouched).merged()

# flat in the top cell
for layer, name in ((activ_fill, "Activ"), (gatpoly_fill, "GatPoly")):
    found = db.Region(scratch.begin_shapes_rec(layer))
    top.shapes(layer).insert(found)
    print(f"{name} fill {found.area() / micron ** 2 / 1e6:.3f} mm2 in {found.count()} squares")
for cell in [scratch] + tiles:
    layout.delete_cell(cell.cell_index())
print(f"front-end fill {time.time() - started:.0f} s")

# metal fill grid
# Fill takes the free area of each layer, cut by 0.42 um gaps on a 5 um grid, so that no piece is wider than 5 um
# (MFil.a2) and pieces in neighbouring cells keep their space
space = um(0.42)
width = um(1.0)
pitch = um(5.0)
grid_step = um(0.005)
frame = inside.bbox()
columns = db.Region()
for x in range(frame.left - frame.left % pitch, frame.right, pitch):
    columns.insert(db.Box(x, frame.bottom, x + pitch - space, frame.top))
rows = db.Region()
for y in range(frame.bottom - frame.bottom % pitch, frame.top, pitch):
    rows.insert(db.Box(frame.left, y, frame.right, y + pitch - space))
grid = columns & rows


# slanted shapes keep out by their boxes, so that the fill stays on the 5 nm grid
def manhattan(region):
    return region.rectilinear() + region.non_rectilinear().extents()


class Tiles(db.TileOutputReceiver):
    def __init__(self):
        self.found = {}

    def put(self, ix, iy, tile, value, dbu, clip):
        # the processor reuses its region once put returns
        if isinstance(value, db.Region):
            value = value.dup()
        self.found[(ix, iy)] = (value, db.Box(tile))


# free area per 200 um tile
# Pieces narrower than 1 um go (MFil.a1), and a piece that still breaks width or space after two rounds of trimming
# goes whole. A marker between two corners is a pair of points, which the markers keep as a polygon only when grown
# by a unit
opening = "found = found.sized(-half).sized(half) & found;"
checking = "found.width_check(width).polygons(1) + found.space_check(space).polygons(1);"
trimming = f"""
    found = found - markers.extents.snapped(grid_step, grid_step).sized(space);
    {opening}
    markers = {checking}"""
script = f"""
    var metal = metal_0 + metal_2 + metal_23 + metal_24;
    var blocked = (metal.rectilinear + metal.non_rectilinear.extents).sized(clearance) + keep_out;
    var area = (_tile.sized(4000) & inside) - blocked;
    var found = (area.sized(-half).sized(half) & area) & grid;
    {opening}
    var markers = {checking}{trimming}{trimming}
    found = found - found.interacting(markers);
    _output(pieces, found & _tile);
    _output(drawn, (metal_0 & _tile).area)
"""

# Each tile is filled up to the target density and no further. Where its free area would overshoot, whole pieces are
# dropped by an ordered dither on their grid cell, which spreads the rest evenly
dither = [[0, 8, 2, 10], [12, 4, 14, 6], [3, 11, 1, 9], [15, 7, 13, 5]]

# clearance to drawn metal
# Fill at the least space lines both sides of the long top-layer wires, which is where the grounded fill added the most
# capacitance, so Metal4 and Metal5 keep it further off
clearances = {f"Metal{number}": space for number in range(1, 6)}
for entry in filter(None, arguments.clearance.split(",")):
    name, value = entry.split(":")
    clearances[name] = max(space, um(float(value)))
trans = manhattan(shapes(26, 0))
for number, layer in [(1, 8), (2, 10), (3, 30), (4, 50), (5, 67)]:
    started = time.time()

    # no fill under a bond pad, nor inside a macro on a layer that the macro draws
    keep_out = bond_pads.sized(um(2.0)) + trans.sized(um(1.0)) + manhattan(shapes(160, 0))
    for cell_index, outlines in macros.items():
        if not shapes(layer, 0, layout.cell(cell_index)).is_empty():
            keep_out += outlines

    processor = db.TilingProcessor()
    processor.dbu = layout.dbu
    processor.threads = arguments.threads
    processor.tile_size(200.0, 200.0)
    processor.tile_origin(0.0, 0.0)
    processor.tile_border(5.0, 5.0)
    processor.input("inside", inside)
    processor.input("grid", grid)
    processor.input("keep_out", keep_out)
    for datatype in (0, 2, 23, 24):
        index = layout.find_layer(layer, datatype)
        processor.input(f"metal_{datatype}", db.Region() if index is None else top.begin_shapes_rec(index))
    pieces = Tiles()
    drawn = Tiles()
    processor.output("pieces", pieces)
    processor.output("drawn", drawn)
    processor.var("space", space)
    processor.var("clearance", clearances[f"Metal{number}"])
    processor.var("width", width)
    processor.var("half", width // 2)
    processor.var("grid_step", grid_step)
    processor.queue(script)
    processor.execute(f"Metal{number} fill")

    fill = db.Region()
    off_grid = 0
    for key, (found, tile) in sorted(pieces.found.items()):
        room = arguments.metal_density * (db.Region(tile) & db.Region(top.bbox())).area() - drawn.found[key][0]
        share = max(room, 0) / max(found.area(), 1)
        for polygon in found.each():
            if any(point.x % grid_step or point.y % grid_step for point in polygon.each_point_hull()):
                off_grid += 1
                continue
            box = polygon.bbox()
            if (dither[box.bottom // pitch % 4][box.left // pitch % 4] + 0.5) / 16 < share:
                fill.insert(polygon)
    # the whole layer's fill, the tiles joined, keeps the fill's width and space
    faults = fill.width_check(width).count() + fill.space_check(space).count()
    top.shapes(layout.layer(layer, 22)).insert(fill)
    print(f"Metal{number} fill {fill.area() / micron ** 2 / 1e6:.3f} mm2 in {fill.count()} pieces, "
          f"{off_grid} off the grid left out, {faults} width or space faults, {time.time() - started:.0f} s")
    if faults:
        sys.exit(1)

layout.write(arguments.target)
