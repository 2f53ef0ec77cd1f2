#!/usr/bin/env python3
import argparse
import math
import os
import sys

# BARS
# The plan's clocking targets, in ps, all measured flat across both levels.
TILE_CLOCK_SPREAD_PS = 20.0
SKEW_PS = 120.0
INSERTION_PS = 640.0

SPREAD_KEY = "ntd_top_clock_spread"
SKEW_KEY = "ntd_top_skew"
INSERTION_KEY = "ntd_top_insertion"
SLEW_KEY = "ntd_top_clock_slew"

SLEW_KINDS = ["port", "buffer", "inverter", "clock_gate", "register", "memory", "tile_clock"]
PRINTED_SLEW_MISSES = 20


def finite(text, where):
    try:
        value = float(text)
    except ValueError:
        raise ValueError(f"{where}: {text} is not a number") from None
    if not math.isfinite(value):
        raise ValueError(f"{where}: {text}")
    return value


def read_skew(path):
    """Reads the timer's setup and hold skew, each less its uncertainty, with its pins."""
    with open(path) as handle:
        text = handle.read()
    skews = {}
    pins = []
    uncertainty = None
    for line in text.splitlines():
        words = line.split()
        if len(words) >= 4 and words[1:3] in (["source", "latency"], ["target", "latency"]):
            pins.append(words[3])
        elif len(words) == 3 and words[1:] == ["clock", "uncertainty"]:
            uncertainty = finite(words[0], path)
        elif len(words) == 3 and words[1] in ("setup", "hold") and words[2] == "skew" and uncertainty is not None:
            if len(pins) != 2:
                raise ValueError(f"{path}: {words[1]} skew without its two pins")
            skews[words[1]] = (finite(words[0], path) - uncertainty, pins[0], pins[1])
            uncertainty = None
            pins = []
    for check in ("setup", "hold"):
        if check not in skews:
            raise ValueError(f"{path}: no {check} skew")
    return skews


def sdc_clock_slew_limit(path):
    """The lowest set_max_transition -clock_path value in a constraints file."""
    limits = []
    with open(path) as handle:
        text = handle.read().replace("\\\n", " ")
    for number, line in enumerate(text.splitlines(), 1):
        words = line.split("#", 1)[0].split()
        if not words or words[0] != "set_max_transition" or "-clock_path" not in words:
            continue
        values = [word for word in words[1:] if not word.startswith("-")]
        if not values:
            raise ValueError(f"{path}:{number}: set_max_transition without a value")
        limits.append(finite(values[0], f"{path}:{number}"))
    if not limits:
        raise ValueError(f"{path}: no clock-path slew limit (set_max_transition -clock_path)")
    return min(limits)


