ORIENTATIONS = ("N", "S", "E", "W", "FN", "FS", "FE", "FW")
WIRING_KINDS = ("ROUTED", "FIXED", "COVER", "NOSHIELD")


class LayoutError(Exception):
    pass


def number(text, where):
    try:
        return float(text)
    except ValueError:
        raise LayoutError(f"{where}: '{text}' is not a number") from None


def integer(text, where):
    try:
        return int(text)
    except ValueError:
        raise LayoutError(f"{where}: '{text}' is not an integer") from None


# LEF
def read_lef(paths):
    masters = {}
    sites = {}
    for path in paths:
        try:
            handle = open(path)
        except OSError as error:
            raise LayoutError(f"cannot read {path}: {error.strerror}") from None
        with handle:
            read_lef_lines(path, handle, masters, sites)
    return masters, sites


def read_lef_lines(path, handle, masters, sites):
    macro = None
    site = None
    pin = None
    layer = None
    in_obstruction = False
    in_definitions = False
    found = 0
    for line_number, line in enumerate(handle, 1):
        where = f"{path}:{line_number}"
        words = line.split("#")[0].replace(";", " ").split()
        if not words:
            continue
        key = words[0]

        if site is not None:
            if key == "SIZE":
                if len(words) < 4:
                    raise LayoutError(f"{where}: short SIZE line")
                sites[site] = (number(words[1], where), number(words[3], where))
            elif key == "END" and words[1:2] == [site]:
                site = None
            continue

        if in_definitions:
            in_definitions = not (key == "END" and words[1:2] == ["PROPERTYDEFINITIONS"])
            continue

        if macro is None:
            if key == "PROPERTYDEFINITIONS":
                in_definitions = True
            elif key == "MACRO":
                if len(words) < 2:
                    raise LayoutError(f"{where}: MACRO without a name")
                macro = {"name": words[1], "class": "", "size": None, "pins": {}}
                masters[words[1]] = macro
                found += 1
            elif key == "SITE" and len(words) > 1:
                site = words[1]
            continue

        if pin is not None:
            if key == "LAYER":
                layer = words[1]
            elif key == "RECT":
                values = [number(word, where) for word in words[1:] if word != "MASK"][-4:]
                if len(values) != 4 or layer is None:
                    raise LayoutError(f"{where}: pin shape of {pin} cannot be read")
                x0, y0, x1, y1 = values
                macro["pins"][pin].append((layer, min(x0, x1), min(y0, y1), max(x0, x1), max(y0, y1)))
            elif key == "END" and words[1:2] == [pin]:
                pin = None
            continue

        if in_obstruction:
            if key == "END" and len(words) == 1:
                in_obstruction = False
            continue

        if key == "CLASS":
            macro["class"] = " ".join(words[1:])
        elif key == "SIZE":
            if len(words) < 4:
                raise LayoutError(f"{where}: short SIZE line")
            macro["size"] = (number(words[1], where), number(words[3], where))
        elif key == "PIN":
            pin = words[1]
            layer = None
            macro["pins"][pin] = []
        elif key == "OBS":
            in_obstruction = True
        elif key == "END" and words[1:2] == [macro["name"]]:
            if macro["size"] is None:
                raise LayoutError(f"{where}: macro {macro['name']} has no SIZE")
            macro = None

    if macro is not None or pin is not None:
        raise LayoutError(f"{path}: ends inside a macro")
    if not found:
        raise LayoutError(f"{path}: no MACRO")


# MASTER CLASSES
# Fillers and decaps are the kit's spacer class, taps its well-tap class.
def is_macro(master):
    return master["class"].startswith(("BLOCK", "PAD", "RING", "COVER"))


def is_spacer(master):
    return master["class"].startswith("CORE SPACER") or master["name"].startswith(("FILLER", "DECAP"))


def is_tap(master):
    return master["class"].startswith("CORE WELLTAP") or master["name"].startswith("TAPCELL")


def area_of(master):
    width, height = master["size"]
    return width * height


# DEF
class Layout:
    def __init__(self, path):
        self.path = path
        self.design = None
        self.units = None
        self.die = None
        self.rows = []
        self.components = []
        self.special_nets = set()
        self.sections = set()


