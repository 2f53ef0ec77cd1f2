#!/usr/bin/env python3
import argparse
import os
import re
import sys

from scan_netlist import SCAN_FLOP, connect, port_net, read_module, trace_back

PORTS = 16
TILE_CHAINS = 4
TILES_A_CHAIN = 3


def chain_of(pin):
    match = re.fullmatch(r"scan_out\[(\d+)\]", pin)
    if not match:
        raise ValueError(f"{pin} is no tile scan output")
    return int(match.group(1))


# LISTINGS
def read_tile_chains(path):
    lengths = {}
    with open(path) as handle:
        header = handle.readline().split()
        if header[:2] != ["chain", "length"]:
            raise ValueError(f"{path}: unexpected header {header}")
        for line in handle:
            words = line.split()
            if words:
                lengths[int(words[0])] = int(words[1])
    if sorted(lengths) != list(range(TILE_CHAINS)):
        raise ValueError(f"{path}: chains {sorted(lengths)}")
    return lengths


def read_top_chains(path):
    segments = {}
    with open(path) as handle:
        header = handle.readline().split()
        if header != ["port", "last_tile", "tile_pin", "strip_flops"]:
            raise ValueError(f"{path}: unexpected header {header}")
        for line in handle:
            words = line.split()
            if not words:
                continue
            port, tile, pin, flops = words
            segments[port] = (tile, chain_of(pin), int(flops))
    return segments


# NETLIST TRACE
# Each port is followed back through its strip segment and the three tiles
# to scan_in. The segments must split the strip's scan flops as evenly as
# the stitching does.
def trace_chains(top_path, tile_path):
    tile = read_module(tile_path, "ntd_tile")
    top = read_module(top_path, "ntd_top")
    connect(top, tile)
    traced = {}
    for index in range(PORTS):
        port = f"scan_out[{index}]"
        flops, inverters, start = trace_back(top, "ntd_tile", port_net(top, port))
        strip_flops = len(flops)
        tiles = []
        while start[0] == "tile":
            _, name, pin = start
            chain = chain_of(pin)
            tiles.append((name, chain))
            nets = top.bits(TILE_CHAINS, top.instances[name][1]["scan_in"])
            more, more_inverters, start = trace_back(top, "ntd_tile", nets[chain])
            strip_flops += len(more)
            inverters += more_inverters
        traced[port] = {"tiles": tiles, "strip_flops": strip_flops,
                        "inverters": inverters, "start": start[1]}
    strip_total = sum(1 for cell, _ in top.instances.values() if SCAN_FLOP.match(cell))
    return traced, strip_total


def check_trace(traced, strip_total):
    faults = []
    for index in range(PORTS):
        port = f"scan_out[{index}]"
        path = traced[port]
        chains = {chain for _, chain in path["tiles"]}
        if path["start"] != f"scan_in[{index}]":
            faults.append(f"{port} starts at {path['start']}")
        if len(path["tiles"]) != TILES_A_CHAIN or chains != {index % TILE_CHAINS}:
            faults.append(f"{port} passes {path['tiles']}")
        if path["inverters"]:
            faults.append(f"{port} has {path['inverters']} inverters between flops")
    segments = [traced[f"scan_out[{index}]"]["strip_flops"] for index in range(PORTS)]
    if sum(segments) != strip_total:
        faults.append(f"segments hold {sum(segments)} of {strip_total} strip scan flops")
    if max(segments) - min(segments) > 1:
        faults.append(f"segments of {min(segments)} to {max(segments)} flops")
    return faults


def main():
    parser = argparse.ArgumentParser(description="expected length of every scan chain of the top")
    parser.add_argument("--tile-chains", required=True, help="the tile flow's chain listing")
    parser.add_argument("--top-chains", required=True, help="the top flow's chain listing, if written")
    parser.add_argument("--top", required=True, help="the top's final netlist")
    parser.add_argument("--tile", required=True, help="the tile's final netlist")
    parser.add_argument("--out", required=True, help="plusargs for the testbench")
    arguments = parser.parse_args()

    tile_lengths = read_tile_chains(arguments.tile_chains)
    listed = os.path.exists(arguments.top_chains)

    # The top listing is written by the stitching step, and is the
    # expectation wherever it exists. Without it, the netlist trace stands
    # in, and a path that cannot be traced stops the check. With it, the
    # trace is only compared, and the simulation judges.
    try:
        traced, strip_total = trace_chains(arguments.top, arguments.tile)
        faults = check_trace(traced, strip_total)
    except ValueError as error:
        if not listed:
            raise
        print(f"scan expect: warning: no netlist trace: {error}")
        traced, strip_total, faults = None, "?", []

    if listed:
        source = "listing"
        segments = read_top_chains(arguments.top_chains)
        if sorted(segments) != sorted(f"scan_out[{index}]" for index in range(PORTS)):
            raise ValueError(f"{arguments.top_chains}: ports {sorted(segments)}")
    else:
        source = "netlist trace"
        segments = {port: (path["tiles"][0][0] if path["tiles"] else "-",
                           path["tiles"][0][1] if path["tiles"] else -1,
                           path["strip_flops"]) for port, path in traced.items()}

    lines = []
    print(f"scan expect: tile chains {[tile_lengths[chain] for chain in range(TILE_CHAINS)]}, "
          f"{strip_total} strip scan flops, segments from the {source}")
    for index in range(PORTS):
        port = f"scan_out[{index}]"
        last_tile, chain, strip_flops = segments[port]
        if chain != index % TILE_CHAINS:
            faults.append(f"{port} leaves tile chain {chain}, not {index % TILE_CHAINS}")
            chain = index % TILE_CHAINS
        length = TILES_A_CHAIN * tile_lengths[chain] + strip_flops
        if traced:
            path = traced[port]
            traced_length = sum(tile_lengths[tile_chain] for _, tile_chain in path["tiles"]) + path["strip_flops"]
            if traced_length != length:
                faults.append(f"{port}: the netlist traces {traced_length} flops, the listing gives {length}")
            if listed and path["tiles"] and path["tiles"][0][0] != last_tile:
                faults.append(f"{port}: the netlist ends on {path['tiles'][0][0]}, the listing on {last_tile}")
        # Every SDFH stage inverts, so an odd chain comes out inverted.
        inverted = length % 2
        lines.append(f"+length_{index}={length}")
        lines.append(f"+inverted_{index}={inverted}")
        route = " > ".join(name for name, _ in reversed(traced[port]["tiles"])) if traced else last_tile
        print(f"scan expect: {port:<13} tile chain {chain}  strip {strip_flops:<4} length {length}  ({route})")

    # A fault of the trace stops the check where the trace is the
    # expectation, since the simulation would then judge the netlist by
    # itself.
    for fault in faults:
        print(f"scan expect: {'warning' if listed else 'fault'}: {fault}")
    if faults and not listed:
        return 1
    with open(arguments.out, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (OSError, ValueError) as error:
        print(f"scan expect: {error}", file=sys.stderr)
        sys.exit(1)
