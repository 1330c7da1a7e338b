import argparse
import hashlib
import os
import re
import sys
import time

import klayout.db as db
import numpy

# front-end layers of the kit's layer properties, every datatype the stream holds (drawing, filler, block, nofill)
front_end_layers = {
    "Activ": 1,
    "BiWind": 3,
    "GatPoly": 5,
    "Cont": 6,
    "nSD": 7,
    "BasPoly": 13,
    "pSD": 14,
    "TRANS": 26,
    "SalBlock": 28,
    "NWell": 31,
    "nBuLay": 32,
    "EmWind": 33,
    "ThickGateOx": 44,
    "PWell": 46,
    "EmPoly": 55,
    "EXTBlock": 111,
    "PolyRes": 128,
}
datatype_names = {0: "drawing", 2: "pin", 20: "mask", 21: "block", 22: "filler", 23: "nofill"}


def rotation(code):
    return db.Trans(code % 4, code >= 4, 0, 0)


# Orthogonal placements without magnification are kept as arrays of shifts, one for each rotation and mirror code
# (0 to 7), so that the shapes of a cell move by numpy in one step. Any other placement is kept as a transformation.
def flat_placements(layout, top, layers):
    wanted = {cell.cell_index() for cell in layout.each_cell() if any(not cell.bbox(index).empty() for index in layers)}
    pending = {top.cell_index(): ({0: [numpy.zeros((1, 2), dtype=numpy.int64)]}, [])}
    placements = {}
    for cell_index in layout.each_cell_top_down():
        if cell_index not in pending:
            continue
        shifts, others = pending.pop(cell_index)
        shifts = {code: numpy.concatenate(arrays) for code, arrays in shifts.items()}
        placements[cell_index] = (shifts, others)
        for instance in layout.cell(cell_index).each_inst():
            if instance.cell_index not in wanted:
                continue
            child_shifts, child_others = pending.setdefault(instance.cell_index, ({}, []))
            members = instance.cell_inst.each_cplx_trans() if instance.is_regular_array() else [instance.cplx_trans]
            for trans in members:
                child_others.extend(parent * trans for parent in others)
                if trans.is_ortho() and not trans.is_mag():
                    simple = trans.s_trans()
                    for code, parents in shifts.items():
                        turn = rotation(code)
                        offset = turn.trans(simple.disp)
                        child_code = (turn * simple).rot
                        child_shifts.setdefault(child_code, []).append(parents + [offset.x, offset.y])
                else:
                    for code, parents in shifts.items():
                        child_others.extend(db.ICplxTrans(db.Trans(code % 4, code >= 4, int(x), int(y))) * trans
                                            for x, y in parents)
    return placements


def polygon_text(polygon):
    contours = [polygon.each_point_hull()] + [polygon.each_point_hole(hole) for hole in range(polygon.holes())]
    return "/".join(";".join(f"{point.x},{point.y}" for point in contour) for contour in contours)


def label_text(text):
    return f"{text.string!r} {text.trans.rot} {text.trans.disp.x},{text.trans.disp.y}"


def box_array(boxes):
    return numpy.array([[box.left, box.bottom, box.right, box.top] for box in boxes], dtype=numpy.int64).reshape(-1, 4)


def layer_records(layout, placements, index):
    boxes = []
    polygons = []
    texts = []
    for cell_index, (shifts, others) in placements.items():
        shapes = layout.cell(cell_index).shapes(index)
        if shapes.is_empty():
            continue
        local_boxes = []
        local_polygons = []
        local_texts = []
        for shape in shapes.each():
            if shape.is_box():
                local_boxes.append(shape.box)
            elif shape.is_text():
                local_texts.append(shape.text)
            elif shape.polygon is not None:
                polygon = shape.polygon
                if polygon.is_box():
                    local_boxes.append(polygon.bbox())
                else:
                    local_polygons.append(polygon)
        corners = box_array(local_boxes)

        # boxes turned by their corners, then shifted as whole arrays
        for code, pairs in shifts.items():
            turn = rotation(code)
            x_axis, y_axis = turn.trans(db.Point(1, 0)), turn.trans(db.Point(0, 1))
            xs = corners[:, [0, 2]] * x_axis.x + corners[:, [1, 3]] * y_axis.x
            ys = corners[:, [0, 2]] * x_axis.y + corners[:, [1, 3]] * y_axis.y
            turned = numpy.stack([xs.min(axis=1), ys.min(axis=1), xs.max(axis=1), ys.max(axis=1)], axis=1)
            offsets = numpy.concatenate([pairs, pairs], axis=1)
            boxes.append((offsets[:, None, :] + turned[None, :, :]).reshape(-1, 4))
            for shape in local_polygons:
                shape = shape.transformed(turn)
                polygons.extend(polygon_text(shape.moved(int(x), int(y))) for x, y in pairs)
            for shape in local_texts:
                shape = shape.transformed(turn)
                texts.extend(label_text(shape.moved(int(x), int(y))) for x, y in pairs)
        for trans in others:
            for box in local_boxes:
                moved = db.Polygon(box).transformed(trans)
                if moved.is_box():
                    boxes.append(box_array([moved.bbox()]))
                else:
                    polygons.append(polygon_text(moved))
            polygons.extend(polygon_text(shape.transformed(trans)) for shape in local_polygons)
            texts.extend(label_text(shape.transformed(trans)) for shape in local_texts)

    boxes = numpy.concatenate(boxes) if boxes else numpy.zeros((0, 4), dtype=numpy.int64)
    return boxes, polygons, texts


