"""The kit's KLayout DRC decks on what sign-off's DRC leaves out, with no marker allowed.

--cut ring   the pad ring: a frame from the die edge to DEPTH um inside it, so that the decks read the pads' own
             layouts where they abut one another, a filler or a corner cell (sign-off takes the kit's pads as black
             boxes).
--cut none   the whole die, for the deck of extra rules that sign-off leaves out on a die of this size.

The region is cut into parts of at most TILE um a side. Each part is streamed with BORDER um of its surroundings, and
each deck runs on each part in flat mode, so that every marker comes at its place in the die, with the kit's rule
values, up to JOBS at a time. A part judges the markers whose centre lies in it, so a marker that the cut of a
neighbour's border makes is left to the neighbour, which sees it whole; BORDER is wider than any rule's reach. A
marker that reaches a part's cut is one that no part sees whole, such as the seal ring's unbroken passivation ring
(Seal.n), which the cut breaks; such markers are counted apart and printed, and sign-off's DRC reads the seal ring
whole. A deck that ends without its report, a report that can't be read, or a run past the time-out fails the check.
"""
import argparse
import collections
import math
import os
import subprocess
import sys
import time

import klayout.db as db
import klayout.rdb as rdb

DECKS = {
    "main": "ihp-sg13g2.drc",
    "extra": os.path.join("rule_decks", "sg13g2_maximal.drc"),
}

parser = argparse.ArgumentParser()
parser.add_argument("gds")
parser.add_argument("--name", required=True)
parser.add_argument("--work", required=True)
parser.add_argument("--cut", choices=("ring", "none"), required=True)
parser.add_argument("--deck", action="append", choices=sorted(DECKS), required=True)
parser.add_argument("--depth", type=float, default=345.0)
parser.add_argument("--tile", type=float, default=700.0)
parser.add_argument("--border", type=float, default=50.0)
parser.add_argument("--jobs", type=int, default=4)
parser.add_argument("--threads", type=int, default=1, help="threads of each deck run")
parser.add_argument("--timeout", type=float, default=4 * 3600.0)
parser.add_argument("--listed", type=int, default=12, help="markers printed for each rule")
parser.add_argument("--reuse", action="store_true", help="judge the reports that an earlier run left in WORK")
arguments = parser.parse_args()
name = arguments.name


def fail(reason):
    print(f"CHECK {name} FAIL none - (not measured: {reason})")
    sys.exit(1)


deck_folder = os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), "ihp-sg13g2", "libs.tech", "klayout", "tech",
                           "drc")
for deck in arguments.deck:
    if not os.path.isfile(os.path.join(deck_folder, DECKS[deck])):
        fail(f"no deck {os.path.join(deck_folder, DECKS[deck])}")
if arguments.border <= 0 or arguments.tile <= 0:
    fail("the border and the tile must be positive")
arguments.work = os.path.abspath(arguments.work)
os.makedirs(arguments.work, exist_ok=True)

layout = db.Layout()
try:
    layout.read(arguments.gds)
except RuntimeError as error:
    fail(f"{arguments.gds}: {error}")
tops = layout.top_cells()
if len(tops) != 1:
    fail(f"{arguments.gds} has {len(tops)} top cells")
top = tops[0]
die = top.dbbox()


def split(box):
    """the box in equal parts of at most one tile a side"""
    columns = max(1, math.ceil(box.width() / arguments.tile - 1e-9))
    rows = max(1, math.ceil(box.height() / arguments.tile - 1e-9))
    width = box.width() / columns
    height = box.height() / rows
    return [db.DBox(box.left + column * width, box.bottom + row * height, box.left + (column + 1) * width,
                    box.bottom + (row + 1) * height) for row in range(rows) for column in range(columns)]


