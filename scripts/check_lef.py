#!/usr/bin/env python3
import argparse
import os
import re
import sys

from layout_reader import LayoutError, component_of, entries_of, integer, number, paths_of, placed_size, read_lef, split_net, transform

SHOWN = 8
METAL = re.compile(r"^(M\d+|Pad)$")
ROTATIONS = {
    "N": lambda x, y: (x, y),
    "W": lambda x, y: (-y, x),
    "S": lambda x, y: (-x, -y),
    "E": lambda x, y: (y, -x),
    "FN": lambda x, y: (-x, y),
    "FW": lambda x, y: (-y, -x),
    "FS": lambda x, y: (x, -y),
    "FE": lambda x, y: (y, x),
}


# ABSTRACT
def read_abstract(path, units):
    """Pins and obstructions of the one macro in a LEF, in database units."""
    try:
        handle = open(path)
    except OSError as error:
        raise LayoutError(f"cannot read {path}: {error.strerror}") from None
    macro = {"name": None, "size": None, "pins": {}, "obstructions": {}}
    pin = None
    layer = None
    in_port = False
    in_obstruction = False
    with handle:
        for line_number, line in enumerate(handle, 1):
            where = f"{path}:{line_number}"
            words = line.split("#")[0].replace(";", " ").split()
            if not words:
                continue
            key = words[0]
            if key == "MACRO":
                if macro["name"] is not None:
                    raise LayoutError(f"{where}: a second MACRO")
                macro["name"] = words[1]
            elif macro["name"] is None:
                continue
            elif key == "SIZE" and pin is None and not in_obstruction:
                macro["size"] = (round(number(words[1], where) * units), round(number(words[3], where) * units))
            elif key == "ORIGIN" and (number(words[1], where), number(words[2], where)) != (0.0, 0.0):
                raise LayoutError(f"{where}: only an origin at 0 0 is read")
            elif key == "PIN":
                pin = words[1]
                macro["pins"][pin] = {"direction": None, "use": "SIGNAL", "shapes": set()}
            elif key == "OBS":
                in_obstruction = True
                layer = None
            elif key == "PORT":
                in_port = True
                layer = None
            elif key == "LAYER":
                layer = words[1]
            elif key == "RECT":
                values = [number(word, where) for word in words[1:] if word != "MASK"][-4:]
                if len(values) != 4 or layer is None:
                    raise LayoutError(f"{where}: cannot read the rectangle")
                x0, y0, x1, y1 = (round(value * units) for value in values)
                rect = (min(x0, x1), min(y0, y1), max(x0, x1), max(y0, y1))
                if in_obstruction:
                    macro["obstructions"].setdefault(layer, []).append(rect)
                elif pin is not None and in_port:
                    macro["pins"][pin]["shapes"].add((layer,) + rect)
                else:
                    raise LayoutError(f"{where}: a rectangle outside a port or OBS")
            elif key in ("POLYGON", "VIA"):
                raise LayoutError(f"{where}: {key} is not read")
            elif key == "DIRECTION" and pin is not None:
                macro["pins"][pin]["direction"] = words[1]
            elif key == "USE" and pin is not None:
                macro["pins"][pin]["use"] = words[1]
            elif key == "END":
                if in_port and len(words) == 1:
                    in_port = False
                elif in_obstruction and len(words) == 1:
                    in_obstruction = False
                elif pin is not None and words[1:2] == [pin]:
                    pin = None
    if macro["name"] is None or macro["size"] is None:
        raise LayoutError(f"{path}: no MACRO with a SIZE")
    return macro


# LAYOUT
class Layout:
    def __init__(self):
        self.design = None
        self.units = None
        self.die = None
        self.components = []
        self.pins = {}
        self.points = 0


