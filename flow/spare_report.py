#!/usr/bin/env python3
import argparse
import os
import re
import sys

import numpy

PLAN_FIELDS = ["instance", "function", "cell", "x_um", "y_um", "orient", "group", "tie_nets"]
FUNCTIONS = ["nand2", "nor2", "inv", "buf", "aoi21", "oai21", "xor2", "xnor2", "mux2", "flop", "tielo", "tiehi"]
ORIENTS = {"R0": "N", "R90": "W", "R180": "S", "R270": "E", "MY": "FN", "MYR90": "FE", "MX": "FS", "MXR90": "FW"}
PLATFORM_LEF = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "ihp-sg13g2", "lef")
DEFAULT_LEFS = [os.path.join(PLATFORM_LEF, name) for name in ("sg13g2_stdcell.lef", "sg13g2_io.lef",
    "bondpad_70x70.lef", "RM_IHPSG13_1P_256x48_c2_bm_bist.lef", "RM_IHPSG13_1P_256x64_c2_bm_bist.lef")]
CONNECTION = re.compile(r"\(\s*(\S+)\s+(\S+)\s*\)")
NUMBER = re.compile(r"^-?\d+(\.\d+)?$")
TIE_PIN = re.compile(r"^([A-Za-z]\w*)=(spare_g\d+_tie_(lo|hi)_\d+)$")
SUPPLY_PINS = {"VDD", "VSS"}


class Spare:
    def __init__(self, fields):
        self.name, self.function, self.cell, x, y, orient, self.group, entries = fields
        self.x = float(x)
        self.y = float(y)
        self.orient = ORIENTS.get(orient, orient)
        self.pins = dict(entry.split("=", 1) for entry in entries.split())
        self.tie_nets = sorted(set(self.pins.values()))

    def listing(self):
        return " ".join(f"{pin}={net}" for pin, net in self.pins.items())


def read_plan(path):
    with open(path) as plan_file:
        lines = plan_file.read().rstrip().split("\n")

    # the committed plan opens with remark lines
    remarks = 0
    while remarks < len(lines) and lines[remarks].startswith("#"):
        remarks += 1
    if remarks == len(lines) or [field.strip() for field in lines[remarks].split(",")] != PLAN_FIELDS:
        raise ValueError(f"{path} has no plan header")
    spares = {}
    for number, line in enumerate(lines[remarks + 1:], start=remarks + 2):
        fields = [field.strip().strip('"') for field in line.split(",")]
        named = re.match(r"^spare_g\d+_([a-z0-9]+)_\d+$", fields[0]) if len(fields) == 8 else None
        entries = fields[7].split() if len(fields) == 8 else []
        pins = [TIE_PIN.match(entry) for entry in entries]
        if (not named or fields[1] not in FUNCTIONS or named.group(1) != fields[1] or not fields[2]
                or not NUMBER.match(fields[3]) or not NUMBER.match(fields[4])
                or ORIENTS.get(fields[5], fields[5]) not in ORIENTS.values() or not fields[6] or not entries
                or not all(pins) or len({pin.group(1) for pin in pins}) != len(pins)):
            raise ValueError(f"{path} line {number} can't be parsed: {line[:120]}")
        if fields[0] in spares:
            raise ValueError(f"{path} line {number} repeats {fields[0]}")
        spares[fields[0]] = Spare(fields)
    if not spares:
        raise ValueError(f"{path} lists no spare")
    return spares


def read_lef(paths):
    sites = {}
    masters = {}
    for path in paths:
        kind = name = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if not words:
                    continue
                if words[0] in ("SITE", "MACRO") and len(words) > 1:
                    kind, name = words[0], words[1]
                elif words[0] == "END" and len(words) > 1 and words[1] == name:
                    kind = name = None
                elif words[0] == "SIZE" and kind:
                    size = (float(words[1]), float(words[3]))
                    (sites if kind == "SITE" else masters)[name] = size
    return sites, masters


