#!/usr/bin/env python3
import argparse
import re
import sys

# TARGETS
TILE_UTILIZATION = (61.0, 71.0)          # percent, planned 66
STRIP_UTILIZATION = (55.0, 65.0)         # percent, planned 60
TILE_ASPECT = (1.9, 2.1)                 # width over height, planned 2
CHANNEL_UM = 8.0
GRID_UM = 0.2                            # allowed snapping of channel widths
SRAM_KEEP_OUT_UM = 2.0                   # no cell this close to an SRAM pin edge
TILE_NORTHBOUND = ("row_in_", "tex_in_", "rst_in_n")
TILE_SOUTHBOUND_OUT = ("res_out_",)
PAIRS = (("row_in_", "row_out_"), ("tex_in_", "tex_out_"), ("rst_in_n", "rst_out_n"), ("res_out_", "res_in_"))
NON_CELLS = ("TAPCELL", "FILLER", "DECAP", "FILLCELL")
SUPPLIES = ("VDD", "VSS")
SEQUENTIAL = re.compile(r"^(DFF|SDF|DHL|DLL|ASYNC|ICG)")
SCAN_FLOP = re.compile(r"^SDF")


def read_lef(paths):
    masters = {}
    for path in paths:
        name = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    name = words[1]
                    masters[name] = {"size": (0.0, 0.0), "class": ""}
                elif name and words[0] == "CLASS":
                    masters[name]["class"] = " ".join(words[1:]).rstrip(" ;")
                elif name and words[0] == "SIZE":
                    masters[name]["size"] = (float(words[1]), float(words[3]))
                elif name and words[0] == "END" and len(words) > 1 and words[1] == name:
                    name = None
    return masters


def read_def(path):
    text = open(path).read()
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [float(v) / units for v in re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups()]

    components = []
    section = re.search(r"\nCOMPONENTS \d+ ;(.*?)\nEND COMPONENTS", text, re.S)
    for entry in section.group(1).split(";"):
        match = re.search(r"-\s+(\S+)\s+(\S+).*?\+\s+(PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", entry, re.S)
        if match:
            name, master, _, x, y, orient = match.groups()
            components.append({"name": name, "master": master, "x": float(x) / units, "y": float(y) / units, "orient": orient})
        elif re.search(r"-\s+\S+\s+\S+", entry):
            name = entry.split()[1]
            components.append({"name": name, "master": entry.split()[2], "x": None, "y": None, "orient": None})

    pins = {}
    section = re.search(r"\nPINS \d+ ;(.*?)\nEND PINS", text, re.S)
    for entry in section.group(1).split(";\n"):
        match = re.search(r"-\s+(\S+)", entry)
        if not match:
            continue
        layer = re.search(r"LAYER\s+(\S+)", entry)
        place = re.search(r"(PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", entry)
        if layer and place:
            pins[match.group(1)] = {"layer": layer.group(1), "x": float(place.group(2)) / units, "y": float(place.group(3)) / units}
        else:
            pins[match.group(1)] = None
    return die, components, pins


class Report:
    def __init__(self):
        self.faults = []

    def check(self, good, text):
        print(("pass  " if good else "FAIL  ") + text)
        if not good:
            self.faults.append(text)


def cell_area(components, masters, region=None):
    area = 0.0
    for comp in components:
        master = masters.get(comp["master"])
        if master is None or master["class"].startswith("BLOCK"):
            continue
        if any(word in comp["master"].upper() for word in NON_CELLS):
            continue
        if region and comp["x"] is not None:
            x0, y0, x1, y1 = region
            if not (x0 <= comp["x"] < x1 and y0 <= comp["y"] < y1):
                continue
        width, height = master["size"]
        area += width * height
    return area


def edge_of(pin, die):
    x0, y0, x1, y1 = die
    tolerance = 0.5
    if abs(pin["y"] - y0) < tolerance:
        return "south"
    if abs(pin["y"] - y1) < tolerance:
        return "north"
    if abs(pin["x"] - x0) < tolerance:
        return "west"
    if abs(pin["x"] - x1) < tolerance:
        return "east"
    return "inside"


