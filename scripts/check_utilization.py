#!/usr/bin/env python3
import argparse
import sys

from layout_reader import LayoutError, area_of, check_masters, is_macro, is_spacer, read_def, read_lef, row_area

# TARGETS
# The planned figures, held within the band that the floorplan check uses at placement.
PLANNED = {"tile": 66.0, "strip": 60.0}   # percent
BAND = 5.0                                # percent either way
SPARE_PREFIX = "spare_"                   # spare cells, judged apart


def standard_cells(layout, masters):
    """Placed standard cells with their area in square microns: taps count, fillers and decaps do not."""
    cells = []
    for component in layout.components:
        master = masters[component["master"]]
        if is_macro(master) or is_spacer(master):
            continue
        if component["x"] is None:
            raise LayoutError(f"{layout.path}: {component['name']} is not placed")
        cells.append((component, area_of(master)))
    return cells


# TILE
def measure_tile(path, masters, sites):
    layout = read_def(path)
    check_masters(layout, masters)
    core = row_area(layout, sites)
    if core <= 0:
        raise LayoutError(f"{path}: no rows")
    cells = standard_cells(layout, masters)
    cell_area = sum(area for _, area in cells)
    spare_area = sum(area for component, area in cells if component["name"].startswith(SPARE_PREFIX))
    return {
        "core_area_um2": core,
        "cell_area_um2": cell_area,
        "spare_area_um2": spare_area,
        "utilization_pct": 100.0 * (cell_area - spare_area) / core,
        "utilization_with_spares_pct": 100.0 * cell_area / core,
    }


# TOP
def strip_bounds(layout, masters, sites, tile):
    """Core box, the top of the strip and the bottom of the lowest tile row, in database units."""
    tiles = [component for component in layout.components if component["master"] == tile]
    if not tiles:
        raise LayoutError(f"{layout.path}: no {tile} instance")
    if any(component["y"] is None for component in tiles):
        raise LayoutError(f"{layout.path}: a tile is not placed")
    height = round(masters[tile]["size"][1] * layout.units)
    gaps = []
    columns = {}
    for component in tiles:
        columns.setdefault(component["x"], []).append(component["y"])
    for rows in columns.values():
        rows.sort()
        gaps += [upper - lower - height for lower, upper in zip(rows, rows[1:])]
    if not gaps:
        raise LayoutError(f"{layout.path}: no column holds two tiles, so the channel width is unknown")

    # The channel under the tiles is as wide as those between tile rows.
    channel = min(gaps)
    lowest = min(component["y"] for component in tiles)
    if not layout.rows:
        raise LayoutError(f"{layout.path}: no rows")
    left = min(row["x"] for row in layout.rows)
    for row in layout.rows:
        if row["site"] not in sites:
            raise LayoutError(f"{layout.path}: site {row['site']} is in no LEF file given")
    right = max(row["x"] + (row["count"] - 1) * row["step"] + round(sites[row["site"]][0] * layout.units) for row in layout.rows)
    bottom = min(row["y"] for row in layout.rows)
    return (left, bottom, right), lowest - channel, lowest


def measure_top(path, masters, sites, tile):
    layout = read_def(path)
    check_masters(layout, masters)
    units = layout.units
    (left, bottom, right), strip_top, lowest = strip_bounds(layout, masters, sites, tile)

    sram_area = 0.0
    for component in layout.components:
        master = masters[component["master"]]
        if not is_macro(master) or component["master"] == tile:
            continue
        if component["y"] is None:
            raise LayoutError(f"{path}: {component['name']} is not placed")
        width, height = master["size"]
        inside = min(component["y"] + height * units, strip_top) - max(component["y"], bottom)
        sram_area += width * max(inside, 0) / units

    strip_cells = 0.0
    strip_spares = 0.0
    channel_cells = 0.0
    channel_spares = 0.0
    for component, area in standard_cells(layout, masters):
        middle = component["y"] + masters[component["master"]]["size"][1] * units / 2
        spare = component["name"].startswith(SPARE_PREFIX)
        if middle < strip_top:
            strip_cells += area
            strip_spares += area if spare else 0.0
        elif middle < lowest:
            channel_cells += area
            channel_spares += area if spare else 0.0

    width = (right - left) / units
    strip_area = width * (strip_top - bottom) / units
    channel_area = width * (lowest - strip_top) / units
    return {
        "strip_top_um": strip_top / units,
        "channel_um": (lowest - strip_top) / units,
        "strip_area_um2": strip_area,
        "sram_area_um2": sram_area,
        "cell_area_um2": strip_cells,
        "spare_area_um2": strip_spares,
        "utilization_pct": 100.0 * (strip_cells - strip_spares) / (strip_area - sram_area),
        "utilization_with_spares_pct": 100.0 * strip_cells / (strip_area - sram_area),
        "channel_cell_area_um2": channel_cells,
        "channel_spare_area_um2": channel_spares,
        "channel_utilization_pct": 100.0 * (channel_cells - channel_spares) / channel_area,
        "channel_utilization_with_spares_pct": 100.0 * channel_cells / channel_area,
    }


def main():
    parser = argparse.ArgumentParser(description="Utilization of the tile and of the top's strip, from placed standard cells.")
    parser.add_argument("--level", choices=("tile", "top"), required=True)
    parser.add_argument("--place", required=True, help="placed DEF, which is judged")
    parser.add_argument("--final", help="final DEF, which is reported only")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--tile", default="ntd_tile", help="master name of the tile")
    arguments = parser.parse_args()

    area = "tile" if arguments.level == "tile" else "strip"
    low, high = PLANNED[area] - BAND, PLANNED[area] + BAND
    try:
        masters, sites = read_lef(arguments.lef)
        if arguments.level == "top" and arguments.tile not in masters:
            raise LayoutError(f"no LEF file given holds {arguments.tile}")
        paths = [("place", arguments.place)] + ([("final", arguments.final)] if arguments.final else [])
        stages = []
        for stage, path in paths:
            if arguments.level == "tile":
                stages.append((stage, measure_tile(path, masters, sites)))
            else:
                stages.append((stage, measure_top(path, masters, sites, arguments.tile)))
    except LayoutError as error:
        print(f"FAIL {area} utilization cannot be measured: {error}")
        return 1

    print(f"level {arguments.level}")
    for key in ("core_area_um2", "strip_top_um", "channel_um", "strip_area_um2", "sram_area_um2"):
        if key in stages[0][1]:
            print(f"{key} {stages[0][1][key]:.2f}")
    for stage, figures in stages:
        for key in ("cell_area_um2", "spare_area_um2", "utilization_pct", "utilization_with_spares_pct",
                    "channel_cell_area_um2", "channel_spare_area_um2", "channel_utilization_pct",
                    "channel_utilization_with_spares_pct"):
            if key in figures:
                print(f"{stage}_{key} {figures[key]:.2f}")

    utilization = stages[0][1]["utilization_pct"]
    good = low <= utilization <= high
    print(f"{'PASS' if good else 'FAIL'} {area} utilization {utilization:.1f}% at placement without spares, "
          f"{stages[0][1]['utilization_with_spares_pct']:.1f}% with them (planned {PLANNED[area]:.0f}%, band {low:.0f} to {high:.0f}%)")
    return 0 if good else 1


if __name__ == "__main__":
    sys.exit(main())