def read_run(folder):
    """Reads one session's figures, tile clock pins and register clock pins."""
    summary = {}
    path = os.path.join(folder, "summary.txt")
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if len(words) == 2:
                summary[words[0]] = words[1]
    for name in ["mode", "corner", "tile_copies", "registers", "registers_any_edge"]:
        if name not in summary:
            raise ValueError(f"{path}: no {name}")

    tiles = {}
    registers = {}
    path = os.path.join(folder, "clock_arrivals.txt")
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            words = line.split()
            if len(words) != 5 or words[0] not in ("tile_clock", "register"):
                raise ValueError(f"{path}:{number}: unread line")
            where = f"{path}:{number}"
            arrival = (words[2], finite(words[3], where), finite(words[4], where))
            (tiles if words[0] == "tile_clock" else registers)[words[1]] = arrival

    if len(tiles) != int(summary["tile_copies"]) or not tiles:
        raise ValueError(f"{path}: {len(tiles)} tile clock pins for {summary['tile_copies']} tile copies")
    if len(registers) != int(summary["registers"]) or not registers:
        raise ValueError(f"{path}: {len(registers)} register clock pins, the session found {summary['registers']}")
    if summary["registers"] != summary["registers_any_edge"]:
        raise ValueError(f"{folder}: {summary['registers_any_edge']} registers, only "
                         f"{summary['registers']} on the rising edge of clk were measured")
    if not any(kind.startswith("fakeram") for kind, _, _ in registers.values()):
        raise ValueError(f"{path}: no SRAM clock pin among the registers")

    # The timer's own skew between registers that share a path, without
    # its uncertainty: with the clock gates taken as registers for the
    # record, and between registers and SRAMs alone for the bar.
    timer = read_skew(os.path.join(folder, "clock_skew.txt"))
    pairs = read_skew(os.path.join(folder, "clock_skew_registers.txt"))

    # Clock slew
    for name in ["clock_nets_walked", "clock_nets_timer"]:
        if name not in summary:
            raise ValueError(f"{folder}/summary.txt: no {name}")
    if summary["clock_nets_walked"] != summary["clock_nets_timer"]:
        raise ValueError(f"{folder}: the walk from clk met {summary['clock_nets_walked']} clock nets, "
                         f"the timer has {summary['clock_nets_timer']}")
    slews = []
    path = os.path.join(folder, "clock_slews.txt")
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            words = line.split()
            where = f"{path}:{number}"
            if len(words) != 5:
                raise ValueError(f"{where}: unread line")
            kind, pin, cell, slew, limit = words
            if kind == "other":
                raise ValueError(f"{where}: the clock reaches {pin} ({cell}), which is no buffer, "
                                 "inverter, clock gate or clock pin of a register")
            if kind not in SLEW_KINDS:
                raise ValueError(f"{where}: unread line")
            if limit == "none":
                raise ValueError(f"{where}: the timer checks no slew limit at {pin}")
            slews.append((kind, pin, finite(slew, where), finite(limit, where)))
    counts = {kind: 0 for kind in SLEW_KINDS}
    for kind, _, _, _ in slews:
        counts[kind] += 1
    if counts["port"] != 1:
        raise ValueError(f"{path}: {counts['port']} clock ports")
    if counts["tile_clock"] != int(summary["tile_copies"]):
        raise ValueError(f"{path}: {counts['tile_clock']} tile clock pins for {summary['tile_copies']} tile copies")
    if counts["register"] + counts["memory"] != int(summary["registers"]):
        raise ValueError(f"{path}: the walk reached {counts['register'] + counts['memory']} register clock pins, "
                         f"the session found {summary['registers']}")
    return summary, tiles, registers, timer, pairs, slews


def spread(values):
    return max(values) - min(values)


# FIGURES
# Skew is judged between registers and SRAMs that share a path, as the
# timer counts it with the clock gates' own checks set aside, and as the
# spread of late and of early arrival over every register and SRAM clock
# pin of both levels. The timer's count with the clock gates and the
# latest late arrival against the earliest early one, which credits no
# common path and pairs registers that share none, are for the record.
def figures_of(tiles, registers, timer, pairs):
    late = [late for _, late, _ in registers.values()]
    early = [early for _, _, early in registers.values()]
    tile_late = [late for pin, (_, late, _) in registers.items() if pin.startswith("u_tile_")]
    strip_late = [late for pin, (_, late, _) in registers.items() if not pin.startswith("u_tile_")]
    figures = {
        "tile_clock_spread_late_ps": spread([late for _, late, _ in tiles.values()]),
        "tile_clock_spread_early_ps": spread([early for _, _, early in tiles.values()]),
        "skew_late_ps": spread(late),
        "skew_early_ps": spread(early),
        "skew_tile_registers_late_ps": spread(tile_late) if tile_late else float("nan"),
        "skew_strip_registers_late_ps": spread(strip_late) if strip_late else float("nan"),
        "skew_timer_setup_ps": timer["setup"][0],
        "skew_timer_hold_ps": timer["hold"][0],
        "skew_pairs_setup_ps": abs(pairs["setup"][0]),
        "skew_pairs_hold_ps": abs(pairs["hold"][0]),
        "skew_bound_ps": max(late) - min(early),
        "insertion_max_ps": max(late),
        "insertion_min_ps": min(early),
        "mean_arrival_all_ps": sum(late) / len(late),
        "mean_arrival_strip_ps": sum(strip_late) / len(strip_late) if strip_late else float("nan"),
        "registers": len(registers),
    }
    misses = []
    for name in ["tile_clock_spread_late_ps", "tile_clock_spread_early_ps"]:
        if figures[name] > TILE_CLOCK_SPREAD_PS:
            misses.append((SPREAD_KEY, f"{name} {figures[name]:.2f} over {TILE_CLOCK_SPREAD_PS:.0f}"))
    for name in ["skew_late_ps", "skew_early_ps", "skew_pairs_setup_ps", "skew_pairs_hold_ps"]:
        if figures[name] > SKEW_PS:
            misses.append((SKEW_KEY, f"{name} {figures[name]:.2f} over {SKEW_PS:.0f}"))
    if figures["insertion_max_ps"] > INSERTION_PS:
        misses.append((INSERTION_KEY, f"insertion_max_ps {figures['insertion_max_ps']:.2f} over {INSERTION_PS:.0f}"))
    return figures, misses


