import argparse
import sys

import klayout.db as db

# BASE LAYERS
# GDS layer numbers below M1, from the ASAP7 design rule manual, Tables
# 2.1.1 (front end of line), 2.2.1 (middle of line) and 2.4.1 (markers).
# Every datatype of these numbers is compared. The required ones are
# drawn by every standard cell, so a GDS without them was not read right.
BASE_LAYERS = {
    1: "WELL", 2: "FIN", 7: "GATE", 8: "DUMMY", 10: "GCUT", 11: "ACTIVE",
    12: "NSELECT", 13: "PSELECT", 16: "LIG", 17: "LISD", 18: "V0", 88: "SDT",
    97: "SLVT", 98: "LVT", 99: "SRAMDRC", 100: "BOUNDARY", 110: "SRAMVT",
}
REQUIRED = (1, 2, 7, 10, 11, 12, 13, 16, 17, 18, 88, 100)


def read(path):
    layout = db.Layout()
    layout.read(path)
    tops = layout.top_cells()
    if len(tops) != 1:
        raise SystemExit(f"base layers: {path} has {len(tops)} top cells")
    layers = {}
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        if info.layer in BASE_LAYERS:
            layers[(info.layer, info.datatype)] = index
    return layout, tops[0], layers


class Sum(db.TileOutputReceiver):
    def __init__(self):
        self.value = 0.0

    def put(self, ix, iy, tile, obj, dbu, clip):
        self.value += obj


# Each layer is flattened and XORed in tiles of 50 um on 4 threads; the
# areas are those of the merged shapes.
def xor(released, released_top, released_index, changed, changed_top, changed_index):
    processor = db.TilingProcessor()
    processor.input("a", released_top.begin_shapes_rec(released_index))
    processor.input("b", changed_top.begin_shapes_rec(changed_index))
    processor.dbu = released.dbu
    processor.tile_size(50, 50)
    processor.threads = 4
    difference = db.Region()
    before, after = Sum(), Sum()
    processor.output("difference", difference)
    processor.output("before", before)
    processor.output("after", after)
    processor.queue("_output(before, (a & _tile.bbox).area); _output(after, (b & _tile.bbox).area); "
                    "_output(difference, (a ^ b) & _tile.bbox, false)")
    processor.execute("base layers")
    return before.value * released.dbu ** 2, after.value * changed.dbu ** 2, difference


def texts(layout, top, index):
    return sorted((text.string, text.x, text.y) for text in db.Texts(top.begin_shapes_rec(index)).each())


def compare(released_path, changed_path, report_path):
    released, released_top, released_layers = read(released_path)
    changed, changed_top, changed_layers = read(changed_path)
    failures = []
    if released_top.name != changed_top.name:
        failures.append(f"top cells differ: {released_top.name}, {changed_top.name}")
    if released.dbu != changed.dbu:
        failures.append(f"database units differ: {released.dbu}, {changed.dbu}")

    rows = []
    areas = {}
    for key in sorted(set(released_layers) | set(changed_layers)):
        name = f"{BASE_LAYERS[key[0]]} {key[0]}/{key[1]}"
        if key not in released_layers or key not in changed_layers:
            where = "changed" if key not in changed_layers else "released"
            failures.append(f"{name} missing from the {where} GDS")
            rows.append((name, "-", "-", "-", "-", "missing"))
            continue
        before, after, difference = xor(released, released_top, released_layers[key],
                                        changed, changed_top, changed_layers[key])
        areas[key] = before
        texts_equal = texts(released, released_top, released_layers[key]) == texts(changed, changed_top, changed_layers[key])
        result = "equal" if difference.is_empty() and texts_equal else "differs"
        if not difference.is_empty():
            failures.append(f"{name}: {difference.count()} polygons of difference in {difference.bbox()} (dbu)")
        if not texts_equal:
            failures.append(f"{name}: the texts differ")
        rows.append((name, f"{before:.3f}", f"{after:.3f}", difference.count(),
                     "equal" if texts_equal else "differ", result))

    for number in REQUIRED:
        if (number, 0) not in released_layers:
            failures.append(f"{BASE_LAYERS[number]} {number}/0 is not in the released GDS")
        elif (number, 0) in areas and areas[(number, 0)] <= 0.0:
            failures.append(f"{BASE_LAYERS[number]} {number}/0 is empty in the released GDS")
    if not rows:
        failures.append("no base layer was compared")

    lines = [f"released {released_path}", f"changed  {changed_path}",
             f"{'layer':<18} {'released um2':>14} {'changed um2':>14} {'xor':>6} {'texts':>7}  result"]
    lines += [f"{name:<18} {before:>14} {after:>14} {count:>6} {label:>7}  {result}"
              for name, before, after, count, label, result in rows]
    lines += [f"fail: {failure}" for failure in failures]
    lines.append(f"base layers: {'FAIL' if failures else 'PASS'}, {len(rows)} layers compared")
    text = "\n".join(lines) + "\n"
    if report_path:
        with open(report_path, "w") as out:
            out.write(text)
    sys.stdout.write(text)
    return 1 if failures else 0