def check_common(report, components, masters):
    unplaced = [c["name"] for c in components if c["x"] is None]
    report.check(not unplaced, f"every instance placed ({len(unplaced)} unplaced)")
    unknown = sorted({c["master"] for c in components if c["master"] not in masters})
    report.check(not unknown, f"every master known to the LEF files ({', '.join(unknown[:5]) or 'all known'})")

    flops = [c for c in components if SEQUENTIAL.match(c["master"]) and not c["master"].startswith("ICG")]
    plain = [c["name"] for c in flops if not SCAN_FLOP.match(c["master"])]
    report.check(flops and not plain, f"every flip-flop is a scan flip-flop ({len(flops)} flops, {len(plain)} plain)")


def check_tile(report, die, components, pins, masters):
    x0, y0, x1, y1 = die
    width, height = x1 - x0, y1 - y0
    aspect = width / height
    report.check(TILE_ASPECT[0] <= aspect <= TILE_ASPECT[1], f"tile aspect {aspect:.3f} ({width:.2f} x {height:.2f} um)")

    utilization = 100.0 * cell_area(components, masters) / (width * height)
    report.check(TILE_UTILIZATION[0] <= utilization <= TILE_UTILIZATION[1], f"tile utilization {utilization:.1f}% of the die")

    missing = [name for name, pin in pins.items() if pin is None]
    report.check(not missing, f"every pin placed ({len(missing)} unplaced)")
    placed = {name: pin for name, pin in pins.items() if pin is not None}
    for name, pin in placed.items():
        if name.startswith(TILE_NORTHBOUND + TILE_SOUTHBOUND_OUT + ("scan_", "clk")):
            wanted = "south"
        elif name.startswith(("row_out_", "tex_out_", "rst_out_n", "res_in_")):
            wanted = "north"
        else:
            continue
        if edge_of(pin, die) != wanted or (name.startswith(("row_", "tex_", "res_", "rst_")) and pin["layer"] != "M5"):
            report.check(False, f"pin {name} on {edge_of(pin, die)} edge, {pin['layer']} (wanted {wanted}, M5)")

    signals = [name for name in placed if name not in SUPPLIES]
    report.check(all(edge_of(placed[name], die) in ("north", "south") for name in signals), "signal pins only on the north and south edges")

    mismatched = []
    for south, north in PAIRS:
        for name, pin in placed.items():
            if not name.startswith(south):
                continue
            partner = north + name[len(south):]
            other = placed.get(partner)
            if other is None or abs(other["x"] - pin["x"]) > 0.001:
                mismatched.append(name)
    report.check(not mismatched, f"every output at its input's x ({len(mismatched)} mismatched{': ' + mismatched[0] if mismatched else ''})")

    clock = placed.get("clk")
    middle = (x0 + x1) / 2.0
    report.check(clock is not None and abs(clock["x"] - middle) < 0.05 * width, "clk at the middle of the south edge")


