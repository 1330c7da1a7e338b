import argparse
import ast
import fnmatch
import hashlib
import re
import subprocess
import sys
import tomllib
from pathlib import Path

parser = argparse.ArgumentParser()
parser.add_argument("--without", required=True, help="folder with the figures of the layout without fill")
parser.add_argument("--with", dest="filled", required=True, help="folder with the figures of the layout with fill")
parser.add_argument("--without-spef", required=True)
parser.add_argument("--with-spef", required=True)
parser.add_argument("--config", default="signoff/rosetown.toml")
parser.add_argument("--setup-margin", type=float, default=0.05)
parser.add_argument("--hold-margin", type=float, default=0.0)
parser.add_argument("--clock-slew-ps", type=float)
parser.add_argument("--inputs", nargs="*", default=[])
parser.add_argument("--recorded", help="sha256sum list of the layout files as the figures were started")
parser.add_argument("--output", required=True)
arguments = parser.parse_args()

modes = ["func", "shift", "bist"]
corners = ["slow", "fast", "typical"]
problems = []


# sign-off's configuration, its limits file included
def read_config(path):
    with open(path, "rb") as file:
        config = tomllib.load(file)
    included = config.get("include")
    if included:
        for key, value in read_config(included).items():
            config.setdefault(key, value)
    return config


config = read_config(arguments.config)
macro_pins = []
for entry in config.get("timing", {}).get("macro_pin", []):
    names = entry["name"]
    macro_pins += names if isinstance(names, list) else [names]

# clock pin slew bar: sign-off's default for the kit, unless the limits file tightens it
clock_slew_bar = arguments.clock_slew_ps
if clock_slew_bar is None:
    help_text = subprocess.run(["signoff", "help", "limits"], capture_output=True, text=True).stdout
    found = re.search(r"^clock_slew_ps = (\{.*?\})", help_text, re.M)
    if not found:
        sys.exit("fill_report: no clock_slew_ps in 'signoff help limits'")
    defaults = ast.literal_eval(found.group(1))
    clock_slew_bar = float(defaults.get(config.get("kit"), defaults["*"]))
    clock_slew_bar = min(clock_slew_bar, float(config.get("limits", {}).get("clock_slew_ps", clock_slew_bar)))


def sections(path):
    found = {}
    if not path.exists():
        problems.append(f"{path}: missing")
        return found
    key = None
    for line in path.read_text().splitlines():
        if line.startswith("section "):
            key = tuple(line.split()[1:])
            found[key] = []
        elif key:
            found[key].append(line)
    return found


def worst_slack(lines, where):
    worst = None
    for line in lines:
        match = re.match(r"^(\S+).*\s(-?[0-9.]+) \((?:MET|VIOLATED)\)$", line)
        if match and (worst is None or float(match.group(2)) < worst[0]):
            worst = (float(match.group(2)), match.group(1))
    if worst is None:
        problems.append(f"{where}: no slack read")
    return worst


def worst_limit(lines, kind, where):
    rows = []
    reading = False
    for line in lines:
        if line.strip() == f"max {kind}":
            reading = True
        elif line.startswith("max "):
            reading = False
        elif reading:
            match = re.match(r"^(\S+)\s+(-?[0-9.]+)\s+(-?[0-9.]+)\s+(-?[0-9.]+) \((?:MET|VIOLATED)\)$", line)
            if match:
                rows.append((float(match.group(4)), match.group(1), float(match.group(3)), float(match.group(2))))
    kept = [row for row in rows if not any(fnmatch.fnmatchcase(row[1], name) for name in macro_pins)]
    if not kept:
        problems.append(f"{where}: no {kind} read outside the listed pad pins ({len(rows)} rows)")
        return None
    return min(kept)


