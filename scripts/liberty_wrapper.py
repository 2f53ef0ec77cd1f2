#!/usr/bin/env python3
import argparse
import re
import sys


def cell_ports(text, cell):
    start = re.search(r'\n\s*cell\s*\(\s*"?%s"?\s*\)\s*\{' % re.escape(cell), text)
    if not start:
        raise ValueError(f"no cell {cell}")
    types = {}
    for name, body in re.findall(r'type\s*\(\s*"?(\w+)"?\s*\)\s*\{([^}]*)\}', text):
        low = re.search(r'bit_from\s*:\s*(\d+)', body)
        high = re.search(r'bit_to\s*:\s*(\d+)', body)
        if low and high:
            types[name] = (int(low.group(1)), int(high.group(1)))

    # Walk the cell's groups by depth and keep those one level down.
    ports = []
    depth = 0
    index = start.end()
    pattern = re.compile(r'(\b(?:pin|bus)\s*\(\s*"?([\w\[\]]+)"?\s*\)\s*\{)|(\{)|(\})')
    while depth >= 0:
        match = pattern.search(text, index)
        if not match:
            raise ValueError(f"cell {cell} does not end")
        index = match.end()
        if match.group(1):
            if depth == 0:
                body_end = closing_brace(text, match.end())
                body = text[match.end():body_end]
                direction = re.search(r'direction\s*:\s*(\w+)', body)
                if not direction:
                    raise ValueError(f"port {match.group(2)} has no direction")
                width = None
                if match.group(1).startswith("bus"):
                    bus_type = re.search(r'bus_type\s*:\s*"?(\w+)"?', body)
                    if not bus_type or bus_type.group(1) not in types:
                        raise ValueError(f"bus {match.group(2)} has no type")
                    width = types[bus_type.group(1)]
                ports.append((match.group(2), direction.group(1), width))
                index = body_end + 1
            else:
                depth += 1
        elif match.group(3):
            depth += 1
        else:
            depth -= 1
    return ports


def closing_brace(text, index):
    depth = 1
    while depth:
        opening = text.find("{", index)
        closing = text.find("}", index)
        if closing < 0:
            raise ValueError("unbalanced braces")
        if 0 <= opening < closing:
            depth += 1
            index = opening + 1
        else:
            depth -= 1
            index = closing + 1
    return index - 1


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--liberty", required=True)
    parser.add_argument("--cell", required=True)
    parser.add_argument("--module", required=True)
    parser.add_argument("--output", required=True)
    arguments = parser.parse_args()
    try:
        ports = cell_ports(open(arguments.liberty).read(), arguments.cell)
    except (OSError, ValueError) as error:
        print(f"FAIL wrapper: {error}")
        return 1
    if not ports:
        print(f"FAIL wrapper: cell {arguments.cell} has no ports")
        return 1

    lines = [f"module {arguments.module} ({', '.join(name for name, _, _ in ports)});"]
    for name, direction, width in ports:
        kind = {"input": "input", "output": "output", "inout": "inout"}.get(direction)
        if kind is None:
            print(f"FAIL wrapper: port {name} has direction {direction}")
            return 1
        bits = f" [{width[0]}:{width[1]}]" if width else ""
        lines.append(f"  {kind}{bits} {name};")
    connections = ",\n    ".join(f".{name}({name})" for name, _, _ in ports)
    lines.append(f"  {arguments.cell} u_block (\n    {connections});")
    lines.append("endmodule")
    with open(arguments.output, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print(f"wrapper: {len(ports)} ports of {arguments.cell}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
