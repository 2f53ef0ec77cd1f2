#!/usr/bin/env python3
import argparse
import re
import sys

from layout_reader import LayoutError, area_of, check_masters, is_macro, is_spacer, is_tap, read_def, read_lef

# TARGETS
SLVT_SHARE_PCT = 25.0                     # of cells, at most
HOLD_AREA_PCT = 7.0                       # of cell area, below

# The router's hold repair names each buffer it inserts hold<N>, and keeps
# the name when a later repair resizes it. The kit's own hold cells (HB*)
# count too, wherever they come from.
HOLD_NAME = re.compile(r"^hold\d+$")
HOLD_MASTER = re.compile(r"^HB\d+x")
SLVT_SUFFIX = "_SL"


def main():
    parser = argparse.ArgumentParser(description="SLVT share and hold-buffer area of one level's own standard cells.")
    parser.add_argument("--def", dest="def_file", required=True, help="final DEF of the level")
    parser.add_argument("--lef", nargs="+", required=True)
    arguments = parser.parse_args()

    try:
        masters, _ = read_lef(arguments.lef)
        layout = read_def(arguments.def_file)
        check_masters(layout, masters)
    except LayoutError as error:
        print(f"FAIL cell mix cannot be measured: {error}")
        return 1

    # CELLS
    # Tiles and SRAMs are macros and are left to their own runs. Fillers,
    # decaps and taps carry no logic and are not counted.
    cells = slvt = 0
    cell_area = slvt_area = 0.0
    hold = 0
    hold_area = 0.0
    for component in layout.components:
        master = masters[component["master"]]
        if is_macro(master) or is_spacer(master) or is_tap(master):
            continue
        area = area_of(master)
        cells += 1
        cell_area += area
        if component["master"].endswith(SLVT_SUFFIX):
            slvt += 1
            slvt_area += area
        if HOLD_NAME.match(component["name"]) or HOLD_MASTER.match(component["master"]):
            hold += 1
            hold_area += area
    if not cells:
        print(f"FAIL cell mix cannot be measured: {arguments.def_file} holds no standard cell")
        return 1

    slvt_share = 100.0 * slvt / cells
    hold_share = 100.0 * hold_area / cell_area
    print(f"design {layout.design}")
    print(f"cells {cells}")
    print(f"cell_area_um2 {cell_area:.2f}")
    print(f"slvt_cells {slvt}")
    print(f"slvt_share_pct {slvt_share:.2f}")
    print(f"slvt_area_share_pct {100.0 * slvt_area / cell_area:.2f}")
    print(f"hold_buffers {hold}")
    print(f"hold_buffer_area_um2 {hold_area:.2f}")
    print(f"hold_buffer_area_pct {hold_share:.2f}")

    slvt_good = slvt_share <= SLVT_SHARE_PCT
    hold_good = hold_share < HOLD_AREA_PCT
    print(f"{'PASS' if slvt_good else 'FAIL'} SLVT share {slvt_share:.1f}% of {cells} cells (at most {SLVT_SHARE_PCT:.0f}%)")
    print(f"{'PASS' if hold_good else 'FAIL'} hold buffers {hold_share:.2f}% of cell area (below {HOLD_AREA_PCT:.0f}%)")
    return 0 if slvt_good and hold_good else 1


if __name__ == "__main__":
    sys.exit(main())
