import argparse
import re
import sys
import textwrap
from pathlib import Path

LIMIT_PCT = 15.0
GROUPS = ["trunk", "leaves", "gates", "gated_trees", "ungated_registers", "forwarded_clock", "gated_registers",
          "other_registers", "combinational", "leakage"]
ALWAYS_ON = ["trunk", "leaves", "gates", "ungated_registers", "forwarded_clock"]
TABLES = ["group", "spares", "tree", "wires", "masters", "clock_masters", "serves", "registers", "held"]
NUMBER = r"-?\d+(?:\.\d+)?"
ENTRY = re.compile(rf"^(\S+) (.*?) *cells (\d+) active (\d+) mw ({NUMBER})$")


class BreakdownError(Exception):
    pass


def read_breakdown(path):
    if not path.is_file():
        raise BreakdownError(f"{path}: no such file")
    tables = {table: {} for table in TABLES}
    for number, line in enumerate(path.read_text().splitlines(), 1):
        if not line.strip() or line.startswith("gate "):
            continue
        match = ENTRY.match(line)
        if not match or match.group(1) not in tables:
            raise BreakdownError(f"{path}:{number}: line not parsed: {line}")
        table, key, cells, active, milliwatts = match.groups()
        tables[table][key.strip()] = (int(cells), int(active), float(milliwatts))
    for group in GROUPS:
        if group not in tables["group"]:
            raise BreakdownError(f"{path}: no group {group}")
    for part in ["leakage", "dynamic"]:
        if part not in tables["spares"]:
            raise BreakdownError(f"{path}: no spares {part} line")
    return tables


def power(tables, table, key):
    entry = tables[table].get(key)
    return entry[2] if entry else 0.0


def by_prefix(tables, table, prefix):
    rows = {}
    for key, entry in tables[table].items():
        if key.startswith(prefix + " "):
            rows[key[len(prefix) + 1:]] = entry
    return rows


# instance of the unit under the core, generate loops kept with their instance
def unit_of(module):
    parts = module.split(".")
    if len(parts) > 1 and parts[0] == "u_core":
        parts = parts[1:]
    if len(parts) > 1 and parts[0].startswith("g_"):
        return ".".join(parts[:2])
    return parts[0] if parts[0] else "none"


def check_sum(path, label, parts, total):
    # each line is rounded to 0.1 uW
    tolerance = 1e-4 * (len(parts) + 1)
    if abs(sum(parts) - total) > tolerance:
        raise BreakdownError(f"{path}: {label} lines sum to {sum(parts):.4f} mW, not to the group's {total:.4f} mW")


def clocks_of(tables, group):
    return {key.split(" ", 1)[1] for key in tables["tree"] if key.split(" ", 1)[0] == group}


def parts_of(path, tables):
    rows = []

    # trunk by clock
    trunk_clocks = sorted(clocks_of(tables, "trunk"))
    check_sum(path, "trunk tree", [power(tables, "tree", f"trunk {clock}") for clock in trunk_clocks],
              power(tables, "group", "trunk"))
    for clock in trunk_clocks:
        dynamic = power(tables, "tree", f"trunk {clock}")
        switching = power(tables, "wires", f"trunk {clock}")
        rows.append((f"``{clock}`` trunk, cells' internal power", dynamic - switching))
        rows.append((f"``{clock}`` trunk, wires' switching power", switching))

    rows.append(("clock gates, own clock pins", power(tables, "group", "gates")))

    # leaves and ungated registers by unit
    leaves = by_prefix(tables, "serves", "leaves")
    registers = by_prefix(tables, "registers", "ungated_registers")
    check_sum(path, "leaves serves", [entry[2] for entry in leaves.values()], power(tables, "group", "leaves"))
    check_sum(path, "ungated registers", [entry[2] for entry in registers.values()],
              power(tables, "group", "ungated_registers"))
    units = {}
    for module, entry in list(leaves.items()) + list(registers.items()):
        units[unit_of(module)] = units.get(unit_of(module), 0.0) + entry[2]
    for unit in sorted(units, key=lambda unit: (-units[unit], unit)):
        rows.append((f"``{unit}`` leaves and ungated registers", units[unit]))

    forwarded = sorted(clocks_of(tables, "forwarded_clock"))
    names = ", ".join(f"``{clock}``" for clock in forwarded) or "no clock"
    rows.append((f"forwarded {names}, divider register and repeaters to the pad",
                 power(tables, "group", "forwarded_clock")))

    rows.append(("gated trees", power(tables, "group", "gated_trees")))
    rows.append(("gated registers", power(tables, "group", "gated_registers")))
    rows.append(("combinational logic", power(tables, "group", "combinational")))
    rows.append(("other registers (spare flops included)", power(tables, "group", "other_registers")))

    spare_leakage = tables["spares"]["leakage"][2]
    rows.append(("leakage, spare cells", spare_leakage))
    rows.append(("leakage, other cells", power(tables, "group", "leakage") - spare_leakage))
    return rows