def pin_of(entry, where):
    """A DEF pin entry as its direction, use and placed shapes."""
    words = entry.rstrip(";").split()
    pin = {"direction": None, "use": "SIGNAL", "shapes": set()}
    ports = [[]]
    index = 2
    while index < len(words):
        word = words[index]
        if word != "+":
            index += 1
            continue
        key = words[index + 1]
        if key == "PORT":
            if ports[-1]:
                ports.append([])
            index += 2
        elif key == "DIRECTION":
            pin["direction"] = words[index + 2]
            index += 3
        elif key == "USE":
            pin["use"] = words[index + 2]
            index += 3
        elif key == "LAYER":
            end = index + 3
            while words[end] != "(":
                end += 1
            values = [integer(word, where) for word in words[end:end + 8] if word not in ("(", ")")]
            if len(values) != 4:
                raise LayoutError(f"{where}: cannot read a shape of pin {words[1]}")
            ports[-1].append(("shape", words[index + 2], values))
            index = end + 8
        elif key in ("FIXED", "PLACED", "COVER"):
            if words[index + 2] != "(" or words[index + 5] != ")" or words[index + 6] not in ROTATIONS:
                raise LayoutError(f"{where}: cannot read the placement of pin {words[1]}")
            ports[-1].append(("place", integer(words[index + 3], where), integer(words[index + 4], where), words[index + 6]))
            index += 7
        elif key in ("POLYGON", "VIA"):
            raise LayoutError(f"{where}: pin {words[1]} has a {key}, which is not read")
        else:
            index += 2
    for port in ports:
        places = [item for item in port if item[0] == "place"]
        if len(places) != 1:
            raise LayoutError(f"{where}: a port of pin {words[1]} is not placed")
        _, x, y, orient = places[0]
        turn = ROTATIONS[orient]
        for item in port:
            if item[0] != "shape":
                continue
            _, layer, (x0, y0, x1, y1) = item
            (a, b), (c, d) = turn(x0, y0), turn(x1, y1)
            pin["shapes"].add((layer, x + min(a, c), y + min(b, d), x + max(a, c), y + max(b, d)))
    return pin


def special_statements(entry):
    """Drops the shape, mask and style words of a special net, which the wiring reader does not take."""
    return re.sub(r"\+ (SHAPE|MASK|STYLE) \S+ ", "", entry)


def read_layout(path, on_point):
    """Reads a DEF and hands every wiring point to on_point(layer, x, y, net)."""
    layout = Layout()
    try:
        handle = open(path)
    except OSError as error:
        raise LayoutError(f"cannot read {path}: {error.strerror}") from None
    sections = set()
    with handle:
        lines = enumerate(handle, 1)
        for line_number, line in lines:
            words = line.split()
            if not words:
                continue
            where = f"{path}:{line_number}"
            key = words[0]
            if key == "DESIGN":
                layout.design = words[1]
            elif key == "UNITS" and words[1:3] == ["DISTANCE", "MICRONS"]:
                layout.units = integer(words[3], where)
            elif key == "DIEAREA":
                values = [integer(word, where) for word in words[1:] if word not in ("(", ")", ";")]
                if len(values) != 4:
                    raise LayoutError(f"{where}: only a rectangular DIEAREA is read")
                layout.die = tuple(values)
            elif key in ("COMPONENTS", "PINS", "NETS", "SPECIALNETS") and len(words) >= 2:
                sections.add(key)
                for entry_line, entry in entries_of(path, lines, key):
                    where = f"{path}:{entry_line}"
                    name = entry.split()[1]
                    if key == "COMPONENTS":
                        layout.components.append(component_of(entry, where))
                    elif key == "PINS":
                        layout.pins[name] = pin_of(entry, where)
                    else:
                        text = special_statements(entry) if key == "SPECIALNETS" else entry
                        _, statements = split_net(text, where)
                        for statement in statements:
                            for wire in paths_of(statement, where):
                                for x, y in wire["points"]:
                                    layout.points += 1
                                    on_point(wire["layer"], x, y, name)
    for name, value in (("DESIGN", layout.design), ("UNITS", layout.units), ("DIEAREA", layout.die)):
        if value is None:
            raise LayoutError(f"{path}: no {name}")
    for section in ("COMPONENTS", "PINS", "NETS", "SPECIALNETS"):
        if section not in sections:
            raise LayoutError(f"{path}: no {section} section")
    return layout


# GEOMETRY
def inside(x, y, rects):
    return any(x0 <= x <= x1 and y0 <= y <= y1 for x0, y0, x1, y1 in rects)


def covered(rect, rects):
    """Whether the union of rects covers rect, by cutting away each in turn."""
    pieces = [rect]
    for x0, y0, x1, y1 in rects:
        remaining = []
        for a0, b0, a1, b1 in pieces:
            if a1 <= x0 or a0 >= x1 or b1 <= y0 or b0 >= y1:
                remaining.append((a0, b0, a1, b1))
                continue
            if a0 < x0:
                remaining.append((a0, b0, x0, b1))
            if a1 > x1:
                remaining.append((x1, b0, a1, b1))
            if b0 < y0:
                remaining.append((max(a0, x0), b0, min(a1, x1), y0))
            if b1 > y1:
                remaining.append((max(a0, x0), y1, min(a1, x1), b1))
        pieces = remaining
        if not pieces:
            return True
    return not pieces


