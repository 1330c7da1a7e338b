import argparse
import json
import math
import os
import sys

import klayout.db as db

parser = argparse.ArgumentParser()
parser.add_argument("gds")
parser.add_argument("--top", default=None)
parser.add_argument("--threads", type=int, default=3)
parser.add_argument("--windows", default=None, help="file for the coverage of every window")
arguments = parser.parse_args()

# limits as the kit's density deck reads them
kit = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2", "libs.tech", "klayout")
rules = {}
for name in ("tech/drc/rule_decks/sg13g2_tech_default.json", "python/sg13g2_pycell_lib/sg13g2_tech_mod.json"):
    with open(os.path.join(kit, name)) as file:
        rules.update(json.load(file)["drc_rules"])

# material: drawn layers joined, slit layers taken off, then the rules on its global and window densities as
# (rule, lowest, rule, highest)
materials = [
    ("Activ", [(1, 0), (1, 22), (1, 20)], [], ("AFil.g", rules["AFil_g"], "AFil.g1", rules["AFil_g1"]),
     ("AFil.g2", rules["AFil_g2"], "AFil.g3", rules["AFil_g3"])),
    ("GatPoly", [(5, 0), (5, 22)], [], ("GFil.g", rules["GFil_g"], None, None), None),
    ("Metal1", [(8, 0), (8, 22)], [(8, 24)], ("M1.j", rules["M1_j"], "M1.k", rules["M1_k"]),
     ("M1Fil.h", rules["MFil_h"], "M1Fil.k", rules["MFil_k"])),
]
for number, layer in ((2, 10), (3, 30), (4, 50), (5, 67)):
    materials.append((f"Metal{number}", [(layer, 0), (layer, 22)], [(layer, 24)],
                      (f"M{number}.j", rules["Mn_j"], f"M{number}.k", rules["Mn_k"]),
                      (f"M{number}Fil.h", rules["MFil_h"], f"M{number}Fil.k", rules["MFil_k"])))
materials += [
    ("TopMetal1", [(126, 0), (126, 22)], [(126, 24)], ("TM1.c", rules["TM1_c"], "TM1.d", rules["TM1_d"]), None),
    ("TopMetal2", [(134, 0), (134, 22)], [(134, 24)], ("TM2.c", rules["TM2_c"], "TM2.d", rules["TM2_d"]), None),
    ("LBE", [(157, 0)], [], (None, None, "LBE.i", rules["LBE_i"]), None),
]
window_size = {"Activ": rules["AFil_g_w"]}
for name, *_ in materials:
    window_size.setdefault(name, rules["MFil_h_w"])

layout = db.Layout()
layout.read(arguments.gds)
top = layout.cell(arguments.top) if arguments.top else layout.top_cells()[0]
if top is None or len(layout.top_cells()) != 1 and not arguments.top:
    print(f"no single top cell in {arguments.gds}")
    sys.exit(1)
dbu = layout.dbu

# chip area: prBoundary, else the seal ring's boundary, else the extent
chip = db.Region()
for boundary in ((189, 0), (39, 4)):
    index = layout.find_layer(boundary[0], boundary[1])
    if index is not None:
        chip = db.Region(top.begin_shapes_rec(index)).merged()
    if not chip.is_empty():
        break
if chip.is_empty():
    chip = db.Region(top.bbox())
chip_box = chip.bbox()
chip_area = chip.area()


# windows stepped by half their size from the lower left, with a last row and column flush with the top and right
def window_origins(start, length, size, step):
    count = max(1 + math.floor((length - size) / step), 1)
    origins = [start + index * step for index in range(count)]
    if length > size + (count - 1) * step:
        origins.append(start + length - size)
    return origins


