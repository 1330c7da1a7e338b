import argparse
import hashlib
import os
import re
import sys
from pathlib import Path

parser = argparse.ArgumentParser()
parser.add_argument("--figures", required=True, help="folder with one figures file a corner")
parser.add_argument("--spef", required=True, help="the extraction the figures must come from")
parser.add_argument("--bar-ps", type=float, default=150.0, help="slew bar at the slow corner")
parser.add_argument("--pad-wire-ps", type=float, default=10.0,
                    help="allowance over the pad cell's own output transition on a clock pad's output net")
parser.add_argument("--clock-pads", nargs="*", default=["core_clk", "rx_clk", "tap_tck"])
parser.add_argument("--corners", nargs="*", default=["slow", "typical", "fast"])
parser.add_argument("--worst", type=int, default=10, help="pins listed per corner and mode")
parser.add_argument("--inputs", nargs="*", default=[])
parser.add_argument("--recorded", help="sha256sum list of the layout files as the figures were started")
parser.add_argument("--output", required=True)
arguments = parser.parse_args()

modes = ["func", "shift", "bist"]
corners = arguments.corners
problems = []
over = []
lines = []


def read_figures(corner):
    path = Path(arguments.figures) / f"{corner}.txt"
    if not path.exists():
        problems.append(f"{path}: missing")
        return None
    header = {}
    nets = {}
    pads = {}
    inputs = {}
    slews = {mode: [] for mode in modes}
    counted = None
    for number, line in enumerate(path.read_text().splitlines(), 1):
        fields = line.split()
        if not fields:
            continue
        kind = fields[0]
        if kind in ("corner", "def", "spef") and len(fields) == 2:
            header[kind] = fields[1]
        elif kind == "nets" and len(fields) == 4:
            header["nets"], header["cells"] = int(fields[1]), int(fields[3])
        elif kind == "net" and len(fields) == 6:
            nets[fields[1]] = {"driver": fields[2], "loads": int(fields[3]), "wire": float(fields[4]),
                               "load": fields[5]}
        elif kind == "pad" and len(fields) == 6:
            pads[fields[1]] = {"inst": fields[2], "master": fields[3], "net": fields[4], "liberty": fields[5]}
        elif kind == "input" and len(fields) == 5 and fields[1] in modes:
            inputs[fields[1], fields[2]] = fields[3:]
        elif kind == "pins" and len(fields) == 2:
            counted = int(fields[1])
        elif kind == "slew" and len(fields) == 6 and fields[1] in modes:
            mode, pin, master, net, value = fields[1:]
            if value == "none":
                problems.append(f"{corner} {mode}: no slew at {pin} ({master})")
                continue
            slews[mode].append((float(value) * 1000, pin, master, net))
        elif kind == "unread":
            problems.append(f"{corner}: pin {fields[1]} not found by the timer")
        else:
            problems.append(f"{path}:{number}: unparsed line: {line[:80]}")
    if header.get("corner") != corner:
        problems.append(f"{path}: figures of corner {header.get('corner')}, not {corner}")
    if header.get("spef") != arguments.spef:
        problems.append(f"{path}: timed with {header.get('spef')}, not {arguments.spef}")
    if not counted:
        problems.append(f"{corner}: no clock pins found")
    for mode in modes:
        if not slews[mode]:
            problems.append(f"{corner} {mode}: no clock pin slew read")
        elif counted and len(slews[mode]) != counted:
            problems.append(f"{corner} {mode}: {len(slews[mode])} slews read of {counted} clock pins")
    return header, nets, pads, inputs, slews


def driver_text(nets, name):
    net = nets.get(name)
    if net is None:
        return f"net {name}"
    return f"net {name} from {net['driver']}, {net['loads']} loads, {net['wire']:.0f} um span, {net['load']} fF"