def list_table(title, header, rows):
    lines = [f".. list-table:: {title}", "   :header-rows: 1", ""]
    for row in [header] + rows:
        lines.append(f"   * - {row[0]}")
        lines.extend(f"     - {cell}" for cell in row[1:])
    return "\n".join(lines)


def clock_rows(tables):
    rows = []
    clocks = set()
    for group in ALWAYS_ON:
        clocks |= clocks_of(tables, group)
    for clock in sorted(clocks):
        trunk = tables["tree"].get(f"trunk {clock}", (0, 0, 0.0))
        forwarded = tables["tree"].get(f"forwarded_clock {clock}")
        kind = "forwarded_clock" if forwarded else "trunk"
        cells = (forwarded or trunk)[0]
        dynamic = (forwarded or trunk)[2]
        switching = power(tables, "wires", f"{kind} {clock}")
        largest = tables["clock_masters"].get(f"{kind} {clock} sg13g2_buf_16", (0, 0, 0.0))[0]
        always_on = sum(power(tables, "tree", f"{group} {clock}") for group in ALWAYS_ON)
        label = f"``{clock}``, forwarded (divider and repeaters)" if forwarded else f"``{clock}``"
        by_group = [power(tables, "tree", f"{group} {clock}") for group in ["leaves", "gates", "ungated_registers"]]
        rows.append([label, f"{cells}", f"{largest}", f"{dynamic - switching:.4f}", f"{switching:.4f}"]
                    + [f"{milliwatts:.4f}" for milliwatts in by_group] + [f"{always_on:.4f}"])
    return rows


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("run", help="folder of an idle power run, with idle_breakdown.txt and workload_breakdown.txt")
    folder = Path(parser.parse_args().run)
    try:
        idle_path = folder / "idle_breakdown.txt"
        workload_path = folder / "workload_breakdown.txt"
        idle = read_breakdown(idle_path)
        workload = read_breakdown(workload_path)
        idle_parts = parts_of(idle_path, idle)
        workload_parts = parts_of(workload_path, workload)
    except (BreakdownError, OSError, UnicodeDecodeError) as error:
        print(f"power_parts: {error}", file=sys.stderr)
        return 1

    idle_total = sum(power(idle, "group", group) for group in GROUPS)
    workload_total = sum(power(workload, "group", group) for group in GROUPS)
    if idle_total <= 0.0 or workload_total <= 0.0:
        print("power_parts: no standard-cell power in a window", file=sys.stderr)
        return 1

    # units missing from one window read zero there
    workload_power = dict(workload_parts)
    rows = []
    for label, milliwatts in idle_parts:
        rows.append([label, f"{milliwatts:.4f}", f"{100.0 * milliwatts / idle_total:.1f}%",
                     f"{workload_power.get(label, 0.0):.4f}"])
    for label, milliwatts in workload_parts:
        if label not in dict(idle_parts):
            rows.append([label, "0.0000", "0.0%", f"{milliwatts:.4f}"])
    rows.append(["total", f"{idle_total:.4f}", "100.0%", f"{workload_total:.4f}"])
    print(list_table("Standard-cell power by part", ["Part", "Idle mW", "Of idle", "Workload mW"], rows))
    print()

    print(list_table("Always-on clock network by clock, idle", ["Clock", "Trunk cells", "Of them buf_16",
                     "Cells' internal mW", "Wires' switching mW", "Leaves mW", "Gates mW", "Ungated registers mW",
                     "Always-on mW"], clock_rows(idle)))
    print()

    always_on = sum(power(idle, "group", group) for group in ALWAYS_ON)
    share = 100.0 * always_on / workload_total
    headroom = LIMIT_PCT / 100.0 * workload_total - idle_total
    held = by_prefix(idle, "held", "ungated_registers").values()
    text = (f"The always-on clock network takes {always_on:.3f} mW in idle, {share:.2f}% of the workload's "
            f"{workload_total:.3f} mW of standard-cell power, which is {100.0 * share / LIMIT_PCT:.1f}% of the "
            f"{LIMIT_PCT:.0f}% allowed. Idle is {100.0 * idle_total / workload_total:.2f}% of the workload, "
            f"{abs(headroom):.3f} mW {'below' if headroom >= 0.0 else 'over'} {LIMIT_PCT:.0f}%. "
            f"Of the {idle['group']['ungated_registers'][0]} ungated registers, {sum(entry[0] for entry in held)} "
            f"hold their outputs through the idle window and take {sum(entry[2] for entry in held):.3f} mW.")
    print(textwrap.fill(text, width=120))
    print()

    kinds = []
    for group in ALWAYS_ON:
        cells, _, milliwatts = idle["group"][group]
        per_cell = f"{1e3 * milliwatts / cells:.2f}" if cells else "none"
        kinds.append([group.replace("_", " "), f"{cells}", f"{milliwatts:.4f}", per_cell])
    print(list_table("Idle power by always-on cell kind", ["Kind", "Cells", "Idle mW", "uW a cell"], kinds))
    return 0


if __name__ == "__main__":
    sys.exit(main())
