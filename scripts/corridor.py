#!/usr/bin/env python3
"""Track use and detours in a channel of the routed top.

Reads a routed DEF of ntd_top with the LEFs of its macros and reports, for
a box of the layout (the corridor):

* each routing layer's use against its tracks: for a layer that runs along
  the corridor's length, the wires that cross each cut across it, and for
  a layer that runs across, the wires that cross its middle line;
* the cells that stand in it, by kind;
* the nets that have wires in it, by kind, and those whose routed length
  is more than twice the half perimeter of their pins' bounding box.

Pin places of the tiles and SRAMs come from their LEFs; a standard cell's
pins are taken at the centre of the cell, which is within a cell's width.
The report ends with a line "corridor: done"; a DEF or LEF that cannot be
read, a box that holds no track or a section that is missing stops the
script with an error.

Usage: corridor.py --def F --lef F [--lef F ...] --box X1 Y1 X2 Y2
       [--along x|y] [--name NAME] [--detours N] > report
"""
import argparse
import re
import sys
from collections import Counter, defaultdict

HORIZONTAL = {"M2", "M4", "M6", "M8"}
VERTICAL = {"M1", "M3", "M5", "M7", "M9"}


def fail(text):
    sys.exit(f"corridor: {text}")


def read_lef(paths):
    """Macro sizes and first pin rectangle centres, in microns."""
    macros = {}
    for path in paths:
        try:
            text = open(path).read()
        except OSError as error:
            fail(f"cannot read {path}: {error}")
        for block in re.finditer(r"^MACRO (\S+)(.*?)^END \1", text, re.S | re.M):
            name, body = block.group(1), block.group(2)
            size = re.search(r"SIZE ([\d.]+) BY ([\d.]+)", body)
            pins = {}
            for pin in re.finditer(r"PIN (\S+)(.*?)END \1", body, re.S):
                rect = re.search(r"RECT ([-\d.]+) ([-\d.]+) ([-\d.]+) ([-\d.]+)", pin.group(2))
                if rect:
                    x1, y1, x2, y2 = map(float, rect.groups())
                    pins[pin.group(1)] = ((x1 + x2) / 2, (y1 + y2) / 2)
            macros[name] = (tuple(map(float, size.groups())) if size else (0.0, 0.0), pins)
    return macros


def read_def(path):
    try:
        lines = open(path).read()
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    units = re.search(r"UNITS DISTANCE MICRONS (\d+)", lines)
    if not units:
        fail("no UNITS line")
    scale = float(units.group(1))
    tracks = defaultdict(list)
    for match in re.finditer(r"^TRACKS ([XY]) (-?\d+) DO (\d+) STEP (\d+) LAYER (\S+)", lines, re.M):
        axis, start, count, step, layer = match.groups()
        tracks[(layer, axis)].append((int(start) / scale, int(count), int(step) / scale))
    comps = {}
    section = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", lines, re.S | re.M)
    if not section:
        fail("no COMPONENTS section")
    for match in re.finditer(r"^\s*- (\S+) (\S+)(.*?);", section.group(1), re.M | re.S):
        name, master, rest = match.groups()
        place = re.search(r"\+ (?:PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\S+)", rest)
        if place:
            comps[name] = (master, int(place.group(1)) / scale, int(place.group(2)) / scale, place.group(3))
    section = re.search(r"^NETS \d+ ;(.*?)^END NETS", lines, re.S | re.M)
    if not section:
        fail("no NETS section")
    nets = {}
    for match in re.finditer(r"^\s*- (\S+)(.*?);\s*$", section.group(1), re.M | re.S):
        name, body = match.groups()
        pins = re.findall(r"\( (\S+) (\S+) \)", body.split("+")[0])
        use = re.search(r"\+ USE (\S+)", body)
        segments = []
        for route in re.split(r"\+ ROUTED|\bNEW\b", body)[1:]:
            tokens = route.replace("(", " ( ").replace(")", " ) ").split()
            if not tokens:
                continue
            layer = tokens[0]
            point = None
            i = 1
            while i < len(tokens):
                if tokens[i] == "(":
                    coords = []
                    i += 1
                    while tokens[i] != ")":
                        coords.append(tokens[i])
                        i += 1
                    if point is None:
                        x, y = int(coords[0]), int(coords[1])
                    else:
                        x = point[0] if coords[0] == "*" else int(coords[0])
                        y = point[1] if coords[1] == "*" else int(coords[1])
                    if point is not None and (x, y) != point:
                        segments.append((layer, point[0] / scale, point[1] / scale, x / scale, y / scale))
                    point = (x, y)
                elif tokens[i] in ("RECT", "VIRTUAL"):
                    # A patch or a jump: the path goes on from its own point.
                    if tokens[i] == "RECT":
                        i += 5
                elif tokens[i] == "+" or tokens[i] in ("USE", "SOURCE", "WEIGHT"):
                    break
                i += 1
        nets[name] = {"pins": pins, "use": use.group(1) if use else "SIGNAL", "segments": segments}
    return comps, nets, tracks