# the slow IO view in the one set of views that the flow reads (flow/views.mk, passed by make as VIEWS_SLOW)
def flow_pad_library():
    listed = os.environ.get("VIEWS_SLOW")
    if not listed:
        raise ValueError("VIEWS_SLOW is not set: run through make, which takes the views from flow/views.mk")
    found = [path for path in listed.split() if re.search(r"/sg13g2_io_[^/]*\.lib$", path)]
    if len(found) != 1:
        raise ValueError(f"VIEWS_SLOW: {len(found)} IO libraries")
    if not Path(found[0]).exists():
        raise ValueError(f"{found[0]}: missing")
    return found[0]


# Liberty groups directly inside a group's body, as (kind, name, body)
def groups(body):
    depth = 0
    for match in re.finditer(r"(\w+)\s*\(([^()]*)\)\s*\{|\{|\}", body):
        if match.group(0) == "}":
            depth -= 1
            if depth == 0:
                yield kind, name, body[start:match.start()]
        else:
            if depth == 0 and match.group(1):
                kind, name, start = match.group(1), match.group(2).strip().strip('"'), match.end()
            depth += 1


def numbers(body, attribute):
    found = re.search(attribute + r"\s*\((.*?)\)\s*;", body, re.S)
    if not found:
        return None
    return [[float(value) for value in row.split(",")] for row in re.findall(r'"([^"]*)"', found.group(1))]


# the pad cell's output transition tables from pad to p2c, indexed by input slew (ps) and load (fF)
liberty_cache = {}


def pad_tables(path, master):
    if (path, master) in liberty_cache:
        return liberty_cache[path, master]
    if not Path(path).exists():
        raise ValueError(f"{path}: missing")
    text = re.sub(r"/\*.*?\*/", "", Path(path).read_text(), flags=re.S)
    library = next((body for kind, name, body in groups(text) if kind == "library"), None)
    if library is None:
        raise ValueError(f"{path}: no library group")
    time_unit = re.search(r'time_unit\s*:\s*"1(ns|ps)"', library)
    load_unit = re.search(r"capacitive_load_unit\s*\(\s*1\s*,\s*(pf|ff)\s*\)", library, re.I)
    if not time_unit or not load_unit:
        raise ValueError(f"{path}: time or load unit not read")
    time_scale = 1000.0 if time_unit.group(1) == "ns" else 1.0
    load_scale = 1000.0 if load_unit.group(1).lower() == "pf" else 1.0
    templates = {}
    cell = None
    for kind, name, body in groups(library):
        if kind == "lu_table_template":
            templates[name] = body
        elif kind == "cell" and name == master:
            cell = body
    if cell is None:
        raise ValueError(f"{path}: no cell {master}")
    pin = next((body for kind, name, body in groups(cell) if kind == "pin" and name == "p2c"), None)
    arcs = [body for kind, name, body in groups(pin or "") if kind == "timing"
            and re.search(r'related_pin\s*:\s*"?pad"?\s*;', body)]
    if len(arcs) != 1:
        raise ValueError(f"{path}: {master} has {len(arcs)} timing arcs from pad to p2c")
    tables = {}
    for kind, name, body in groups(arcs[0]):
        if kind not in ("rise_transition", "fall_transition"):
            continue
        template = templates.get(name, "")
        variables = [re.search(rf"variable_{index}\s*:\s*(\w+)", template) for index in (1, 2)]
        variables = [variable.group(1) if variable else None for variable in variables]
        first = numbers(body, "index_1") or numbers(template, "index_1")
        second = numbers(body, "index_2") or numbers(template, "index_2")
        values = numbers(body, "values")
        if not first or not second or not values or len(values) != len(first[0]) \
                or any(len(row) != len(second[0]) for row in values):
            raise ValueError(f"{path}: {master} {kind} table not read")
        first = first[0]
        second = second[0]
        if variables == ["total_output_net_capacitance", "input_net_transition"]:
            first, second = second, first
            values = [list(row) for row in zip(*values)]
        elif variables != ["input_net_transition", "total_output_net_capacitance"]:
            raise ValueError(f"{path}: {master} {kind} indexed by {variables}")
        tables[kind.split("_")[0]] = ([value * time_scale for value in first], [value * load_scale for value in second],
                                      [[value * time_scale for value in row] for row in values])
    if set(tables) != {"rise", "fall"}:
        lacking = " or ".join(sorted({"rise", "fall"} - set(tables)))
        raise ValueError(f"{path}: {master} lacks a {lacking} transition table")
    liberty_cache[path, master] = tables
    return tables


