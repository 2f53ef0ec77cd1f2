#!/usr/bin/env python3
import argparse
import os
import re
import sys

# CELL CLASSES
# Output pins of the kit's cells and macros. Every other pin is an input.
OUTPUT_PINS = {"Y", "QN", "Q", "GCLK", "L", "H", "CON", "SN", "rd_out"}
PHYSICAL_CELLS = re.compile(r"^(FILLER|FILLERxp5|TAPCELL|DECAP)\w*_ASAP7_75t_(R|L|SL)$")
SCAN_FLOP = re.compile(r"^SDFHx\d_ASAP7_75t_(R|L|SL)$")
BUFFER = re.compile(r"^(BUF|HB|CKBUF)\w*_ASAP7_75t_(R|L|SL)$")
INVERTER = re.compile(r"^(INV|CKINV)\w*_ASAP7_75t_(R|L|SL)$")

MODULE = re.compile(r"\bmodule\s+(\S+)\s*\((.*?)\);(.*?)\bendmodule", re.S)
INSTANCE = re.compile(r"^(\S+)\s+(\\\S+|\S+)\s*\((.*)\)$", re.S)
CONNECTION = re.compile(r"\.(\w+)\s*\(\s*(.*?)\s*\)(?=\s*,|\s*$)", re.S)
DECLARATION = re.compile(r"^(input|output|inout|wire)\s+(?:\[(\d+):(\d+)\]\s+)?(.*)$", re.S)


# PARSING
def net_name(text):
    text = text.strip()
    if text.startswith("\\"):
        return text.split()[0]
    return text


class Module:
    def __init__(self, name):
        self.name = name
        self.widths = {}
        self.inputs = set()
        self.outputs = set()
        self.instances = {}
        self.drivers = {}

    def bits(self, pin_width, text):
        # Returns the nets of a connection, least significant bit first.
        text = text.strip()
        if text.startswith("{"):
            items = [net_name(item) for item in text[1:-1].split(",")]
            return list(reversed(items))
        name = net_name(text)
        if name in self.widths and self.widths[name] > 1:
            return [f"{name}[{index}]" for index in range(self.widths[name])]
        if pin_width > 1:
            raise ValueError(f"{self.name}: cannot split {text} into {pin_width} bits")
        return [name]


def read_module(path, name):
    with open(path) as handle:
        text = handle.read()
    for match in MODULE.finditer(text):
        if match.group(1) == name:
            break
    else:
        raise ValueError(f"{path}: no module {name}")
    module = Module(name)
    body = match.group(3)
    for statement in body.split(";"):
        statement = statement.strip()
        if not statement or statement.startswith("//"):
            continue
        declared = DECLARATION.match(statement)
        if declared:
            kind, high, low, names = declared.groups()
            width = int(high) - int(low) + 1 if high else 1
            for item in names.split(","):
                item = net_name(item)
                module.widths[item] = width
                if kind == "input":
                    module.inputs.add(item)
                elif kind == "output":
                    module.outputs.add(item)
            continue
        instance = INSTANCE.match(statement)
        if not instance:
            raise ValueError(f"{path}: cannot read '{statement[:80]}'")
        cell, name, pins = instance.groups()
        connections = {}
        for pin, expression in CONNECTION.findall(pins):
            connections[pin] = expression
        module.instances[net_name(name)] = (cell, connections)
    return module


def connect(top, tile):
    # Fills the driver map of the top, with the tile's ports as the pins of
    # each tile instance.
    for name, (cell, connections) in top.instances.items():
        for pin, expression in connections.items():
            width = tile.widths.get(pin, 1) if cell == tile.name else 1
            output = pin in tile.outputs if cell == tile.name else pin in OUTPUT_PINS
            if not output:
                continue
            for index, net in enumerate(top.bits(width, expression)):
                if net in top.drivers:
                    raise ValueError(f"{net} has two drivers")
                top.drivers[net] = (name, f"{pin}[{index}]" if width > 1 else pin)


def bus_name(net):
    return re.sub(r"\[\d+\]$", "", net)


