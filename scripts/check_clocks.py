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


def finite(text, where):
    try:
        value = float(text)
    except ValueError:
        raise ValueError(f"{where}: {text} is not a number") from None
    if not math.isfinite(value):
        raise ValueError(f"{where}: {text}")
    return value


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
    # its uncertainty, for the record only.
    path = os.path.join(folder, "clock_skew.txt")
    with open(path) as handle:
        text = handle.read()
    timer = {}
    uncertainty = None
    for line in text.splitlines():
        words = line.split()
        if len(words) == 3 and words[1:] == ["clock", "uncertainty"]:
            uncertainty = finite(words[0], path)
        elif len(words) == 3 and words[1] in ("setup", "hold") and words[2] == "skew" and uncertainty is not None:
            timer[words[1]] = finite(words[0], path) - uncertainty
            uncertainty = None
    for check in ("setup", "hold"):
        if check not in timer:
            raise ValueError(f"{path}: no {check} skew")
    return summary, tiles, registers, timer


def spread(values):
    return max(values) - min(values)


# FIGURES
# Skew is judged as the spread of clock arrival over every register clock
# pin of both levels, SRAMs included, late and early arrivals apart. It
# bounds the skew between any two registers that share a path. The
# timer's pair skew and the latest late arrival against the earliest
# early one are printed for the record: both count the 5% derates, and
# the timer also takes clock gates as registers.
def figures_of(tiles, registers, timer):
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
        "skew_timer_setup_ps": timer["setup"],
        "skew_timer_hold_ps": timer["hold"],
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
    for name in ["skew_late_ps", "skew_early_ps"]:
        if figures[name] > SKEW_PS:
            misses.append((SKEW_KEY, f"{name} {figures[name]:.2f} over {SKEW_PS:.0f}"))
    if figures["insertion_max_ps"] > INSERTION_PS:
        misses.append((INSERTION_KEY, f"insertion_max_ps {figures['insertion_max_ps']:.2f} over {INSERTION_PS:.0f}"))
    return figures, misses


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
    parser = argparse.ArgumentParser(description="Judge the clock's spread, skew and insertion delay, flat.")
    parser.add_argument("--pending", required=True, help="the pending list, one row a line: key, reason and figure")
    parser.add_argument("runs", nargs="+", help="a flat timing session's folder for each mode and corner")
    arguments = parser.parse_args()

    try:
        pending = read_pending(arguments.pending)
        runs = [read_run(folder) for folder in arguments.runs]
    except (OSError, ValueError) as error:
        print(f"clocks: cannot judge: {error}")
        return 1

    failed = 0
    listed = 0
    faulted = set()
    for summary, tiles, registers, timer in runs:
        run = f"{summary['mode']}_{summary['corner']}"
        figures, misses = figures_of(tiles, registers, timer)
        for name, value in figures.items():
            text = str(value) if isinstance(value, int) else f"{value:.2f}"
            print(f"clock_{run}_{name} {text}")
        for key, figure in misses:
            faulted.add(key)
            if pending.get(key):
                listed += 1
                print(f"{key} {run}: {figure} (pending: {pending[key]})")
            else:
                failed += 1
                print(f"{key} {run}: {figure} FAIL")

    for key in [SPREAD_KEY, SKEW_KEY, INSERTION_KEY]:
        if key in pending and key not in faulted:
            print(f"{key}: listed in {arguments.pending} but nothing fails; remove the row")

    names = ", ".join(f"{summary['mode']}_{summary['corner']}" for summary, _, _, _ in runs)
    if failed:
        print(f"clocks FAIL: {failed} misses not pending ({names})")
        return 1
    print(f"clocks PASS: {listed} pending misses ({names})")
    return 0


if __name__ == "__main__":
    sys.exit(main())
