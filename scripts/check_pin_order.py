#!/usr/bin/env python3
import argparse
import sys

from check_lef import read_abstract
from layout_reader import LayoutError
from pin_order import EDGES, order

SHOWN = 8


def read_order(path):
    rows = []
    try:
        handle = open(path)
    except OSError as error:
        raise LayoutError(f"cannot read {path}: {error.strerror}") from None
    with handle:
        for line_number, line in enumerate(handle, 1):
            words = line.split()
            if not words or words[0].startswith("#"):
                continue
            if len(words) != 6 or words[0] not in EDGES:
                raise LayoutError(f"{path}:{line_number}: cannot parse '{line.strip()[:60]}'")
            try:
                rows.append((words[0], int(words[1]), words[2], words[3], float(words[4]), float(words[5])))
            except ValueError:
                raise LayoutError(f"{path}:{line_number}: order or position is not a number") from None
    if not rows:
        raise LayoutError(f"{path}: no pins")
    return rows


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--pins", required=True, help="the tile pin order")
    parser.add_argument("--abstract", required=True, help="the tile's LEF abstract")
    arguments = parser.parse_args()
    try:
        rows = read_order(arguments.pins)
        macro = read_abstract(arguments.abstract, 1000)
        expected = order(macro["pins"], *macro["size"])
    except LayoutError as error:
        print(f"FAIL pin order check cannot run: {error}")
        return 1

    faults = []
    listed = {}
    for edge, index, name, layer, x, y in rows:
        if name in listed:
            faults.append(f"{name} is listed twice")
        listed[name] = (edge, index, layer, x, y)
    for edge in EDGES:
        indexes = [row[1] for row in rows if row[0] == edge]
        if indexes != list(range(1, len(indexes) + 1)):
            faults.append(f"the {edge} edge is not numbered 1 to {len(indexes)} in file order")
        for index, (_, name, layer, x, y) in enumerate(expected[edge], 1):
            entry = listed.pop(name, None)
            if entry is None:
                faults.append(f"{name} ({edge} {index} in the LEF) is not listed")
                continue
            want = (edge, index, layer, round(x / 1000, 3), round(y / 1000, 3))
            if entry[:3] != want[:3] or abs(entry[3] - want[3]) > 0.0005 or abs(entry[4] - want[4]) > 0.0005:
                faults.append(f"{name}: listed {' '.join(str(value) for value in entry)}, LEF gives {' '.join(str(value) for value in want)}")
    for name in sorted(listed):
        faults.append(f"{name} is listed and is no signal pin of the LEF")

    print(f"pin order: {len(rows)} pins, " + ", ".join(f"{len(expected[edge])} {edge}" for edge in EDGES) + " in the LEF")
    for text in faults[:SHOWN]:
        print(f"  {text}")
    if len(faults) > SHOWN:
        print(f"  and {len(faults) - SHOWN} more")
    if faults:
        print(f"FAIL pin order check: {len(faults)} differences from the LEF")
        return 1
    print("PASS pin order check")
    return 0


if __name__ == "__main__":
    sys.exit(main())