# TRACING
# A scan path is followed backward from a net to a tile pin or an input
# port. The strip flops passed come nearest first, with the count of
# inverter cells among them.
def trace_back(top, tile_cell, net):
    flops = []
    inverters = 0
    while True:
        if bus_name(net) in top.inputs:
            return flops, inverters, ("port", net)
        if net not in top.drivers:
            raise ValueError(f"scan path: net {net} has no driver")
        name, pin = top.drivers[net]
        cell, connections = top.instances[name]
        if cell == tile_cell:
            return flops, inverters, ("tile", name, pin)
        if SCAN_FLOP.match(cell) and pin == "QN":
            flops.append(name)
            net = net_name(connections["SI"])
        elif BUFFER.match(cell):
            net = net_name(connections["A"])
        elif INVERTER.match(cell):
            inverters += 1
            net = net_name(connections["A"])
        else:
            raise ValueError(f"scan path: net {net} is driven by {cell} {name}.{pin}")


def port_net(top, port):
    # An output port is a net of its own name in the router's netlist.
    if bus_name(port) not in top.outputs:
        raise ValueError(f"no output port {port}")
    return port


# SIMULATION COPY
# The kit has models of its RVT cells alone, so every threshold variant
# takes the RVT model of its cell. Cells with no pins are dropped. A rewire
# gives one instance's scan input another net.
def simulation_copy(source, target, rewire=None):
    counts = {"cells": 0, "dropped": 0, "renamed": 0, "rewired": 0}
    header = re.compile(r"^ (\S+) (\\\S+|\S+) ")
    inside = False
    with open(source) as reader, open(target, "w") as writer:
        for line in reader:
            match = header.match(line)
            if match and match.group(1) not in ("input", "output", "inout", "wire"):
                cell = match.group(1)
                inside = rewire is not None and match.group(2) == rewire[0]
                if PHYSICAL_CELLS.match(cell):
                    counts["dropped"] += 1
                    continue
                counts["cells"] += 1
                variant = re.sub(r"_ASAP7_75t_S?L$", "_ASAP7_75t_R", cell)
                if variant != cell:
                    counts["renamed"] += 1
                    line = " " + variant + line[match.end(1):]
            if inside:
                line, found = re.subn(r"\.SI\(\s*" + re.escape(rewire[1]) + r"\s*\)", f".SI({rewire[2]} )", line)
                counts["rewired"] += found
                if ");" in line:
                    inside = False
            writer.write(line)
    if rewire is not None and counts["rewired"] != 1:
        raise ValueError(f"{source}: the scan input of {rewire[0]} was rewired {counts['rewired']} times")
    return counts


# NEGATIVE
# One strip flop in the middle of a port's segment takes the scan input of
# the flop before it, which drops that flop from the chain.
def break_chain(top, tile_cell, port):
    flops, _, _ = trace_back(top, tile_cell, port_net(top, port))
    if len(flops) < 3:
        raise ValueError(f"{port}: too few strip flops to break")
    middle = len(flops) // 2
    kept, skipped = flops[middle], flops[middle + 1]
    kept_input = top.instances[kept][1]["SI"]
    skipped_input = top.instances[skipped][1]["SI"]
    return kept, skipped, kept_input, skipped_input


def main():
    parser = argparse.ArgumentParser(description="simulation copies of the routed netlists")
    parser.add_argument("--top", required=True)
    parser.add_argument("--tile", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--break-port", help="drop one strip flop from this port's chain")
    arguments = parser.parse_args()

    os.makedirs(arguments.out, exist_ok=True)
    rewire = None
    if arguments.break_port:
        tile = read_module(arguments.tile, "ntd_tile")
        top = read_module(arguments.top, "ntd_top")
        connect(top, tile)
        kept, skipped, kept_input, skipped_input = break_chain(top, "ntd_tile", arguments.break_port)
        rewire = (kept, net_name(kept_input), net_name(skipped_input))
        print(f"scan netlist: {kept} takes the scan input of {skipped}, "
              f"so {arguments.break_port} loses one flop")

    for source, name in ((arguments.top, "ntd_top.v"), (arguments.tile, "ntd_tile.v")):
        counts = simulation_copy(source, os.path.join(arguments.out, name), rewire if name == "ntd_top.v" else None)
        print(f"scan netlist: {name} with {counts['cells']} cells, {counts['renamed']} of them "
              f"on the RVT model, {counts['dropped']} cells without pins dropped")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (OSError, ValueError) as error:
        print(f"scan netlist: {error}", file=sys.stderr)
        sys.exit(1)