# A port's net joins its pin shape to the bond pad and the pad cell with no routed wire, so input ports and the pad
# pins of the outputs stay unannotated; any other driver without parasitics fails
def annotation(lines, where, open_outputs=()):
    text = "\n".join(lines)
    counts = re.findall(r"Found (\d+) (?:partially )?unannotated drivers", text)
    if len(counts) != 2:
        problems.append(f"{where}: parasitic annotation not read")
        return None
    listed = [line.strip() for line in lines if line.startswith(" ") and line.strip()]
    drivers = [driver for driver in listed if driver not in open_outputs]
    unannotated = int(counts[0]) - (len(listed) - len(drivers))
    inside = [driver for driver in drivers if "/" in driver and not driver.endswith("/pad")]
    if inside or int(counts[1]) or len(drivers) != unannotated:
        problems.append(f"{where}: {unannotated} unannotated and {counts[1]} partially annotated drivers, "
                        f"{len(inside)} of them not ports")
    return unannotated


def figures(folder, state):
    found = {}
    for corner in corners:
        path = Path(folder) / f"{corner}.txt"
        parts = sections(path)
        for mode in modes:
            where = f"{state} {corner} {mode}"
            open_outputs = {line.strip() for line in parts.get(("open", mode), []) if line.strip()}
            found[("ports", mode, corner)] = annotation(parts.get(("annotation", mode), []), where, open_outputs)
            if corner != "typical":
                for check in ("setup", "hold"):
                    found[(check, mode, corner)] = worst_slack(parts.get((check, mode), []), f"{where} {check}")
            electrical = parts.get(("electrical", mode), [])
            for kind in ("slew", "capacitance"):
                found[(kind, mode, corner)] = worst_limit(electrical, kind, f"{where} electrical")
        if corner == "typical":
            for group in ("registers", "all"):
                lines = parts.get(("clock_slew", group), [])
                match = re.search(r"clock pins (\d+) worst ([0-9.eE+-]+) at (\S+)", "\n".join(lines))
                if not match or not int(match.group(1)):
                    problems.append(f"{state}: no clock pin slew read for {group}")
                    found[("clock", group)] = None
                else:
                    found[("clock", group)] = (float(match.group(2)) * 1000, match.group(3), int(match.group(1)))
    return found


def spef_totals(path):
    ground = coupling = total = 0.0
    nets = 0
    scale = None
    in_caps = False
    try:
        with open(path) as file:
            for line in file:
                if line.startswith("*C_UNIT"):
                    value, unit = line.split()[1:3]
                    scale = float(value) * {"PF": 1.0, "FF": 1e-3}[unit.upper()]
                elif line.startswith("*D_NET"):
                    total += float(line.split()[2])
                    nets += 1
                elif line.startswith("*CAP"):
                    in_caps = True
                elif line.startswith("*"):
                    in_caps = False
                elif in_caps:
                    fields = line.split()
                    if len(fields) == 3:
                        ground += float(fields[2])
                    elif len(fields) == 4:
                        coupling += float(fields[3])
    except OSError as error:
        problems.append(f"{path}: {error.strerror}")
        return None
    if scale is None or not nets:
        problems.append(f"{path}: no capacitance unit or no nets")
        return None
    return {"nets": nets, "ground": ground * scale, "coupling": coupling * scale, "total": total * scale}


without = figures(arguments.without, "without fill")
filled = figures(arguments.filled, "with fill")
spefs = {"without": spef_totals(arguments.without_spef), "with": spef_totals(arguments.with_spef)}

# the table
rows = []
over = []


def row(figure, key, bar_text, passes, unit_format="{:+.3f}", judged=True):
    before = without.get(key)
    after = filled.get(key)
    if before is None or after is None:
        rows.append((figure, "missing" if before is None else unit_format.format(before[0]),
                     "missing" if after is None else unit_format.format(after[0]), bar_text, "not read"))
        return
    if not judged:
        rows.append((figure, unit_format.format(before[0]), unit_format.format(after[0]), bar_text, "not judged"))
        return
    verdict = "pass" if passes(after[0]) else "over"
    if verdict == "over":
        verdict += ", also without fill" if not passes(before[0]) else ", by the fill"
        over.append(f"{figure}: {unit_format.format(after[0])} at {after[1]}")
    rows.append((figure, unit_format.format(before[0]), unit_format.format(after[0]), bar_text, verdict))