def entries_of(path, lines, section):
    """Yields each '- ...;' entry of a section as one string."""
    parts = []
    for line_number, line in lines:
        text = line.strip()
        if text.startswith("END " + section):
            if parts:
                raise LayoutError(f"{path}:{line_number}: {section} ends inside an entry")
            return
        if not text or text.startswith("#"):
            continue
        if not parts and not text.startswith("-"):
            raise LayoutError(f"{path}:{line_number}: cannot parse '{text[:60]}' in {section}")
        parts.append(text)
        if text.endswith(";"):
            yield line_number, " ".join(parts)
            parts = []
    raise LayoutError(f"{path}: {section} has no END")


def component_of(entry, where):
    words = entry.split()
    if len(words) < 4:
        raise LayoutError(f"{where}: cannot parse component '{entry[:60]}'")
    component = {"name": words[1], "master": words[2], "x": None, "y": None, "orient": None}
    for index, word in enumerate(words):
        if word in ("PLACED", "FIXED", "COVER") and words[index - 1] == "+":
            if len(words) < index + 6 or words[index + 1] != "(" or words[index + 4] != ")" or words[index + 5] not in ORIENTATIONS:
                raise LayoutError(f"{where}: cannot parse the placement of {words[1]}")
            component["x"] = integer(words[index + 2], where)
            component["y"] = integer(words[index + 3], where)
            component["orient"] = words[index + 5]
            break
    return component


def read_def(path, on_net=None, sections=("COMPONENTS",)):
    """Reads a DEF file. Each net entry goes to on_net(layout, name, entry, where) when given."""
    layout = Layout(path)
    try:
        handle = open(path)
    except OSError as error:
        raise LayoutError(f"cannot read {path}: {error.strerror}") from None
    with handle:
        lines = enumerate(handle, 1)
        for line_number, line in lines:
            words = line.split()
            if not words:
                continue
            where = f"{path}:{line_number}"
            key = words[0]
            if key == "DESIGN":
                layout.design = words[1]
            elif key == "UNITS" and words[1:3] == ["DISTANCE", "MICRONS"]:
                layout.units = integer(words[3], where)
            elif key == "DIEAREA":
                values = [integer(word, where) for word in words[1:] if word not in ("(", ")", ";")]
                if len(values) != 4:
                    raise LayoutError(f"{where}: only a rectangular DIEAREA is read")
                layout.die = tuple(values)
            elif key == "ROW":
                if len(words) < 11 or words[6] != "DO" or words[8] != "BY" or (len(words) > 12 and words[10] != "STEP"):
                    raise LayoutError(f"{where}: cannot parse ROW")
                across, up = integer(words[7], where), integer(words[9], where)
                step_x, step_y = (integer(words[11], where), integer(words[12], where)) if words[10] == "STEP" else (0, 0)
                for index in range(up):
                    layout.rows.append({"site": words[2], "x": integer(words[3], where), "y": integer(words[4], where) + index * step_y,
                                        "count": across, "step": step_x})
            elif key in ("COMPONENTS", "PINS", "NETS", "SPECIALNETS") and len(words) >= 2:
                layout.sections.add(key)
                expected = integer(words[1], where)
                count = 0
                for entry_line, entry in entries_of(path, lines, key):
                    count += 1
                    where = f"{path}:{entry_line}"
                    if key == "COMPONENTS":
                        layout.components.append(component_of(entry, where))
                    elif key == "SPECIALNETS":
                        layout.special_nets.add(entry.split()[1])
                    elif on_net is not None:
                        on_net(layout, entry.split()[1], entry, where)
                if count != expected:
                    raise LayoutError(f"{path}: {key} announces {expected} entries and holds {count}")

    for name, value in (("DESIGN", layout.design), ("UNITS", layout.units), ("DIEAREA", layout.die)):
        if value is None:
            raise LayoutError(f"{path}: no {name}")
    for section in sections:
        if section not in layout.sections:
            raise LayoutError(f"{path}: no {section} section")
    return layout


def check_masters(layout, masters):
    unknown = sorted({component["master"] for component in layout.components if component["master"] not in masters})
    if unknown:
        raise LayoutError(f"{layout.path}: {len(unknown)} masters are in no LEF file given, such as {unknown[0]}")