# bilinear, and linear beyond the table's edges, as the timer reads a table
def lookup(table, slew, load):
    first, second, values = table

    def place(axis, value):
        if len(axis) == 1:
            return 0, 0.0
        index = max(0, min(len(axis) - 2, sum(1 for point in axis[1:-1] if point <= value)))
        return index, (value - axis[index]) / (axis[index + 1] - axis[index])

    def along(row, column, down):
        return values[row][column] + down * (values[row][min(column + 1, len(second) - 1)] - values[row][column])

    row, across = place(first, slew)
    column, down = place(second, load)
    low = along(row, column, down)
    if len(first) == 1:
        return low
    return low + across * (along(row + 1, column, down) - low)


def number(text):
    try:
        return float(text)
    except (TypeError, ValueError):
        return None


try:
    pad_library = flow_pad_library()
except ValueError as error:
    pad_library = None
    problems.append(f"slow IO library of the flow not read: {error}")

pad_rows = [("mode", "clock", "pad", "cell", "load (fF)", "input (ps)", "table (ps)", "allowed (ps)", "measured (ps)",
             "verdict", "at")]


# each clock pad's output net against the pad cell's own transition at the net's load, plus the wire allowance
def judge_pads(corner, mode, nets, pads, inputs, ranked):
    failed = 0
    for port in sorted(set(arguments.clock_pads) | set(pads)):
        pad = pads.get(port)
        if pad is None:
            problems.append(f"{corner}: no input pad found for clock {port}")
            pad_rows.append((mode, port, "-", "-", "-", "-", "-", "-", "-", "not read", ""))
            failed += 1
            continue
        load = number(nets.get(pad["net"], {}).get("load"))
        slews = [number(value) for value in inputs.get((mode, port), [None, None])]
        measured = [entry for entry in ranked if entry[3] == pad["net"]]
        table = None
        reason = None
        if load is None:
            reason = f"no load read on {pad['net']}"
        elif None in slews:
            reason = f"no input slew read at {pad['inst']}/pad"
        elif not measured:
            reason = f"no slew read on {pad['net']}"
        elif pad_library is not None and os.path.realpath(pad["liberty"]) != os.path.realpath(pad_library):
            reason = f"pad timed with {pad['liberty']}, the flow reads {pad_library}"
        else:
            try:
                tables = pad_tables(pad["liberty"], pad["master"])
                table = max(lookup(tables["rise"], slews[0] * 1000, load),
                            lookup(tables["fall"], slews[1] * 1000, load))
            except ValueError as error:
                reason = str(error)
        if reason:
            problems.append(f"{corner} {mode}: clock pad {port}: {reason}")
            pad_rows.append((mode, port, pad["inst"], pad["master"], "-", "-", "-", "-", "-", "not read", ""))
            failed += 1
            continue
        allowed = table + arguments.pad_wire_ps
        worst = measured[0]
        passed = worst[0] <= allowed
        pad_rows.append((mode, port, pad["inst"], pad["master"], f"{load:.2f}",
                         f"{slews[0] * 1000:.1f} / {slews[1] * 1000:.1f}", f"{table:.1f}", f"{allowed:.1f}",
                         f"{worst[0]:.1f}", "pass" if passed else "over", worst[1]))
        if not passed:
            failed += 1
            over.append(f"{corner} {mode}: clock pad {port}: {worst[0]:.1f} ps at {worst[1]} ({worst[2]}), allowed "
                        f"{allowed:.1f} ps ({pad['master']} {table:.1f} ps at {load:.2f} fF and "
                        f"{slews[0] * 1000:.0f} / {slews[1] * 1000:.0f} ps in, {arguments.pad_wire_ps:.0f} ps wire)")
    return failed