# BAD INPUTS
# Copies of a GDS for the negative runs: one cell instance moved by a
# placement site, one instance added below the die, the FIN layer removed,
# or every base layer removed. The added cell stands clear of the others,
# since a copy over a like cell leaves the merged layers as they were.
def plant(kind, source, target):
    layout = db.Layout()
    layout.read(source)
    top = layout.top_cells()[0]
    site = int(round(0.054 / layout.dbu))
    instances = sorted((layout.cell(inst.cell_index).name, inst.trans.disp.x, inst.trans.disp.y, inst)
                       for inst in top.each_inst() if not layout.cell(inst.cell_index).name.startswith("VIA"))
    name, x, y, first = instances[0]
    if kind == "moved":
        first.transform(db.Trans(db.Vector(site, 0)))
        print(f"plant: {name} at ({x}, {y}) moved by {site} units")
    elif kind == "added":
        below = top.bbox().bottom - int(round(1.0 / layout.dbu))
        added = first.cell_inst.dup()
        added.trans = db.Trans(first.trans.rot, first.trans.is_mirror(), db.Vector(x, below))
        top.insert(added)
        print(f"plant: a second {name} at ({x}, {below})")
    else:
        numbers = [2] if kind == "no-layer" else list(BASE_LAYERS)
        for index in list(layout.layer_indexes()):
            if layout.get_info(index).layer in numbers:
                layout.delete_layer(index)
        print(f"plant: layers {numbers} removed")
    layout.write(target)


# One cell and its subtree, written to a GDS of its own.
def extract(name, source, target):
    layout = db.Layout()
    layout.read(source)
    cell = layout.cell(name)
    if cell is None:
        raise SystemExit(f"base layers: {source} has no cell {name}")
    part = db.Layout()
    part.dbu = layout.dbu
    part.create_cell(name).copy_tree(cell)
    part.write(target)
    print(f"{name}: {part.cells()} cells written to {target}")


def main():
    parser = argparse.ArgumentParser(description="base layers of two GDS files, flattened and XORed")
    parser.add_argument("released", nargs="?")
    parser.add_argument("changed", nargs="?")
    parser.add_argument("--report")
    parser.add_argument("--plant", choices=("moved", "added", "no-layer", "bare"))
    parser.add_argument("--cell")
    parser.add_argument("--source")
    parser.add_argument("--target")
    arguments = parser.parse_args()
    if arguments.plant:
        plant(arguments.plant, arguments.source, arguments.target)
        return 0
    if arguments.cell:
        extract(arguments.cell, arguments.source, arguments.target)
        return 0
    if not arguments.released or not arguments.changed:
        parser.error("two GDS files are needed")
    return compare(arguments.released, arguments.changed, arguments.report)


if __name__ == "__main__":
    sys.exit(main())