class Layout:
    def __init__(self, path):
        self.units = 1000
        self.rows = []
        self.blockages = []
        self.components = {}
        self.pins = {}
        self.nets = {}
        section = None
        pending = ""
        net = None
        with open(path) as def_file:
            for line in def_file:
                if section in ("NETS", "SPECIALNETS"):
                    text = line.lstrip()
                    if text.startswith("NEW") or text.startswith("+"):
                        net = None
                        continue
                    if text.startswith("- "):
                        words = text.split(None, 2)
                        net = words[1]
                        self.nets.setdefault(net, [])
                        text = words[2] if len(words) > 2 else ""
                    elif text.startswith("END"):
                        section = None
                        continue
                    if net is not None:
                        head = text.split(" +", 1)[0].split(";", 1)[0]
                        for instance, pin in CONNECTION.findall(head):
                            # supply pins alone belong on special nets
                            if section == "SPECIALNETS" and (instance == "*" or pin in SUPPLY_PINS):
                                continue
                            self.nets[net].append((instance, pin))
                            if instance != "PIN":
                                self.pins.setdefault(instance, []).append((pin, net))
                        if " +" in text or ";" in text:
                            net = None
                    continue
                words = line.split()
                if not words:
                    continue
                if section == "COMPONENTS":
                    if words[0] == "END":
                        section = None
                        continue
                    pending += " " + line.strip()
                    if pending.rstrip().endswith(";"):
                        self.add_component(pending.split())
                        pending = ""
                elif section == "BLOCKAGES":
                    if words[0] == "END":
                        section = None
                    elif "PLACEMENT" in words and "RECT" in words:
                        numbers = [int(word) for word in words[words.index("RECT"):] if re.match(r"^-?\d+$", word)]
                        self.blockages.append(tuple(numbers[:4]))
                elif words[0] == "UNITS":
                    self.units = int(words[3])
                elif words[0] == "ROW":
                    step = int(words[11]) if len(words) > 12 and words[10] == "STEP" else 0
                    self.rows.append((words[2], int(words[3]), int(words[4]), words[5], int(words[7]), step))
                elif words[0] in ("COMPONENTS", "BLOCKAGES", "SPECIALNETS", "NETS"):
                    section = words[0]
        if section is not None:
            raise ValueError(f"{path} ends inside {section}")

    def add_component(self, words):
        name, master = words[1], words[2]
        for status in ("PLACED", "FIXED", "COVER"):
            if status in words:
                at = words.index(status)
                self.components[name] = (master, int(words[at + 2]), int(words[at + 3]), words[at + 5], status)
                return
        self.components[name] = (master, None, None, None, "UNPLACED")

    def um(self, value):
        return value / self.units

    def centre(self, name, masters):
        master, x, y, orient, _ = self.components[name]
        width, height = masters.get(master, (0.0, 0.0))
        if orient in ("W", "E", "FW", "FE"):
            width, height = height, width
        return self.um(x) + width / 2, self.um(y) + height / 2

    def row_area(self, sites):
        rectangles = []
        for site, x, y, _, count, step_x in self.rows:
            if site not in sites:
                continue
            width = round(sites[site][0] * self.units)
            height = round(sites[site][1] * self.units)
            step_x = step_x or width
            # sites under a placement blockage
            free = numpy.ones(count, dtype=bool)
            for left, bottom, right, top in self.blockages:
                if bottom >= y + height or top <= y:
                    continue
                first = max(0, (left - x - width) // step_x + 1)
                last = min(count - 1, -((x - right) // step_x) - 1)
                if first <= last:
                    free[first:last + 1] = False
            edges = numpy.flatnonzero(numpy.diff(numpy.concatenate(([0], free.astype(int), [0]))))
            for start, end in zip(edges[0::2], edges[1::2]):
                rectangles.append((self.um(x + start * step_x), self.um(y),
                                   self.um(x + (end - 1) * step_x + width), self.um(y + height)))
        return numpy.array(rectangles, dtype=float).reshape(-1, 4)

    def is_free(self, spare):
        return sorted(self.pins.get(spare.name, [])) == sorted(spare.pins.items())

    def is_miswired(self, spare):
        pins = self.pins.get(spare.name, [])
        return not self.is_free(spare) and all(net in spare.tie_nets for _, net in pins)


def nearest_distance(points, spares):
    distance = numpy.full(len(points), numpy.inf)
    for start in range(0, len(spares), 256):
        block = spares[start:start + 256]
        offsets = points[:, None, :] - block[None, :, :]
        distance = numpy.minimum(distance, numpy.sqrt((offsets ** 2).sum(axis=2)).min(axis=1))
    return distance


def largest_distance(rectangles, spares, tolerance=0.01):
    best = -1.0
    where = (0.0, 0.0)
    while len(rectangles):
        centres = (rectangles[:, 0:2] + rectangles[:, 2:4]) / 2
        radius = numpy.hypot(rectangles[:, 2] - rectangles[:, 0], rectangles[:, 3] - rectangles[:, 1]) / 2
        distance = nearest_distance(centres, spares)

        # a rectangle stays open while one of its points may lie farther than the best centre by over the tolerance
        if distance.max() > best:
            best = float(distance.max())
            where = tuple(centres[distance.argmax()])
        open_ones = distance + radius > best + tolerance
        rectangles = rectangles[open_ones]
        if not len(rectangles):
            break

        # halve each open rectangle across its longer side
        wide = (rectangles[:, 2] - rectangles[:, 0]) >= (rectangles[:, 3] - rectangles[:, 1])
        first = rectangles.copy()
        second = rectangles.copy()
        middle_x = (rectangles[:, 0] + rectangles[:, 2]) / 2
        middle_y = (rectangles[:, 1] + rectangles[:, 3]) / 2
        first[wide, 2] = middle_x[wide]
        second[wide, 0] = middle_x[wide]
        first[~wide, 3] = middle_y[~wide]
        second[~wide, 1] = middle_y[~wide]
        rectangles = numpy.concatenate((first, second))
    return best, where


def table(header, rows):
    widths = [max(len(str(row[column])) for row in [header] + rows) for column in range(len(header))]
    lines = ["  ".join(str(cell).ljust(width) for cell, width in zip(header, widths)).rstrip()]
    lines.append("  ".join("-" * width for width in widths))
    for row in rows:
        lines.append("  ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip())
    return "\n".join(lines)


def main():
    parser = argparse.ArgumentParser(description="spare cell report of a layout")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--plan", required=True)
    parser.add_argument("--lef", action="append", help="LEF files (default: the platform's)")
    arguments = parser.parse_args()

    try:
        plan = read_plan(arguments.plan)
        sites, masters = read_lef(arguments.lef or DEFAULT_LEFS)
        layout = Layout(arguments.def_file)
    except (OSError, ValueError, IndexError) as error:
        sys.exit(f"spare report: {error}")
    area = layout.row_area(sites)
    if not len(area):
        sys.exit(f"spare report: no standard-cell rows in {arguments.def_file}")

    # spares as placed
    rows = []
    points = {}
    states = {}
    for spare in plan.values():
        if spare.name not in layout.components:
            states[spare.name] = "missing"
            rows.append((spare.name, spare.function, spare.cell, f"{spare.x:.2f}", f"{spare.y:.2f}", spare.orient,
                         spare.group, "missing", spare.listing()))
            continue
        master, x, y, orient, _ = layout.components[spare.name]
        if x is None:
            states[spare.name] = "unplaced"
            rows.append((spare.name, spare.function, master, "", "", "", spare.group, "unplaced",
                         spare.listing()))
            continue
        differs = []
        if master != spare.cell:
            differs.append("resized")
        if (x, y, orient) != (round(spare.x * layout.units), round(spare.y * layout.units), spare.orient):
            differs.append("moved")
        state = "free" if layout.is_free(spare) else "miswired" if layout.is_miswired(spare) else "used"
        states[spare.name] = state
        if state == "free":
            points.setdefault(spare.function, []).append(layout.centre(spare.name, masters))
        rows.append((spare.name, spare.function, master, f"{layout.um(x):.2f}", f"{layout.um(y):.2f}", orient,
                     spare.group, ", ".join([state] + differs), spare.listing()))

    groups = {spare.group for spare in plan.values()}
    print(f"Spare cells of {os.path.abspath(arguments.def_file)}")
    print(f"plan {os.path.abspath(arguments.plan)}: {len(plan)} spares in {len(groups)} "
          f"group{'s' if len(groups) > 1 else ''}, "
          f"{sum(state == 'free' for state in states.values())} free, "
          f"{sum(state == 'used' for state in states.values())} used, "
          f"{sum(state == 'miswired' for state in states.values())} miswired, "
          f"{sum(state in ('missing', 'unplaced') for state in states.values())} missing or unplaced")
    print("A spare is free while its pins are connected exactly as the plan lists them, and miswired while they are")
    print("on its own tie nets alone but not as planned (a swapped or opened pin).")
    print()

    # counts
    count_rows = []
    for function in FUNCTIONS:
        members = [spare for spare in plan.values() if spare.function == function]
        if members:
            count_rows.append((function, len(members), sum(states[spare.name] == "free" for spare in members),
                               " ".join(sorted({spare.cell for spare in members}))))
    print("Spares by function")
    print(table(("function", "spares", "free", "cells"), count_rows))
    print()
    cells = sorted({spare.cell for spare in plan.values()})
    print("Spares by cell (planned)")
    print(table(("cell", "spares", "free"), [(cell, sum(spare.cell == cell for spare in plan.values()),
        sum(spare.cell == cell and states[spare.name] == "free" for spare in plan.values())) for cell in cells]))
    print()

    # largest distance over the row area
    print("Largest distance from the standard-cell rows to the nearest free spare, to its cell centre")
    row_area = numpy.sum((area[:, 2] - area[:, 0]) * (area[:, 3] - area[:, 1]))
    print(f"({len(area)} row segments less placement blockages, {row_area:,.0f} um2, "
          f"straight-line distance within 0.01 um)")
    distance_rows = []
    points["any"] = [point for value in points.values() for point in value]
    for function in FUNCTIONS + ["any"]:
        if function != "any" and not any(spare.function == function for spare in plan.values()):
            continue
        found = points.get(function, [])
        if not found:
            distance_rows.append((function, 0, "none", "", ""))
            continue
        distance, (x, y) = largest_distance(area.copy(), numpy.array(found, dtype=float))
        distance_rows.append((function, len(found), f"{distance:.2f}", f"{x:.2f}", f"{y:.2f}"))
    print(table(("function", "free", "largest um", "at x um", "at y um"), distance_rows))
    print()

    # every spare
    print("Spares (location is the placed origin, lower left)")
    print(table(("instance", "function", "cell", "x um", "y um", "orient", "group", "state", "tie nets by pin"),
                sorted(rows, key=lambda row: (row[6], FUNCTIONS.index(row[1]), row[0]))))


if __name__ == "__main__":
    main()