def pin_place(comps, macros, inst, pin):
    if inst == "PIN" or inst not in comps:
        return None
    master, x, y, orient = comps[inst]
    size, pins = macros.get(master, ((0.0, 0.0), {}))
    if pin in pins and size[0] > 5.0:
        px, py = pins[pin]
        if orient in ("FN", "MY"):
            px = size[0] - px
        elif orient in ("FS", "MX"):
            py = size[1] - py
        elif orient in ("S", "R180"):
            px, py = size[0] - px, size[1] - py
        return (x + px, y + py)
    return (x + size[0] / 2, y + size[1] / 2)


def kind_of_net(name, net, comps):
    if net["use"] == "CLOCK":
        return "clock"
    insts = [inst for inst, _ in net["pins"]]
    masters = {comps[i][0] for i in insts if i in comps}
    names = " ".join(insts)
    if "ntd_tile" in masters:
        return "tile pins"
    if "fakeram7_64x256" in masters:
        return "weight SRAM pins"
    if "fakeram_256x64" in masters:
        return "latent SRAM pins"
    if re.search(r"\bhold\d+|\bhold_", names):
        return "hold buffers"
    if re.search(r"rebuffer|split|\bbuffer\d+|repair|\binput\d+|\boutput\d+|\bwire\d+|max_length|max_cap", names):
        return "repair and port buffers"
    return "strip logic"