if arguments.cut == "ring":
    # four strips that meet edge to edge: the south and north strips whole, the west and east strips between them
    depth = arguments.depth
    inner = db.DBox(die.left + depth, die.bottom + depth, die.right - depth, die.top - depth)
    if inner.empty() or inner.width() <= 0:
        fail(f"a frame {depth} um deep leaves no core in a die of {die.width()} x {die.height()} um")
    strips = [
        db.DBox(die.left, die.bottom, die.right, inner.bottom),
        db.DBox(die.left, inner.top, die.right, die.top),
        db.DBox(die.left, inner.bottom, inner.left, inner.top),
        db.DBox(inner.right, inner.bottom, die.right, inner.top),
    ]
    owns = [part for strip in strips for part in split(strip)]
    region = f"the pad ring, {depth:g} um from the die edge inward"
else:
    owns = split(die)
    region = "the whole layout"

# each part streamed with its border, the cut kept inside the frame of a ring part
parts = []
for number, own in enumerate(owns):
    part = f"part_{number:02d}"
    clip = (own.enlarged(db.DVector(arguments.border, arguments.border)) & die).to_itype(layout.dbu)
    source = os.path.join(arguments.work, f"{part}.gds")
    if not arguments.reuse:
        cell_index = layout.clip(top.cell_index(), clip)
        layout.rename_cell(cell_index, part)
        options = db.SaveLayoutOptions()
        options.select_cell(cell_index)
        layout.write(source, options)
    parts.append((part, own, source, clip.to_dtype(layout.dbu)))

# the decks, up to JOBS at a time
jobs = []
for deck in arguments.deck:
    for part, own, source, clip in parts:
        report = os.path.join(arguments.work, f"{part}_{deck}.lyrdb")
        log = os.path.join(arguments.work, f"{part}_{deck}.log")
        if not arguments.reuse:
            for stale in (report, log):
                if os.path.exists(stale):
                    os.remove(stale)
        variables = {"input": source, "topcell": part, "report": report, "log": log, "threads": arguments.threads,
                     "run_mode": "flat"}
        if deck == "main":
            variables["tables"] = "main"
        command = ["klayout", "-b", "-r", os.path.join(deck_folder, DECKS[deck])]
        for key, value in variables.items():
            command += ["-rd", f"{key}={value}"]
        jobs.append({"deck": deck, "part": part, "own": own, "clip": clip, "report": report, "command": command,
                     "output": os.path.join(arguments.work, f"{part}_{deck}.out")})

started = time.time()
waiting = [] if arguments.reuse else list(jobs)
running = []
while waiting or running:
    while waiting and len(running) < arguments.jobs:
        job = waiting.pop(0)
        job["stream"] = open(job["output"], "w")
        job["process"] = subprocess.Popen(job["command"], stdout=job["stream"], stderr=subprocess.STDOUT)
        running.append(job)
    time.sleep(2)
    for job in list(running):
        status = job["process"].poll()
        if status is None:
            continue
        running.remove(job)
        job["stream"].close()
        if status != 0:
            for other in running:
                other["process"].kill()
            fail(f"the {job['deck']} deck on {job['part']} ended with status {status}; see {job['output']}")
    if time.time() - started > arguments.timeout:
        for job in running:
            job["process"].kill()
        fail(f"the decks ran past {arguments.timeout:.0f} s, {len(waiting) + len(running)} runs unfinished")
elapsed = time.time() - started

# markers by rule, at their place in the die
def box_of(value):
    if value.is_box():
        return value.box()
    if value.is_polygon():
        return value.polygon().bbox()
    if value.is_edge_pair():
        return value.edge_pair().bbox()
    if value.is_edge():
        return value.edge().bbox()
    return None


def inside(point, own):
    """half-open, but closed at the die's own right and top edges"""
    right = point.x < own.right or (own.right >= die.right and point.x <= own.right)
    upper = point.y < own.top or (own.top >= die.top and point.y <= own.top)
    return own.left <= point.x and own.bottom <= point.y and right and upper


# The kit's bond pad, as the kit's flow places it against its I/O cell, breaks three of the kit's recommended rules by
# itself: the exit length of its metal (Pad.fR), no TopVia2 under a pad (Pad.kR) and its space to the I/O cell's Activ
# (Pad.d1R). As sign-off's DRC does for the first, such markers within reach of a bond pad are counted apart, and
# printed
KIT_PAD_RULES = ("Pad.fR", "Pad.kR", "Pad.d1R")
reach = 12.0
bond_pads = db.Region()
for instance in top.each_inst():
    if instance.cell.name.startswith("bondpad"):
        bond_pads.insert(instance.bbox().enlarged(round(reach / layout.dbu)))