# the window edges fall on a grid of bins, whose areas are summed per window
sizes = {round(size / dbu) for size in window_size.values()}
edges = set()
for size in sizes:
    for start, length in ((chip_box.left, chip_box.width()), (chip_box.bottom, chip_box.height())):
        origins = window_origins(start, length, size, size // 2)
        edges |= {origin - start for origin in origins} | {origin - start + size for origin in origins}
edges |= {chip_box.width(), chip_box.height()}
bin_size = 0
for edge in edges:
    bin_size = math.gcd(bin_size, edge)
frame = top.bbox() + chip_box
bins_left = math.floor((frame.left - chip_box.left) / bin_size)
bins_bottom = math.floor((frame.bottom - chip_box.bottom) / bin_size)
bins_x = math.ceil((frame.right - chip_box.left) / bin_size) - bins_left
bins_y = math.ceil((frame.top - chip_box.bottom) / bin_size) - bins_bottom


class Bins(db.TileOutputReceiver):
    def __init__(self):
        self.area = {}

    def put(self, ix, iy, tile, area, dbu, clip):
        self.area[(ix + bins_left, iy + bins_bottom)] = area


processor = db.TilingProcessor()
processor.dbu = dbu
processor.threads = arguments.threads
processor.tile_size(bin_size * dbu, bin_size * dbu)
processor.tile_origin((chip_box.left + bins_left * bin_size) * dbu, (chip_box.bottom + bins_bottom * bin_size) * dbu)
processor.tiles(bins_x, bins_y)
receivers = {}
for name, drawn, slits, *_ in materials:
    terms = []
    for layers in (drawn, slits):
        inputs = []
        for layer, datatype in layers:
            index = layout.find_layer(layer, datatype)
            if index is None:
                continue
            variable = f"{name}_{layer}_{datatype}"
            processor.input(variable, top.begin_shapes_rec(index))
            inputs.append(variable)
        terms.append(" + ".join(inputs))
    receivers[name] = Bins()
    processor.output(name, receivers[name])
    if not terms[0]:
        processor.queue(f"_output({name}, 0)")
    elif not terms[1]:
        processor.queue(f"_output({name}, (({terms[0]}) & _tile).area)")
    else:
        processor.queue(f"_output({name}, ((({terms[0]}) - ({terms[1]})) & _tile).area)")
processor.execute("density bins")


def area_in(name, x0, y0, x1, y1):
    return sum(receivers[name].area.get((ix, iy), 0) for ix in range(x0, x1) for iy in range(y0, y1))


# global density over the chip area, windows inside the chip only
failures = []
rows = []
window_lines = []
for name, drawn, slits, global_rule, window_rule in materials:
    area = sum(receivers[name].area.values())
    density = area / chip_area
    low_rule, low, high_rule, high = global_rule
    if low is not None and density < low:
        failures.append(f"{low_rule} {name} {100 * density:.2f}%")
    if high is not None and density > high:
        failures.append(f"{high_rule} {name} {100 * density:.2f}%")
    worst = ""
    if window_rule:
        size = round(window_size[name] / dbu)
        span = size // bin_size
        results = []
        for x in window_origins(chip_box.left, chip_box.width(), size, size // 2):
            for y in window_origins(chip_box.bottom, chip_box.height(), size, size // 2):
                window = db.Box(x, y, x + size, y + size)
                inside = (chip & db.Region(window)).area()
                if not window.inside(chip_box) or inside == 0:
                    continue
                ix, iy = (x - chip_box.left) // bin_size, (y - chip_box.bottom) // bin_size
                coverage = area_in(name, ix, iy, ix + span, iy + span) / inside
                results.append((coverage, window))
        low_rule, low, high_rule, high = window_rule
        if not results:
            failures.append(f"{low_rule} {name} no window inside the chip")
            rows.append(f"{name:10s} {area * dbu * dbu:14.2f} {100 * density:7.2f}%   no window")
            continue
        for coverage, window in results:
            centre = f"({window.center().x * dbu:.0f}, {window.center().y * dbu:.0f})"
            window_lines.append(f"{name} {centre} {100 * coverage:.2f}")
            if coverage < low:
                failures.append(f"{low_rule} {name} window at {centre} {100 * coverage:.2f}%")
            if coverage > high:
                failures.append(f"{high_rule} {name} window at {centre} {100 * coverage:.2f}%")
        low_coverage, low_window = min(results, key=lambda result: result[0])
        high_coverage = max(result[0] for result in results)
        worst = (f"{100 * low_coverage:6.2f}% at ({low_window.center().x * dbu:.0f}, {low_window.center().y * dbu:.0f})"
                 f", highest {100 * high_coverage:.2f}%")
    rows.append(f"{name:10s} {area * dbu * dbu:14.2f} {100 * density:7.2f}%   {worst}")

print(f"{arguments.gds}: top cell {top.name}, chip area {chip_area * dbu * dbu:.2f} um2, "
      f"windows on {bin_size * dbu:g} um bins")
print(f"{'layer':10s} {'area (um2)':>14s} {'global':>8s}   lowest window")
print("\n".join(rows))
if arguments.windows:
    with open(arguments.windows, "w") as file:
        file.write("\n".join(window_lines) + "\n")
for failure in failures:
    print(f"fail {failure}")
print(f"density: {len(failures)} rules missed")
sys.exit(1 if failures else 0)