def kind_of_cell(name, master):
    if master.startswith(("FILLER", "TAPCELL", "DECAP")):
        return None
    if re.match(r"(hold)", name):
        return "hold buffers"
    if re.match(r"(rebuffer|split|buffer|repair|input|output|wire|max_)", name):
        return "repair and port buffers"
    if re.match(r"clkbuf|cts_|CTS", name) or master.startswith(("BUFx12f", "BUFx16f")):
        return "clock buffers"
    if master.startswith(("DFF", "SDF", "ICG", "DHL", "DLL")):
        return "registers and gates"
    return "logic"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--box", nargs=4, type=float, required=True)
    parser.add_argument("--along", choices=["x", "y"], default="x")
    parser.add_argument("--name", default="corridor")
    parser.add_argument("--detours", type=int, default=40)
    args = parser.parse_args()
    x1, y1, x2, y2 = args.box
    if x2 <= x1 or y2 <= y1:
        fail("empty box")
    macros = read_lef(args.lef)
    comps, nets, tracks = read_def(args.def_file)
    print(f"{args.name}: box ({x1:.2f}, {y1:.2f}) to ({x2:.2f}, {y2:.2f}) um, {x2 - x1:.2f} x {y2 - y1:.2f} um,"
          f" along {args.along}")
    print(f"layout: {args.def_file}")

    # TRACKS
    def track_count(layer, axis, low, high):
        count = 0
        for start, number, step in tracks.get((layer, axis), []):
            for k in range(number):
                if low <= start + k * step <= high:
                    count += 1
        return count

    inside = defaultdict(list)
    for name, net in nets.items():
        for seg in net["segments"]:
            layer, ax, ay, bx, by = seg
            if max(ax, bx) < x1 or min(ax, bx) > x2 or max(ay, by) < y1 or min(ay, by) > y2:
                continue
            inside[name].append(seg)
    if not nets:
        fail("no routed nets")

    print("\ntrack use by layer (wires crossing a cut, against the tracks that the cut crosses)")
    print(f"  {'layer':6} {'runs':6} {'cut':22} {'tracks':>6} {'mean':>6} {'max':>5} {'max use':>8}")
    for layer in ["M2", "M3", "M4", "M5", "M6", "M7"]:
        runs_along = (layer in HORIZONTAL) == (args.along == "x")
        if runs_along:
            # Cuts across the corridor, every 0.5 um along it.
            if args.along == "x":
                capacity = track_count(layer, "Y", y1, y2)
                cuts = [x1 + 0.25 + 0.5 * k for k in range(int((x2 - x1) / 0.5))]
            else:
                capacity = track_count(layer, "X", x1, x2)
                cuts = [y1 + 0.25 + 0.5 * k for k in range(int((y2 - y1) / 0.5))]
            uses = []
            for c in cuts:
                seen = set()
                for name, segs in inside.items():
                    for seg in segs:
                        if seg[0] != layer:
                            continue
                        _, ax, ay, bx, by = seg
                        if args.along == "x" and ay == by and min(ax, bx) <= c <= max(ax, bx) and y1 <= ay <= y2:
                            seen.add(ay)
                        if args.along == "y" and ax == bx and min(ay, by) <= c <= max(ay, by) and x1 <= ax <= x2:
                            seen.add(ax)
                uses.append(len(seen))
            label = "across, every 0.5 um"
        else:
            if args.along == "x":
                capacity = track_count(layer, "X", x1, x2)
                c = (y1 + y2) / 2
            else:
                capacity = track_count(layer, "Y", y1, y2)
                c = (x1 + x2) / 2
            seen = set()
            for name, segs in inside.items():
                for seg in segs:
                    if seg[0] != layer:
                        continue
                    _, ax, ay, bx, by = seg
                    if args.along == "x" and ax == bx and min(ay, by) <= c <= max(ay, by) and x1 <= ax <= x2:
                        seen.add(ax)
                    if args.along == "y" and ay == by and min(ax, bx) <= c <= max(ax, bx) and y1 <= ay <= y2:
                        seen.add(ay)
            uses = [len(seen)]
            label = "middle line, along"
        if capacity == 0:
            fail(f"no {layer} tracks in the box")
        mean = sum(uses) / len(uses)
        print(f"  {layer:6} {'along' if runs_along else 'across':6} {label:22} {capacity:6d} {mean:6.1f} {max(uses):5d}"
              f" {100.0 * max(uses) / capacity:7.1f}%")

    # CELLS
    cells = Counter()
    area = Counter()
    for name, (master, x, y, orient) in comps.items():
        size = macros.get(master, ((0.0, 0.0), {}))[0]
        cx, cy = x + size[0] / 2, y + size[1] / 2
        if size[0] > 5.0 or not (x1 <= cx <= x2 and y1 <= cy <= y2):
            continue
        kind = kind_of_cell(name, master)
        if kind:
            cells[kind] += 1
            area[kind] += size[0] * size[1]
    free = (x2 - x1) * (y2 - y1)
    print(f"\ncells standing in it ({free:.1f} um2 of box)")
    for kind, count in sorted(cells.items(), key=lambda item: -item[1]):
        print(f"  {kind:26} {count:6d} cells {area[kind]:8.1f} um2 {100.0 * area[kind] / free:5.1f}%")
    print(f"  {'all':26} {sum(cells.values()):6d} cells {sum(area.values()):8.1f} um2"
          f" {100.0 * sum(area.values()) / free:5.1f}%")

    # NETS
    kinds = Counter()
    length_in = Counter()
    detours = []
    for name, segs in inside.items():
        net = nets[name]
        kind = kind_of_net(name, net, comps)
        kinds[kind] += 1
        for layer, ax, ay, bx, by in segs:
            length_in[kind] += abs(ax - bx) + abs(ay - by)
        places = [p for p in (pin_place(comps, macros, i, p) for i, p in net["pins"]) if p]
        if len(places) < 2 or kind == "clock":
            continue
        hpwl = (max(p[0] for p in places) - min(p[0] for p in places)) + \
               (max(p[1] for p in places) - min(p[1] for p in places))
        routed = sum(abs(ax - bx) + abs(ay - by) for _, ax, ay, bx, by in net["segments"])
        if hpwl > 0 and routed > 2 * hpwl and routed - hpwl > 5.0:
            detours.append((routed / hpwl, name, routed, hpwl, kind))
    print(f"\nnets with wires in it: {len(inside)}")
    for kind, count in sorted(kinds.items(), key=lambda item: -item[1]):
        print(f"  {kind:26} {count:6d} nets {length_in[kind]:9.1f} um of wire in the box")
    print(f"\nnets with wires in it routed over twice their pins' half perimeter (and 5 um over): {len(detours)}")
    for ratio, name, routed, hpwl, kind in sorted(detours, reverse=True)[:args.detours]:
        print(f"  {ratio:5.1f}x {routed:7.1f} um for {hpwl:6.1f} um  {kind:24} {name}")
    print("\ncorridor: done")


if __name__ == "__main__":
    main()