bond_pads.merge()


def at_bond_pad(rule, box):
    return rule.startswith(KIT_PAD_RULES) and not bond_pads.interacting(
        db.Region(db.Box(box.to_itype(layout.dbu)))).is_empty()


def placed_once(database, cell, part, box, report, rule):
    """A few rules report a marker in the cell that holds it even in flat mode; that is exact only for a cell placed
    once, such as the seal ring, whose one placement the report gives"""
    layout_cell = layout.cell(cell.name().split("$")[0])
    placements = 0
    if layout_cell is not None:
        for instance in layout_cell.each_parent_inst():
            if instance.parent_cell_index() == top.cell_index():
                placements += instance.inst().size()
    references = list(cell.each_reference())
    if placements != 1 or len(references) != 1 or database.cell_by_id(references[0].parent_cell_id).name() != part:
        fail(f"{report}: a marker of {rule} lies in cell {cell.qname()}, which the die places {placements} times")
    return references[0].trans * box


def at_cut(box, clip):
    """whether the marker reaches a side of the part's stream that is a cut, not the die's edge"""
    cuts = [clip.left > die.left and box.left <= clip.left + 0.001,
            clip.right < die.right and box.right >= clip.right - 0.001,
            clip.bottom > die.bottom and box.bottom <= clip.bottom + 0.001,
            clip.top < die.top and box.top >= clip.top - 0.001]
    return any(cuts)


counted = collections.defaultdict(list)
noted = collections.Counter()
cut = collections.Counter()
for job in jobs:
    report = job["report"]
    if not os.path.isfile(report):
        fail(f"the {job['deck']} deck on {job['part']} wrote no report; see {job['output']}")
    database = rdb.ReportDatabase("")
    try:
        database.load(report)
    except RuntimeError as error:
        fail(f"{report}: {error}")
    for item in database.each_item():
        rule = database.category_by_id(item.category_id()).name()
        boxes = [box for box in map(box_of, item.each_value()) if box is not None]
        if not boxes:
            fail(f"{report}: a marker of {rule} has no shape")
        box = boxes[0]
        for other in boxes[1:]:
            box += other
        cell = database.cell_by_id(item.cell_id())
        if cell.name() != job["part"]:
            box = placed_once(database, cell, job["part"], box, report, rule)
        if not inside(box.center(), job["own"]):
            continue
        if at_cut(box, job["clip"]):
            cut[rule] += 1
        elif at_bond_pad(rule, box):
            noted[rule] += 1
        else:
            counted[(job["deck"], rule)].append(box)

markers = sum(len(found) for found in counted.values())
for (deck, rule), found in sorted(counted.items()):
    found.sort(key=lambda box: (box.center().x, box.center().y))
    places = "; ".join(f"({box.center().x:.3f}, {box.center().y:.3f})" for box in found[:arguments.listed])
    more = f" and {len(found) - arguments.listed} more" if len(found) > arguments.listed else ""
    print(f"    {deck} {rule}: {len(found)} at {places}{more}")
if noted:
    print("    noted, not counted, the kit's bond pads on their I/O cells: "
          + ", ".join(f"{rule} {count}" for rule, count in sorted(noted.items())))
if cut:
    print("    not judged, reaching a part's cut: "
          + ", ".join(f"{rule} {count}" for rule, count in sorted(cut.items())))
decks = " and ".join(f"{deck} ({DECKS[deck]})" for deck in arguments.deck)
apart = f"; {sum(noted.values())} at the kit's bond pads noted" if noted else ""
apart += f"; {sum(cut.values())} reaching a cut not judged" if cut else ""
print(f"CHECK {name} {'PASS' if markers == 0 else 'FAIL'} {markers} markers "
      f"(the kit's {decks} rules on {region} in {len(parts)} parts, {len(counted)} rules broken{apart}; "
      f"{elapsed:.0f} s)")
sys.exit(0 if markers == 0 else 1)