summary = [("corner", "mode", "clock pins", "worst (ps)", "bar (ps)", "verdict", "worst pin")]
details = []
for corner in corners:
    read = read_figures(corner)
    if read is None:
        for mode in modes:
            summary.append((corner, mode, "-", "missing", "", "not read", ""))
        continue
    header, nets, pads, inputs, slews = read
    if "cells" in header:
        details.append(f"{corner}: {header['nets']} clock nets, {header['cells']} clock cells")
    for mode in modes:
        ranked = sorted(slews[mode], reverse=True)
        if not ranked:
            summary.append((corner, mode, "0", "missing", "", "not read", ""))
            continue
        worst = ranked[0]
        judged = corner == "slow"
        verdict = "not judged"
        if judged:
            pad_nets = {pad["net"] for pad in pads.values()}
            above = [entry for entry in ranked if entry[0] > arguments.bar_ps and entry[3] not in pad_nets]
            pads_over = judge_pads(corner, mode, nets, pads, inputs, ranked)
            verdict = f"over at {len(above)} pins, {pads_over} pad nets" if above or pads_over else "pass"
            for entry in above[:arguments.worst]:
                over.append(f"{corner} {mode}: {entry[0]:.1f} ps at {entry[1]} ({entry[2]})")
        summary.append((corner, mode, str(len(ranked)), f"{worst[0]:.1f}",
                        f"{arguments.bar_ps:.0f}" if judged else "", verdict, worst[1]))
        details.append("")
        details.append(f"worst pins, {corner} {mode}")
        for entry in ranked[:arguments.worst]:
            details.append(f"  {entry[0]:6.1f}  {entry[1]} ({entry[2]}) on {driver_text(nets, entry[3])}")

widths = [max(len(row[column]) for row in summary) for column in range(len(summary[0]))]
for index, row in enumerate(summary):
    lines.append("  ".join(cell.ljust(width) for cell, width in zip(row, widths)).rstrip())
    if index == 0:
        lines.append("  ".join("-" * width for width in widths))
lines.extend(details)

# inputs, and the layout as the figures were started
lines.append("")
lines.append("inputs")
digests = {}
for name in arguments.inputs:
    path = Path(name)
    if not path.exists():
        problems.append(f"{name}: missing")
        continue
    digest = hashlib.sha256()
    with open(path, "rb") as file:
        for block in iter(lambda: file.read(1 << 20), b""):
            digest.update(block)
    digests[name] = digest.hexdigest()
    lines.append(f"  {digests[name]}  {name}")
if arguments.recorded:
    recorded = Path(arguments.recorded)
    if not recorded.exists():
        problems.append(f"{recorded}: missing")
    else:
        for line in recorded.read_text().splitlines():
            digest, name = line.split()
            if name not in digests:
                problems.append(f"{name}: recorded but not hashed again")
            elif digests[name] != digest:
                problems.append(f"{name} changed during the run")

lines.append("")
lines.append(f"clock pad output nets at the slow corner: the pad cell's p2c transition at the net's load and the pad's "
             f"input slew (rise / fall), plus {arguments.pad_wire_ps:.0f} ps")
pad_widths = [max(len(row[column]) for row in pad_rows) for column in range(len(pad_rows[0]))]
for index, row in enumerate(pad_rows):
    lines.append("  " + "  ".join(cell.ljust(width) for cell, width in zip(row, pad_widths)).rstrip())
    if index == 0:
        lines.append("  " + "  ".join("-" * width for width in pad_widths))
if len(pad_rows) == 1:
    lines.append("  none judged")
lines.append("")
for problem in problems:
    lines.append(f"FAIL {problem}")
for item in over:
    lines.append(f"OVER {item}")
verdict = "FAIL" if problems or over else "PASS"
lines.append(f"clock slew {verdict}: bar {arguments.bar_ps:.0f} ps at the slow corner from the clock pads' feed buffers "
             f"on, each pad's own net within its table figure and {arguments.pad_wire_ps:.0f} ps; {len(over)} pins and pad "
             f"nets over listed, {len(problems)} inputs or figures not read")

Path(arguments.output).parent.mkdir(parents=True, exist_ok=True)
Path(arguments.output).write_text("\n".join(lines) + "\n")
print("\n".join(lines))
sys.exit(verdict != "PASS")