# Each layer and datatype is hashed as its boxes (left, bottom, right, top as little-endian 64-bit integers, sorted
# by left, then bottom, right and top), then its other polygons (points of the hull, then of each hole) and its texts
# as sorted lines. KLayout keeps polygon points in a normal order, so that a record does not depend on how the shape
# was drawn or placed.
def layer_hash(boxes, polygons, texts):
    digest = hashlib.sha256()
    order = numpy.lexsort((boxes[:, 3], boxes[:, 2], boxes[:, 1], boxes[:, 0]))
    digest.update(f"boxes {len(boxes)}\n".encode())
    digest.update(numpy.ascontiguousarray(boxes[order], dtype="<i8").tobytes())
    for kind, lines in (("polygons", polygons), ("texts", texts)):
        digest.update(f"\n{kind} {len(lines)}\n".encode())
        digest.update("\n".join(sorted(lines)).encode())
    return digest.hexdigest()


def expected_hashes(value):
    if re.fullmatch(r"[0-9a-f]{64}", value):
        return {"total": value}
    if not os.path.isfile(value):
        print(f"--expect {value} is neither a SHA-256 nor a file")
        sys.exit(1)
    found = {}
    with open(value) as file:
        for line in file:
            match = re.match(r"^\S+\s+(\d+/\d+)\s+\d+\s+([0-9a-f]{64})$", line.strip())
            total = re.match(r"^total\s+\d+\s+([0-9a-f]{64})$", line.strip())
            if match:
                found[match.group(1)] = match.group(2)
            elif total:
                found["total"] = total.group(1)
    if "total" not in found:
        print(f"no total hash in {value}")
        sys.exit(1)
    return found


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("gds")
    parser.add_argument("--expect", help="SHA-256 of the front end, or a file written by this script")
    arguments = parser.parse_args()
    expected = expected_hashes(arguments.expect) if arguments.expect else None

    started = time.time()
    layout = db.Layout()
    layout.read(arguments.gds)
    if len(layout.top_cells()) != 1:
        print(f"{arguments.gds}: {len(layout.top_cells())} top cells, expected one")
        sys.exit(1)
    top = layout.top_cells()[0]
    numbers = {number: name for name, number in front_end_layers.items()}
    layers = sorted((index for index in layout.layer_indexes() if layout.get_info(index).layer in numbers),
                    key=lambda index: (layout.get_info(index).layer, layout.get_info(index).datatype))
    if not layers:
        print(f"{arguments.gds}: no front-end layer")
        sys.exit(1)
    placements = flat_placements(layout, top, layers)

    # per layer, then the total over the per-layer lines
    lines = []
    total_count = 0
    for index in layers:
        info = layout.get_info(index)
        boxes, polygons, texts = layer_records(layout, placements, index)
        count = len(boxes) + len(polygons) + len(texts)
        if count == 0:
            continue
        name = f"{numbers[info.layer]}.{datatype_names.get(info.datatype, info.datatype)}"
        lines.append((name, f"{info.layer}/{info.datatype}", count, layer_hash(boxes, polygons, texts)))
        total_count += count
    summary = "".join(f"{pair} {count} {value}\n" for name, pair, count, value in lines)
    total = hashlib.sha256(summary.encode()).hexdigest()

    print(f"{arguments.gds}: top cell {top.name}, front-end shapes flattened over the whole layout")
    for name, pair, count, value in lines:
        print(f"{name:20s} {pair:8s} {count:10d} {value}")
    print(f"{'total':20s} {'':8s} {total_count:10d} {total}")
    print(f"front-end hash {time.time() - started:.0f} s", file=sys.stderr)

    if expected is None:
        return
    found = {pair: value for name, pair, count, value in lines}
    differing = []
    if len(expected) > 1:
        differing = sorted(pair for pair in set(found) | set(expected) - {"total"}
                           if found.get(pair) != expected.get(pair))
    if expected["total"] != total:
        print(f"FAIL front-end hash {total}, expected {expected['total']}"
              + (f", layers differing: {' '.join(differing)}" if differing else ""))
        sys.exit(1)
    print("PASS front-end hash as expected")


if __name__ == "__main__":
    main()
