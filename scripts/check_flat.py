#!/usr/bin/env python3
import argparse
import math
import os
import sys

PENDING_KEY = "ntd_flat_timing"
GROUPS = ["", "hop_", "strip_", "port_"]
CHECKS = ["setup", "hold"]

# INPUT FIGURES
# Each of these must be read, and fails the run when it is not as given.
COUNTS_AT_ZERO = [
    "unlinked_cells",
    "spef_messages",
    "unannotated_drivers_with_loads",
    "partially_annotated_drivers",
]


def read_summary(path):
    figures = {}
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if len(words) == 2:
                figures[words[0]] = words[1]
    return figures


def number(figures, name, path):
    if name not in figures:
        raise ValueError(f"{path}: no {name}")
    try:
        value = float(figures[name])
    except ValueError:
        raise ValueError(f"{path}: {name} is {figures[name]}, not a number") from None
    if not math.isfinite(value):
        raise ValueError(f"{path}: {name} is {figures[name]}")
    return value


def read_pending(path):
    rows = {}
    if not os.path.exists(path):
        return rows
    with open(path) as handle:
        for line in handle:
            text = line.strip()
            if not text or text.startswith("#"):
                continue
            key, _, reason = text.partition(" ")
            rows[key] = reason.strip()
    return rows


def judge(path, tiles):
    """Returns the run's name, its printed figures and its slack misses."""
    figures = read_summary(path)
    for name in ["mode", "corner"]:
        if name not in figures:
            raise ValueError(f"{path}: no {name}")
    run = f"{figures['mode']}_{figures['corner']}"

    # Inputs read in full
    copies = number(figures, "tile_copies", path)
    if copies != tiles:
        raise ValueError(f"{path}: {copies:.0f} tile copies linked, {tiles} expected")
    for name in COUNTS_AT_ZERO:
        if number(figures, name, path) != 0:
            raise ValueError(f"{path}: {name} {figures[name]}, so the layout was not read in full")
    if number(figures, "hop_nets", path) == 0:
        raise ValueError(f"{path}: no tile-to-tile net found")

    # The port budgets' reference: a strip register, never a tile's
    if "port_reference_pin" not in figures:
        raise ValueError(f"{path}: no port_reference_pin")
    if figures["port_reference_pin"].startswith("u_tile_"):
        raise ValueError(f"{path}: the port budgets count from {figures['port_reference_pin']}, a tile register")
    for name in ["port_reference_arrival_ps", "port_reference_mean_ps", "port_reference_registers"]:
        number(figures, name, path)

    # Slack by group
    printed = [(name, figures.get(name, "none")) for name in ["hop_nets", "other_tile_nets", "strip_tile_pins",
                                                               "port_reference_pin", "port_reference_arrival_ps",
                                                               "port_reference_mean_ps", "port_reference_registers"]]
    misses = []
    for check in CHECKS:
        for group in GROUPS:
            wns = number(figures, f"{group}{check}_wns_ps", path)
            tns = number(figures, f"{group}{check}_tns_ps", path)
            if group:
                if number(figures, f"{group}{check}_endpoints", path) == 0:
                    raise ValueError(f"{path}: no {check} path through the {group[:-1]} group")
            printed.append((f"{group}{check}_wns_ps", f"{wns:.2f}"))
            printed.append((f"{group}{check}_tns_ps", f"{tns:.2f}"))
            if wns < 0 or tns < 0:
                label = group[:-1] if group else "all"
                misses.append(f"{run} {check} {label}: WNS {wns:.2f} ps, TNS {tns:.2f} ps")
    return run, printed, misses


def main():
    parser = argparse.ArgumentParser(description="Judge flat timing across the hierarchy.")
    parser.add_argument("--pending", required=True, help="the pending list, one row a line: key, reason and figure")
    parser.add_argument("--tiles", type=int, default=12, help="tile copies that the top must hold")
    parser.add_argument("summaries", nargs="+", help="summary.txt of each mode and corner")
    arguments = parser.parse_args()

    try:
        pending = read_pending(arguments.pending)
        results = [judge(path, arguments.tiles) for path in arguments.summaries]
    except (OSError, ValueError) as error:
        print(f"flat timing: cannot judge: {error}")
        return 1

    misses = []
    for run, printed, run_misses in results:
        for name, value in printed:
            print(f"flat_{run}_{name} {value}")
        misses.extend(run_misses)

    runs = ", ".join(run for run, _, _ in results)
    if not misses:
        if PENDING_KEY in pending:
            print(f"{PENDING_KEY}: listed in {arguments.pending} but nothing fails; remove the row")
        print(f"flat timing PASS ({runs})")
        return 0
    for miss in misses:
        print(f"{PENDING_KEY} {miss}")
    if pending.get(PENDING_KEY):
        print(f"flat timing PENDING: {len(misses)} misses ({PENDING_KEY}: {pending[PENDING_KEY]})")
        return 0
    print(f"flat timing FAIL: {len(misses)} misses not pending ({runs})")
    return 1


if __name__ == "__main__":
    sys.exit(main())