for mode in modes:
    for corner in ("slow", "fast"):
        margin = arguments.setup_margin if corner == "slow" else 0.0
        row(f"setup slack {mode} {corner} (ns)", ("setup", mode, corner), f">= {margin:+.3f}",
            lambda value, margin=margin: value >= margin)
        row(f"hold slack {mode} {corner} (ns)", ("hold", mode, corner), f">= {arguments.hold_margin:+.3f}",
            lambda value: value >= arguments.hold_margin)
row("flip-flop clock pin slew, typical (ps)", ("clock", "registers"), f"<= {clock_slew_bar:.0f}",
    lambda value: value <= clock_slew_bar, "{:.1f}")
row("clock pin slew with gates and SRAMs, typical (ps)", ("clock", "all"), "none", None, "{:.1f}", judged=False)
for kind, unit in (("slew", "ns"), ("capacitance", "fF")):
    for corner in corners:
        for mode in modes:
            row(f"{kind} slack to limit {mode} {corner} ({unit})", (kind, mode, corner), ">= 0",
                lambda value: value >= 0, "{:+.4f}")

# the extraction must see the fill
if spefs["without"] and spefs["with"]:
    for name in ("ground", "coupling", "total"):
        before, after = spefs["without"][name], spefs["with"][name]
        changed = abs(after - before) > 1e-6 * max(before, 1.0)
        rows.append((f"wire capacitance, {name} (pF)", f"{before:.3f}", f"{after:.3f}", "changed",
                     "pass" if changed else "unchanged"))
        if not changed:
            problems.append(f"{name} capacitance is the same with and without fill: the extraction did not see it")
else:
    problems.append("no capacitance totals from the two extractions")

widths = [max(len(str(line[column])) for line in rows + [("figure", "without fill", "with fill", "bar", "verdict")])
          for column in range(5)]
lines = []
for line in [("figure", "without fill", "with fill", "bar", "verdict")] + rows:
    lines.append("  ".join(str(cell).ljust(width) for cell, width in zip(line, widths)).rstrip())
lines.insert(1, "  ".join("-" * width for width in widths))

# where each worst figure lies
lines.append("")
lines.append("worst points with fill")
for key, value in sorted(filled.items()):
    if isinstance(value, tuple):
        lines.append(f"  {' '.join(key)}: {value[0]:.4f} at {value[1]}")
ports = sorted({value for key, value in list(without.items()) + list(filled.items()) if key[0] == "ports"} - {None})
lines.append(f"unannotated drivers, ports alone: {', '.join(str(count) for count in ports)}")
clock_counts = [filled.get(("clock", group)) for group in ("registers", "all")]
if all(clock_counts):
    lines.append(f"clock pins read: {clock_counts[0][2]} of flip-flops, {clock_counts[1][2]} in all")
lines.append("")
lines.append("pins left out of the slew and load rows, as sign-off holds them to their tables' range: "
             + ", ".join(macro_pins))
for state, totals in spefs.items():
    if totals:
        lines.append(f"extraction {state} fill: {totals['nets']} nets")

# inputs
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
    lines.append(f"  {digest.hexdigest()}  {name}")
    digests[name] = digest.hexdigest()

# the layout must not have changed under the run
if arguments.recorded:
    for line in Path(arguments.recorded).read_text().splitlines():
        digest, name = line.split()
        if name not in digests:
            problems.append(f"{name}: recorded but not hashed again")
        elif digests[name] != digest:
            problems.append(f"{name} changed during the run")

lines.append("")
for problem in problems:
    lines.append(f"FAIL {problem}")
for item in over:
    lines.append(f"OVER {item}")
verdict = "FAIL" if problems or over else "PASS"
lines.append(f"fill timing {verdict}: {len(over)} figures over their bars, {len(problems)} inputs or figures not read")

Path(arguments.output).parent.mkdir(parents=True, exist_ok=True)
Path(arguments.output).write_text("\n".join(lines) + "\n")
print("\n".join(lines))
sys.exit(verdict != "PASS")
