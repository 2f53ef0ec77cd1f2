#!/usr/bin/env python3
import argparse
import re
import sys

NUMBER = r"-?\d+(?:\.\d+)?"
POINT = re.compile(rf"^\s*((?:{NUMBER}\s+)+)([\^v])\s+(\S+)(?:\s+\((\S+)\))?\s*$")
LABEL = re.compile(rf"^\s*((?:{NUMBER}\s+)+)(?:[\^v]\s+)?(.+?)\s*$")


def short_cell(name):
    return re.sub(r"_ASAP7_75t_", "_", name)


def parse(lines):
    start_name = None
    points = []
    labels = []
    for line in lines:
        match = re.match(r"Startpoint: (\S+)", line)
        if match:
            start_name = match.group(1)
            continue
        match = POINT.match(line)
        if match:
            numbers = [float(value) for value in match.group(1).split()]
            points.append({
                "numbers": numbers,
                "edge": match.group(2),
                "pin": match.group(3),
                "cell": match.group(4),
                "section": len([label for label in labels if label[1] == "data arrival time"]),
            })
            continue
        match = LABEL.match(line)
        if match:
            numbers = [float(value) for value in match.group(1).split()]
            labels.append((numbers, match.group(2), len(points)))
    return start_name, points, labels


def label_value(labels, text, index=0):
    found = [numbers for numbers, name, _ in labels if name.startswith(text)]
    return found[index] if len(found) > index else None


def stages(start_name, points, labels):
    launch = [point for point in points if point["section"] == 0]
    capture = [point for point in points if point["section"] == 1]

    # Data path start
    external = [position for numbers, name, position in labels if name == "input external delay"]
    if external:
        first = external[0]
        start_time = label_value(labels, "input external delay")[-1]
        input_delay = label_value(labels, "input external delay")[0]
        launch_clock = launch[first - 1] if first else None
    else:
        clock_pins = [index for index, point in enumerate(launch)
                      if point["pin"].rsplit("/", 1)[0] == start_name and len(point["numbers"]) == 3]
        first = clock_pins[0] + 1
        launch_clock = launch[clock_pins[0]]
        start_time = launch_clock["numbers"][-1]
        input_delay = None

    rows = []
    last_input = launch_clock["pin"] if launch_clock and not external else None
    for point in launch[first:]:
        numbers = point["numbers"]
        if len(numbers) == 3:
            if rows:
                rows[-1]["wire"] += numbers[1]
            last_input = point["pin"]
            continue
        if point["cell"] == "in" or point["cell"] is None:
            rows.append({"instance": point["pin"], "cell": "port", "arc": "driver",
                         "delay": numbers[3], "wire": 0.0, "fanout": int(numbers[0]), "cap": numbers[1]})
            continue
        instance, output = point["pin"].rsplit("/", 1)
        source = last_input.rsplit("/", 1)[1] if last_input and last_input.rsplit("/", 1)[0] == instance else "?"
        rows.append({"instance": instance, "cell": short_cell(point["cell"]), "arc": f"{source}->{output}",
                     "delay": numbers[3], "wire": 0.0, "fanout": int(numbers[0]), "cap": numbers[1],
                     "slew": numbers[2]})

    arrival = launch[-1]["numbers"][-1]
    capture_pin = [point for point in capture if len(point["numbers"]) == 3]
    return {
        "rows": rows,
        "start_time": start_time,
        "input_delay": input_delay,
        "launch_clock": launch_clock,
        "arrival": arrival,
        "endpoint": launch[-1]["pin"],
        "capture_clock": capture_pin[-1] if capture_pin else None,
        "uncertainty": label_value(labels, "clock uncertainty"),
        "crpr": label_value(labels, "clock reconvergence pessimism"),
        "library": label_value(labels, "library setup time") or label_value(labels, "library hold time"),
        "required": label_value(labels, "data required time"),
        "slack": [numbers for numbers, name, _ in labels if name.startswith("slack")],
    }


def table(title, rows):
    header = ["Instance", "Cell", "Arc", "Cell ps", "Wire ps"]
    body = [[f"``{row['instance']}``", row["cell"], row["arc"], f"{row['delay']:.1f}", f"{row['wire']:.1f}"]
            for row in rows]
    cell_total = sum(row["delay"] for row in rows)
    wire_total = sum(row["wire"] for row in rows)
    body.append(["Total", "", "", f"{cell_total:.1f}", f"{wire_total:.1f}"])
    widths = [max(len(line[column]) for line in [header] + body) for column in range(5)]
    rule = "  ".join("=" * width for width in widths)
    out = [f".. table:: {title}", ""]
    out.append("   " + rule)
    out.append("   " + "  ".join(text.ljust(width) for text, width in zip(header, widths)).rstrip())
    out.append("   " + rule)
    for line in body:
        out.append("   " + "  ".join(text.ljust(width) for text, width in zip(line, widths)).rstrip())
    out.append("   " + rule)
    return "\n".join(out)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("report")
    parser.add_argument("--title", default="")
    arguments = parser.parse_args()
    with open(arguments.report) as file:
        lines = file.read().splitlines()
    start_name, points, labels = parse(lines)
    if not points:
        sys.exit(f"{arguments.report}: no path")
    path = stages(start_name, points, labels)
    rows = path["rows"]
    cell_total = sum(row["delay"] for row in rows)
    wire_total = sum(row["wire"] for row in rows)
    data_path = path["arrival"] - path["start_time"]

    print(table(arguments.title, rows))
    print()
    print(f"startpoint {start_name}")
    print(f"endpoint {path['endpoint']}")
    print(f"data path {data_path:.4f} ps, cells {cell_total:.4f}, wires {wire_total:.4f}, "
          f"share {100 * wire_total / data_path:.2f}%, stages {len(rows)}")
    if path["input_delay"] is not None:
        print(f"input delay {path['input_delay']:.4f} ps")
    if path["launch_clock"]:
        print(f"launch clock {path['launch_clock']['pin']} at {path['launch_clock']['numbers'][-1]:.4f} ps")
    if path["capture_clock"]:
        print(f"capture clock {path['capture_clock']['pin']} at {path['capture_clock']['numbers'][-1]:.4f} ps")
    for name in ("uncertainty", "crpr", "library", "required"):
        if path[name]:
            print(f"{name} {path[name][0]:.4f}")
    print(f"arrival {path['arrival']:.4f}")
    if path["slack"]:
        print(f"slack {path['slack'][-1][0]:.4f} ps")
    for row in rows:
        print(f"stage {row['instance']} {row['cell']} {row['arc']} fanout {row['fanout']} "
              f"cap {row['cap']:.2f} fF cell {row['delay']:.2f} wire {row['wire']:.2f}")


if __name__ == "__main__":
    main()
