import argparse
import hashlib
import sys
from pathlib import Path

parser = argparse.ArgumentParser()
parser.add_argument("--figures", required=True, help="folder with one figures file a corner")
parser.add_argument("--spef", required=True, help="the extraction the figures must come from")
parser.add_argument("--bar-ps", type=float, default=150.0, help="slew bar at the slow corner")
parser.add_argument("--worst", type=int, default=10, help="pins listed per corner and mode")
parser.add_argument("--inputs", nargs="*", default=[])
parser.add_argument("--recorded", help="sha256sum list of the layout files as the figures were started")
parser.add_argument("--output", required=True)
arguments = parser.parse_args()

modes = ["func", "shift", "bist"]
corners = ["slow", "typical", "fast"]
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
    return header, nets, slews


def driver_text(nets, name):
    net = nets.get(name)
    if net is None:
        return f"net {name}"
    return f"net {name} from {net['driver']}, {net['loads']} loads, {net['wire']:.0f} um span, {net['load']} fF"


# input pad outputs
# The kit's input pad drives its output no faster than 186 ps at the slow corner at any load (its Liberty falls no
# lower than 208 ps at 24 fF), so the net from a clock pad's output to its first buffer is listed, not judged
def pad_net(nets, name):
    return nets.get(name, {}).get("driver", "").endswith("/p2c")


pad_pins = []
summary = [("corner", "mode", "clock pins", "worst (ps)", "bar (ps)", "verdict", "worst pin")]
details = []
for corner in corners:
    read = read_figures(corner)
    if read is None:
        for mode in modes:
            summary.append((corner, mode, "-", "missing", "", "not read", ""))
        continue
    header, nets, slews = read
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
            above = [entry for entry in ranked if entry[0] > arguments.bar_ps and not pad_net(nets, entry[3])]
            for entry in ranked:
                if pad_net(nets, entry[3]) and entry[0] > arguments.bar_ps:
                    pad_pins.append(f"{corner} {mode}: {entry[0]:.1f} ps at {entry[1]} ({entry[2]}) on {driver_text(nets, entry[3])}")
            verdict = f"over at {len(above)} pins" if above else "pass"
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
lines.append("clock pad output nets over the bar, not judged")
lines.extend(f"  {item}" for item in pad_pins)
lines.append("")
for problem in problems:
    lines.append(f"FAIL {problem}")
for item in over:
    lines.append(f"OVER {item}")
verdict = "FAIL" if problems or over else "PASS"
lines.append(f"clock slew {verdict}: bar {arguments.bar_ps:.0f} ps at the slow corner, {len(over)} pins over it listed, "
             f"{len(problems)} inputs or figures not read")

Path(arguments.output).parent.mkdir(parents=True, exist_ok=True)
Path(arguments.output).write_text("\n".join(lines) + "\n")
print("\n".join(lines))
sys.exit(verdict != "PASS")