def check_top(report, die, components, pins, masters, notch):
    x0, y0, x1, y1 = die
    tiles = [c for c in components if c["master"] == "ntd_tile"]
    report.check(len(tiles) == 12, f"twelve tiles ({len(tiles)})")
    report.check(all(c["orient"] == "N" for c in tiles), "every tile in R0")

    tile_width, tile_height = masters["ntd_tile"]["size"]
    columns = sorted({round(c["x"], 3) for c in tiles})
    report.check(len(columns) == 4, f"four tile columns ({len(columns)})")
    heights = [sum(1 for c in tiles if round(c["x"], 3) == column) for column in columns]
    report.check(heights == [4, 4, 2, 2], f"column heights west to east {heights} (wanted [4, 4, 2, 2])")
    gaps = [columns[i + 1] - columns[i] - tile_width for i in range(len(columns) - 1)]
    report.check(all(abs(g - CHANNEL_UM) <= GRID_UM for g in gaps), f"vertical channels {', '.join(f'{g:.2f}' for g in gaps)} um")
    for column in columns:
        rows = sorted(c["y"] for c in tiles if round(c["x"], 3) == column)
        gaps = [rows[i + 1] - rows[i] - tile_height for i in range(len(rows) - 1)]
        report.check(all(abs(g - CHANNEL_UM) <= GRID_UM for g in gaps), f"channels between tiles at x={column:.2f}: {', '.join(f'{g:.2f}' for g in gaps) or 'none'} um")
    strip_top = min(c["y"] for c in tiles) - CHANNEL_UM

    srams = [c for c in components if c["master"].startswith(("fakeram_256x64", "fakeram7_64x256"))]
    counts = (sum(1 for c in srams if c["master"] == "fakeram_256x64"), sum(1 for c in srams if c["master"] == "fakeram7_64x256"))
    report.check(counts == (6, 2), f"six latent and two weight SRAMs ({counts[0]}, {counts[1]})")
    report.check(all(c["orient"] in ("N", "FN") for c in srams), "every SRAM in R0 or MY")
    report.check(all(c["y"] + masters[c["master"]]["size"][1] <= strip_top + 0.01 for c in srams), "every SRAM in the south strip")

    crowded = []
    cells = [c for c in components if masters.get(c["master"], {}).get("class", "").startswith("CORE")]
    for sram in srams:
        width, height = masters[sram["master"]]["size"]
        # Pins are on the macro's west edge, which MY turns to the east
        pin_x = sram["x"] if sram["orient"] == "N" else sram["x"] + width
        for cell in cells:
            if sram["y"] <= cell["y"] <= sram["y"] + height and abs(cell["x"] - pin_x) < SRAM_KEEP_OUT_UM and \
                    (cell["x"] < pin_x if sram["orient"] == "N" else cell["x"] >= pin_x):
                crowded.append(cell["name"])
    report.check(not crowded, f"keep-out on SRAM pin edges ({len(crowded)} cells inside)")

    strip_area = (x1 - x0) * (strip_top - y0)
    macro_area = sum(masters[c["master"]]["size"][0] * masters[c["master"]]["size"][1] for c in srams)
    strip_cells = cell_area(components, masters, (x0, y0, x1, strip_top))
    utilization = 100.0 * strip_cells / (strip_area - macro_area)
    report.check(STRIP_UTILIZATION[0] <= utilization <= STRIP_UTILIZATION[1], f"strip utilization {utilization:.1f}% of its free area")

    if notch:
        nx0, ny0 = notch
        inside = [c["name"] for c in components if c["x"] is not None and c["x"] >= nx0 + 0.01 and c["y"] >= ny0 + 0.01]
        report.check(not inside, f"nothing placed in the notch ({len(inside)} instances)")

    placed = {name: pin for name, pin in pins.items() if pin is not None}
    report.check(len(placed) == len(pins), f"every pin placed ({len(pins) - len(placed)} unplaced)")
    for name, pin in placed.items():
        if name.startswith(("req_", "fill_")):
            good = pin["layer"] == "M7" and (notch is None or abs(pin["y"] - notch[1]) < 1.0 and pin["x"] >= notch[0])
            if not good:
                report.check(False, f"pin {name} at ({pin['x']:.2f}, {pin['y']:.2f}) on {pin['layer']}, not on the notch edge on M7")
        elif name.startswith(("res_", "clk", "rst_n", "scan_")):
            if edge_of(pin, die) != "south":
                report.check(False, f"pin {name} on the {edge_of(pin, die)} edge, not the south edge")
    report.check(True, "pin sides checked")


def check_layers(report, scripts, top_layer):
    text = "".join(open(path).read() for path in scripts)
    found = re.findall(r"set_routing_layers\s+.*?-signal\s+\S+-(\S+)", text)
    report.check(found and all(layer == top_layer for layer in found), f"signal routing up to {top_layer} in the flow ({', '.join(found) or 'not set'})")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", choices=("tile", "top"), required=True)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--scripts", nargs="*", default=[])
    parser.add_argument("--notch", nargs=2, type=float, help="south-west corner of the notch in um")
    args = parser.parse_args()

    masters = read_lef(args.lef)
    die, components, pins = read_def(args.def_file)
    report = Report()
    check_common(report, components, masters)
    if args.level == "tile":
        check_tile(report, die, components, pins, masters)
        top_layer = "M6"
    else:
        check_top(report, die, components, pins, masters, args.notch)
        top_layer = "M7"
    if args.scripts:
        check_layers(report, args.scripts, top_layer)

    print(f"floorplan check {args.level}: {len(report.faults)} failed")
    sys.exit(1 if report.faults else 0)


if __name__ == "__main__":
    main()