# NETS
def split_net(entry, where):
    """Returns the connections of a net entry and its wiring statements."""
    words = entry.rstrip(";").split()
    connections = []
    index = 2
    while index < len(words) and words[index] == "(":
        try:
            end = words.index(")", index)
        except ValueError:
            end = -1
        if end < index + 3:
            raise LayoutError(f"{where}: cannot parse a connection of net {words[1]}")
        connections.append((words[index + 1], words[index + 2]))
        index = end + 1
    statements = []
    current = None
    while index < len(words):
        word = words[index]
        if word == "+":
            if index + 1 >= len(words):
                raise LayoutError(f"{where}: net {words[1]} ends in '+'")
            current = [words[index + 1]]
            if current[0] in WIRING_KINDS:
                statements.append(current)
            index += 2
            continue
        if current is None:
            raise LayoutError(f"{where}: cannot parse net {words[1]} at '{word}'")
        current.append(word)
        index += 1
    return connections, statements


def paths_of(statement, where):
    """Splits one wiring statement into paths of points, vias and patches."""
    paths = []
    words = statement[1:]
    index = 0
    path = None
    while index < len(words):
        word = words[index]
        if path is None or word == "NEW":
            if word == "NEW":
                index += 1
            if index >= len(words):
                raise LayoutError(f"{where}: wiring ends without a layer")
            path = {"layer": words[index], "points": [], "vias": [], "patches": 0, "modifiers": []}
            paths.append(path)
            index += 1
            continue
        if word == "(":
            end = index + 1
            while end < len(words) and words[end] != ")":
                end += 1
            values = words[index + 1:end]
            if end >= len(words) or len(values) not in (2, 3):
                raise LayoutError(f"{where}: cannot parse a wiring point")
            last = path["points"][-1] if path["points"] else None
            x = last[0] if values[0] == "*" and last else integer(values[0], where)
            y = last[1] if values[1] == "*" and last else integer(values[1], where)
            path["points"].append((x, y))
            index = end + 1
        elif word in ("RECT", "VIRTUAL"):
            path["patches"] += 1
            index += 1
            if index < len(words) and words[index] == "(":
                while index < len(words) and words[index] != ")":
                    index += 1
                index += 1
        elif word in ("MASK", "STYLE", "TAPERRULE"):
            path["modifiers"].append(word)
            index += 2
        elif word == "TAPER":
            path["modifiers"].append(word)
            index += 1
        else:
            path["vias"].append(word)
            index += 1
            if index < len(words) and words[index] in ORIENTATIONS:
                index += 1
    return paths


# GEOMETRY
def transform(rect, orient, width, height):
    """Turns a rectangle of a master by the placement's orientation; the result is relative to the placed origin."""
    x0, y0, x1, y1 = rect
    corners = []
    for x, y in ((x0, y0), (x1, y1)):
        if orient == "N":
            corners.append((x, y))
        elif orient == "S":
            corners.append((width - x, height - y))
        elif orient == "FN":
            corners.append((width - x, y))
        elif orient == "FS":
            corners.append((x, height - y))
        elif orient == "W":
            corners.append((height - y, x))
        elif orient == "E":
            corners.append((y, width - x))
        elif orient == "FW":
            corners.append((y, x))
        elif orient == "FE":
            corners.append((height - y, width - x))
    (a, b), (c, d) = corners
    return min(a, c), min(b, d), max(a, c), max(b, d)


def placed_size(master, orient, units):
    width, height = (round(value * units) for value in master["size"])
    return (height, width) if orient in ("E", "W", "FE", "FW") else (width, height)


def row_area(layout, sites):
    """Area of the rows in square microns, rows that lie on one another counted once."""
    spans = {}
    for row in layout.rows:
        if row["site"] not in sites:
            raise LayoutError(f"{layout.path}: site {row['site']} is in no LEF file given")
        width, height = (round(value * layout.units) for value in sites[row["site"]])
        length = max(row["count"] - 1, 0) * row["step"] + width
        spans.setdefault((row["y"], height), []).append((row["x"], row["x"] + length))
    total = 0
    for (_, height), intervals in spans.items():
        intervals.sort()
        start, end = intervals[0]
        for left, right in intervals[1:]:
            if left > end:
                total += (end - start) * height
                start, end = left, right
            else:
                end = max(end, right)
        total += (end - start) * height
    return total / layout.units / layout.units