# Flat timing reads the top's constraints alone, so a pin inside a tile is
# also held to the tile's own clock-path limit. A timer limit above the
# top's means that the constraints did not reach the pin.
def slew_figures(slews, top_limit, tile_limit):
    tiles = tuple(pin.rsplit("/", 1)[0] + "/" for kind, pin, _, _ in slews if kind == "tile_clock")
    over = []
    worst = None
    for _, pin, slew, limit in slews:
        if limit > top_limit:
            raise ValueError(f"the timer holds {pin} to {limit:.2f} ps, above the top constraints' "
                             f"clock-path limit of {top_limit:.2f} ps")
        bar = min(limit, tile_limit) if pin.startswith(tiles) else limit
        if worst is None or bar - slew < worst[0]:
            worst = (bar - slew, pin, slew, bar)
        if slew > bar:
            over.append((slew - bar, pin, slew, bar))
    over.sort(reverse=True)

    _, pin, slew, bar = worst
    figures = {
        "slew_pins": len(slews),
        "slew_pins_over": len(over),
        "slew_worst_ps": slew,
        "slew_worst_limit_ps": bar,
        "slew_worst_pin": pin,
    }
    misses = []
    if over:
        misses.append((SLEW_KEY, f"{len(over)} clock pins over their slew limit, worst {pin} {slew:.2f} over {bar:.2f}"))
    lines = [f"  {pin} {slew:.2f} over {bar:.2f}" for _, pin, slew, bar in over[:PRINTED_SLEW_MISSES]]
    if len(over) > PRINTED_SLEW_MISSES:
        lines.append(f"  and {len(over) - PRINTED_SLEW_MISSES} more")
    return figures, misses, lines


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


def main():
    parser = argparse.ArgumentParser(description="Judge the clock's spread, skew, insertion delay and slew, flat.")
    parser.add_argument("--pending", required=True, help="the pending list, one row a line: key, reason and figure")
    parser.add_argument("--sdc", required=True, help="the top's constraints, with the clock-path slew limit")
    parser.add_argument("--tile-sdc", required=True, help="the tile's constraints, with its clock-path slew limit")
    parser.add_argument("runs", nargs="+", help="a flat timing session's folder for each mode and corner")
    arguments = parser.parse_args()

    try:
        pending = read_pending(arguments.pending)
        top_limit = sdc_clock_slew_limit(arguments.sdc)
        tile_limit = sdc_clock_slew_limit(arguments.tile_sdc)
        results = []
        for folder in arguments.runs:
            summary, tiles, registers, timer, pairs, slews = read_run(folder)
            figures, misses = figures_of(tiles, registers, timer, pairs)
            slew, slew_misses, slew_lines = slew_figures(slews, top_limit, tile_limit)
            figures.update(slew)
            figures["skew_pairs_setup_pins"] = " ".join(pairs["setup"][1:])
            figures["skew_pairs_hold_pins"] = " ".join(pairs["hold"][1:])
            results.append((f"{summary['mode']}_{summary['corner']}", figures, misses + slew_misses, slew_lines))
    except (OSError, ValueError) as error:
        print(f"clocks: cannot judge: {error}")
        return 1

    failed = 0
    listed = 0
    faulted = set()
    for run, figures, misses, slew_lines in results:
        for name, value in figures.items():
            if isinstance(value, float):
                value = f"{value:.2f}"
            print(f"clock_{run}_{name} {value}")
        for key, figure in misses:
            faulted.add(key)
            if pending.get(key):
                listed += 1
                print(f"{key} {run}: {figure} (pending: {pending[key]})")
            else:
                failed += 1
                print(f"{key} {run}: {figure} FAIL")
        for line in slew_lines:
            print(line)

    for key in [SPREAD_KEY, SKEW_KEY, INSERTION_KEY, SLEW_KEY]:
        if key in pending and key not in faulted:
            print(f"{key}: listed in {arguments.pending} but nothing fails; remove the row")

    names = ", ".join(run for run, _, _, _ in results)
    if failed:
        print(f"clocks FAIL: {failed} misses not pending ({names})")
        return 1
    print(f"clocks PASS: {listed} pending misses ({names})")
    return 0


if __name__ == "__main__":
    sys.exit(main())
