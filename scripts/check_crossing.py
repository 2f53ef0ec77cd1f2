#!/usr/bin/env python3
import argparse
import sys

from layout_reader import LayoutError, check_masters, paths_of, placed_size, read_def, read_lef, split_net, transform

HOP_LAYER = "M5"
SHOWN = 5


# TILE PINS
def edge_pins(tile, master, units):
    """Pin shapes of one placed tile that touch its north or south edge, in database units."""
    _, height = placed_size(master, tile["orient"], units)
    north, south = {}, {}
    for pin, shapes in master["pins"].items():
        for layer, *rect in shapes:
            scaled = tuple(round(value * units) for value in rect)
            x0, y0, x1, y1 = transform(scaled, tile["orient"], *placed_size(master, "N", units))
            box = (layer, tile["x"] + x0, tile["y"] + y0, tile["x"] + x1, tile["y"] + y1)
            if y1 == height:
                north[pin] = box
            elif y0 == 0:
                south[pin] = box
    return north, south


def facing_pairs(tiles, master, units):
    """Pin pairs across each channel between a tile and the next one up in its column."""
    columns = {}
    for tile in tiles:
        if tile["x"] is None:
            raise LayoutError(f"tile {tile['name']} is not placed")
        columns.setdefault(tile["x"], []).append(tile)
    pairs = []
    channels = 0
    for column in columns.values():
        column.sort(key=lambda tile: tile["y"])
        for lower, upper in zip(column, column[1:]):
            channels += 1
            north, _ = edge_pins(lower, master, units)
            _, south = edge_pins(upper, master, units)
            by_x = {}
            for pin, box in south.items():
                by_x.setdefault(box[1] + box[3], []).append((pin, box))
            for pin, box in north.items():
                for upper_pin, upper_box in by_x.get(box[1] + box[3], []):
                    pairs.append(((lower["name"], pin, box), (upper["name"], upper_pin, upper_box)))
    return pairs, channels


# HOP WIRING
def wiring_fault(net, lower_box, upper_box, special_nets):
    """Says how a hop's net differs from one straight wire between its pins, or None."""
    if net["name"] in special_nets:
        return "special wiring"
    statements = net["statements"]
    if len(statements) != 1 or statements[0][0] != "ROUTED":
        return f"wiring {' '.join(statement[0] for statement in statements) or 'none'}, not one ROUTED statement"
    paths = paths_of(statements[0], net["where"])
    if len(paths) != 1:
        return f"{len(paths)} paths on {', '.join(sorted({path['layer'] for path in paths}))}"
    path = paths[0]
    if path["layer"] != HOP_LAYER:
        return f"wire on {path['layer']}"
    if path["vias"]:
        return f"via {path['vias'][0]}"
    if path["patches"] or path["modifiers"] or len(path["points"]) != 2:
        return f"{len(path['points'])} points, {path['patches']} patches, modifiers {' '.join(path['modifiers']) or 'none'}"
    (x0, y0), (x1, y1) = sorted(path["points"], key=lambda point: point[1])
    if x0 != x1:
        return "wire not vertical"
    for box in (lower_box, upper_box):
        if 2 * x0 != box[1] + box[3]:
            return f"wire at x {x0}, pin centre at {(box[1] + box[3]) / 2:g}"
    if not lower_box[2] <= y0 <= lower_box[4] or not upper_box[2] <= y1 <= upper_box[4]:
        return f"wire from y {y0} to {y1} does not join the pins"
    return None


def main():
    parser = argparse.ArgumentParser(description="Every tile hop of the routed top must be one straight M5 wire across its channel.")
    parser.add_argument("--def", dest="def_file", required=True, help="routed top DEF")
    parser.add_argument("--lef", nargs="+", required=True, help="the tile's abstract LEF and any other masters")
    parser.add_argument("--tile", default="ntd_tile", help="master name of the tile")
    arguments = parser.parse_args()

    nets = {}
    pin_nets = {}
    tile_names = set()

    def on_net(layout, name, entry, where):
        if not tile_names:
            tile_names.update(component["name"] for component in layout.components if component["master"] == arguments.tile)
        if not tile_names:
            raise LayoutError(f"{where}: no {arguments.tile} instance comes before NETS")
        connections, statements = split_net(entry, where)
        if not any(instance in tile_names for instance, _ in connections):
            return
        nets[name] = {"name": name, "connections": connections, "statements": statements, "where": where, "order": len(nets)}
        for instance, pin in connections:
            if instance in tile_names:
                pin_nets[(instance, pin)] = name

    try:
        masters, _ = read_lef(arguments.lef)
        master = masters.get(arguments.tile)
        if master is None:
            raise LayoutError(f"no LEF file given holds {arguments.tile}")
        layout = read_def(arguments.def_file, on_net, ("COMPONENTS", "NETS"))
        check_masters(layout, masters)
        tiles = [component for component in layout.components if component["master"] == arguments.tile]
        pairs, channels = facing_pairs(tiles, master, layout.units)
    except LayoutError as error:
        print(f"FAIL crossing check cannot run: {error}")
        return 1

    # HOPS
    failures = []
    hop_nets = set()
    for (lower, lower_pin, lower_box), (upper, upper_pin, upper_box) in pairs:
        names = {pin_nets.get((lower, lower_pin)), pin_nets.get((upper, upper_pin))}
        label = f"{lower}/{lower_pin}"
        if None in names or len(names) != 1:
            failures.append((-1, label, "the facing pins are not one net"))
            continue
        net = nets[names.pop()]
        hop_nets.add(net["name"])
        if lower_box[0] != HOP_LAYER or upper_box[0] != HOP_LAYER:
            failures.append((net["order"], net["name"], f"pins on {lower_box[0]} and {upper_box[0]}"))
            continue
        if sorted(net["connections"]) != sorted([(lower, lower_pin), (upper, upper_pin)]):
            failures.append((net["order"], net["name"], f"{len(net['connections'])} connections, not the two tile pins alone"))
            continue
        fault = wiring_fault(net, lower_box, upper_box, layout.special_nets)
        if fault:
            failures.append((net["order"], net["name"], fault))
    failures.sort()

    # OTHER NETS BETWEEN TILES
    others = []
    for net in sorted(nets.values(), key=lambda net: net["order"]):
        connections = net["connections"]
        if net["name"] in hop_nets or len(connections) != 2 or not all(instance in tile_names for instance, _ in connections):
            continue
        others.append(f"{net['name']} ({' to '.join('/'.join(connection) for connection in connections)})")

    print(f"design {layout.design}")
    print(f"tiles {len(tiles)}")
    print(f"channels_between_tiles {channels}")
    print(f"hops {len(pairs)}")
    print(f"hops_failed {len(failures)}")
    print(f"other_tile_nets {len(others)}")
    for name in others[:SHOWN]:
        print(f"  other: {name}")
    for _, name, reason in failures[:SHOWN]:
        print(f"  failed: {name}: {reason}")

    good = not failures and len(pairs) > 0
    if not pairs:
        print("FAIL no tile hop found")
    print(f"{'PASS' if good else 'FAIL'} {len(pairs) - len(failures)} of {len(pairs)} tile hops are one straight {HOP_LAYER} wire across their channel")
    return 0 if good else 1


if __name__ == "__main__":
    sys.exit(main())
