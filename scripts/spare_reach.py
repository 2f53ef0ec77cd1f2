#!/usr/bin/env python3
import argparse
import math
import re
import sys

from layout_reader import LayoutError, read_def, read_lef

SPARE = re.compile(r"^spare_(\d+)_(\w+)$")
REGISTER = re.compile(r"^(SDFH|DFF)")


def main():
    parser = argparse.ArgumentParser(description="Spare groups of a placed level, and the farthest register of each unit from its nearest group.")
    parser.add_argument("--def", dest="layout", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--unit", nargs="+", required=True, help="instance name prefixes, one a unit")
    arguments = parser.parse_args()

    try:
        masters, _ = read_lef(arguments.lef)
        layout = read_def(arguments.layout)
    except LayoutError as error:
        print(f"FAIL spare reach cannot be measured: {error}")
        return 1
    units = layout.units

    # GROUPS
    groups = {}
    kinds = {}
    for component in layout.components:
        match = SPARE.match(component["name"])
        if not match:
            continue
        if component["x"] is None:
            print(f"FAIL {component['name']} is not placed")
            return 1
        width, height = masters[component["master"]]["size"]
        left, bottom, right, top = groups.get(match.group(1), (math.inf, math.inf, -math.inf, -math.inf))
        groups[match.group(1)] = (min(left, component["x"] / units), min(bottom, component["y"] / units),
                                  max(right, component["x"] / units + width), max(top, component["y"] / units + height))
        kinds[component["master"]] = kinds.get(component["master"], 0) + 1
    if not groups:
        print("FAIL no spare groups in the layout")
        return 1
    centres = [((box[0] + box[2]) / 2, (box[1] + box[3]) / 2) for box in groups.values()]
    print(f"groups {len(groups)}")
    for master in sorted(kinds):
        print(f"cells {master} {kinds[master]}")

    # REACH BY UNIT
    print(f"{'unit':24s} {'registers':>9s} {'groups_within_10um':>18s} {'farthest_um':>11s}")
    for prefix in arguments.unit:
        points = []
        for component in layout.components:
            if component["name"].startswith(prefix) and REGISTER.match(component["master"]) and component["x"] is not None:
                width, height = masters[component["master"]]["size"]
                points.append((component["x"] / units + width / 2, component["y"] / units + height / 2))
        if not points:
            print(f"FAIL unit {prefix} has no placed register")
            return 1
        near = set()
        farthest = 0.0
        for x, y in points:
            distances = [math.hypot(x - cx, y - cy) for cx, cy in centres]
            best = min(distances)
            farthest = max(farthest, best)
            near.update(index for index, distance in enumerate(distances) if distance <= 10.0)
        print(f"{prefix:24s} {len(points):9d} {len(near):18d} {farthest:11.1f}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