def overlaps(rect, box):
    return rect[0] < box[2] and rect[2] > box[0] and rect[1] < box[3] and rect[3] > box[1]


def microns(rect, units):
    return "(" + " ".join(f"{value / units:g}" for value in rect) + ")"


def read_pending(path):
    keys = set()
    if not os.path.exists(path):
        return keys
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if words and not words[0].startswith("#"):
                keys.add(words[0])
    return keys


# CHECKS
def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--abstract", required=True, help="the level's LEF abstract")
    parser.add_argument("--def", dest="def_file", required=True, help="the level's final DEF")
    parser.add_argument("--lef", nargs="+", required=True, help="LEF files of the masters placed in the DEF")
    parser.add_argument("--pending", required=True, help="the pending list; a row ntd_LEVEL_lef holds a miss open")
    parser.add_argument("--notch", nargs=2, type=float, help="south-west corner of the notch in um, which runs to the die's north-east corner")
    arguments = parser.parse_args()

    faults = {}

    def fault(item, text):
        faults.setdefault(item, []).append(text)

    try:
        masters, _ = read_lef(arguments.lef)
        units = 1000
        macro = read_abstract(arguments.abstract, units)
        obstructions = macro["obstructions"]
        pin_shapes = {}
        for pin in macro["pins"].values():
            for layer, *rect in pin["shapes"]:
                pin_shapes.setdefault(layer, []).append(tuple(rect))
        used_layers = {}
        uncovered = []
        outside = []

        def on_point(layer, x, y, net):
            used_layers[layer] = used_layers.get(layer, 0) + 1
            if not (0 <= x <= macro["size"][0] and 0 <= y <= macro["size"][1]):
                outside.append((layer, x, y, net))
            if inside(x, y, obstructions.get(layer, ())) or inside(x, y, pin_shapes.get(layer, ())):
                return
            uncovered.append((layer, x, y, net))

        layout = read_layout(arguments.def_file, on_point)
    except LayoutError as error:
        print(f"FAIL LEF check cannot run: {error}")
        return 1
    if layout.units != units:
        print(f"FAIL LEF check cannot run: the DEF has {layout.units} units a micron, not {units}")
        return 1

    # OUTLINE
    die = layout.die
    width, height = die[2] - die[0], die[3] - die[1]
    if macro["name"] != layout.design:
        fault("outline", f"macro {macro['name']} for design {layout.design}")
    if die[:2] != (0, 0):
        fault("outline", f"the die starts at {microns(die[:2], units)}")
    if macro["size"] != (width, height):
        fault("outline", f"size {microns(macro['size'], units)} for a die of {microns((width, height), units)}")
    if outside:
        layer, x, y, net = outside[0]
        fault("outline", f"{len(outside)} wiring points of the layout lie outside the die, such as {net} on {layer} at {microns((x, y), units)}")
    shapes = [(f"obstruction on {layer}", rect) for layer, rects in obstructions.items() for rect in rects]
    shapes += [(f"pin {name} on {layer}", tuple(rect)) for name, pin in macro["pins"].items() for layer, *rect in pin["shapes"]]
    passing = [(max(-rect[0], -rect[1], rect[2] - width, rect[3] - height), label, rect) for label, rect in shapes]
    passing = sorted(item for item in passing if item[0] > 0)
    if passing:
        overhang, label, rect = passing[-1]
        fault("outline", f"{len(passing)} LEF shapes pass the outline by up to {overhang / units * 1000:g} nm, such as {label} {microns(rect, units)}")

    # PINS
    abstract_names, layout_names = set(macro["pins"]), set(layout.pins)
    for name in sorted(layout_names - abstract_names):
        fault("pins", f"{name} is in the layout and not in the LEF")
    for name in sorted(abstract_names - layout_names):
        fault("pins", f"{name} is in the LEF and not in the layout")
    for name in sorted(abstract_names & layout_names):
        ours, theirs = macro["pins"][name], layout.pins[name]
        if ours["direction"] != theirs["direction"]:
            fault("pins", f"{name} is {ours['direction']} in the LEF and {theirs['direction']} in the layout")
        if ours["use"] != theirs["use"]:
            fault("pins", f"{name} is used as {ours['use']} in the LEF and {theirs['use']} in the layout")
        if ours["shapes"] != theirs["shapes"]:
            moved = sorted(ours["shapes"] ^ theirs["shapes"])
            layer, *rect = moved[0]
            side = "LEF" if moved[0] in ours["shapes"] else "layout"
            fault("pins", f"{name} differs in {len(moved)} shapes, such as {layer} {microns(rect, units)} only in the {side}")

    # LAYERS
    metal_layers = {layer for layer in used_layers if METAL.match(layer)}
    for pin in layout.pins.values():
        metal_layers.update(layer for layer, *_ in pin["shapes"])
    for layer in sorted(metal_layers - set(obstructions) - set(pin_shapes)):
        fault("layers", f"{layer} carries metal in the layout and has no shape in the LEF")
    spare_layers = sorted(layer for layer in obstructions if METAL.match(layer) and layer not in metal_layers)

    # COVER
    for layer, x, y, net in uncovered[:SHOWN]:
        fault("cover", f"{net} on {layer} at {microns((x, y), units)} lies outside the LEF's shapes")
    if len(uncovered) > SHOWN:
        fault("cover", f"and {len(uncovered) - SHOWN} more wiring points")
    first_obstruction = obstructions.get("M1", [])
    for component in layout.components:
        master = masters.get(component["master"])
        if master is None:
            fault("cover", f"master {component['master']} is in no LEF file given")
            break
        if component["x"] is None:
            continue
        placed = placed_size(master, component["orient"], units)
        box = (component["x"], component["y"], component["x"] + placed[0], component["y"] + placed[1])
        if not covered(box, first_obstruction):
            fault("cover", f"{component['name']} at {microns(box, units)} lies outside the LEF's M1 obstruction")
            break

    # NOTCH
    if arguments.notch:
        notch = (round(arguments.notch[0] * units), round(arguments.notch[1] * units), width, height)
        for layer, rects in obstructions.items():
            for rect in rects:
                if overlaps(rect, notch):
                    fault("notch", f"obstruction on {layer} {microns(rect, units)} reaches into the notch")
        for name, pin in macro["pins"].items():
            for layer, *rect in pin["shapes"]:
                if overlaps(rect, notch):
                    fault("notch", f"pin {name} on {layer} {microns(rect, units)} reaches into the notch")
        for component in layout.components:
            master = masters.get(component["master"])
            if master is None or component["x"] is None:
                continue
            placed = placed_size(master, component["orient"], units)
            box = (component["x"], component["y"], component["x"] + placed[0], component["y"] + placed[1])
            if overlaps(box, notch):
                fault("notch", f"{component['name']} is placed in the notch")
                break

    # REPORT
    signal_pins = sum(1 for pin in macro["pins"].values() if pin["use"] == "SIGNAL")
    print(f"{macro['name']}: {len(macro['pins'])} pins ({signal_pins} signal), obstructions on {len(obstructions)} layers, "
          f"{layout.points} wiring points and {len(layout.components)} cells in the layout")
    print(f"  layers with metal in the layout: {' '.join(sorted(metal_layers, key=lambda name: (len(name), name)))}")
    if spare_layers:
        print(f"  note: the LEF also closes {' '.join(spare_layers)}, which the layout does not use")
    items = ["outline", "pins", "layers", "cover"] + (["notch"] if arguments.notch else [])
    for item in items:
        texts = faults.get(item, [])
        print(f"  {item}: {'FAIL' if texts else 'pass'}")
        for text in texts[:SHOWN]:
            print(f"    {text}")
        if len(texts) > SHOWN:
            print(f"    and {len(texts) - SHOWN} more")
    key = f"{macro['name']}_lef"
    pending = read_pending(arguments.pending)
    if faults:
        failed = ", ".join(item for item in items if item in faults)
        if key in pending:
            print(f"PENDING LEF check {macro['name']}: {failed} ({key} in {arguments.pending})")
            return 0
        print(f"FAIL LEF check {macro['name']}: {failed}")
        return 1
    if key in pending:
        print(f"{key}: listed in {arguments.pending} but nothing fails; remove the row")
    print(f"PASS LEF check {macro['name']}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
