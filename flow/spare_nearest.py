#!/usr/bin/env python3
import argparse
import math
import sys

from spare_report import DEFAULT_LEFS, FUNCTIONS, Layout, read_lef, read_plan, table


def main():
    parser = argparse.ArgumentParser(description="free spares of a function nearest to a point or an instance")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--plan", required=True)
    parser.add_argument("--function", required=True, choices=FUNCTIONS)
    place = parser.add_mutually_exclusive_group(required=True)
    place.add_argument("--near", metavar="INSTANCE", help="instance name as in the DEF or in the netlist")
    place.add_argument("--at", nargs=2, type=float, metavar=("X_UM", "Y_UM"))
    parser.add_argument("--count", type=int, default=5)
    parser.add_argument("--lef", action="append", help="LEF files (default: the platform's)")
    arguments = parser.parse_args()

    try:
        plan = read_plan(arguments.plan)
        _, masters = read_lef(arguments.lef or DEFAULT_LEFS)
        layout = Layout(arguments.def_file)
    except (OSError, ValueError, IndexError) as error:
        sys.exit(f"spare nearest: {error}")

    # reference point, an instance by its cell centre
    if arguments.near:
        # the DEF escapes the brackets of bus-bit names
        names = [arguments.near, arguments.near.replace("[", "\\[").replace("]", "\\]")]
        name = next((name for name in names if name in layout.components), None)
        if name is None:
            sys.exit(f"spare nearest: no instance {arguments.near} in {arguments.def_file}")
        if layout.components[name][1] is None:
            sys.exit(f"spare nearest: {name} is not placed")
        x, y = layout.centre(name, masters)
        reference = f"{name} ({layout.components[name][0]}) at ({x:.2f}, {y:.2f}) um"
    else:
        x, y = arguments.at
        reference = f"({x:.2f}, {y:.2f}) um"

    # free spares of the function
    candidates = []
    missing = used = miswired = 0
    for spare in plan.values():
        if spare.function != arguments.function:
            continue
        if spare.name not in layout.components or layout.components[spare.name][1] is None:
            missing += 1
            continue
        if layout.is_miswired(spare):
            miswired += 1
            continue
        if not layout.is_free(spare):
            used += 1
            continue
        spare_x, spare_y = layout.centre(spare.name, masters)
        master, origin_x, origin_y, orient, _ = layout.components[spare.name]
        candidates.append((math.hypot(spare_x - x, spare_y - y), spare.name, master, layout.um(origin_x),
                           layout.um(origin_y), orient, spare.group))
    candidates.sort()

    print(f"free {arguments.function} spares nearest to {reference}")
    print(f"{len(candidates)} free, {used} used, {miswired} miswired, {missing} missing of "
          f"{sum(spare.function == arguments.function for spare in plan.values())} in the plan; "
          f"distance between cell centres, location the placed origin")
    rows = [(name, master, f"{origin_x:.2f} {origin_y:.2f} {orient}", f"{distance:.2f}", group)
            for distance, name, master, origin_x, origin_y, orient, group in candidates[:arguments.count]]
    print(table(("instance", "cell", "location um", "distance um", "group"), rows))
    if not candidates:
        sys.exit(1)


if __name__ == "__main__":
    main()
