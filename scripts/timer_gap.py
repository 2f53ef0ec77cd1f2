#!/usr/bin/env python3
import argparse
import csv
import statistics
import sys
from pathlib import Path


def read_table(path):
    with open(path) as file:
        rows = csv.reader(file, delimiter="\t")
        next(rows)
        return {row[0]: [float(value) for value in row[1:]] for row in rows}


def read_signoff(path):
    hold, sinks, worst_slew = {}, {}, None
    with open(path) as file:
        for line in file:
            fields = line.rstrip("\n").split("\t")
            if fields[0] == "slack" and fields[1] == "min":
                if fields[2] == "output":
                    endpoint, startpoint, slack = fields[6], fields[7], fields[5]
                else:
                    endpoint, startpoint, slack = fields[5], fields[6], fields[4]
                hold[endpoint] = (float(slack) * 1000.0, startpoint)
            elif fields[0] == "sink":
                sinks[fields[2]] = float(fields[3]) * 1000.0
    return hold, sinks


def read_worst_slew(report):
    for line in open(report):
        fields = line.split()
        if len(fields) == 5 and fields[4] in ("(MET)", "(VIOLATED)"):
            return fields[0], float(fields[2]) * 1000.0
    raise SystemExit(f"timer_gap: no slew line in {report}")


def kind(endpoint, startpoint):
    source = "register" if "/" in startpoint else "port"
    if "/" not in endpoint:
        target = "output"
    elif endpoint.startswith("u_tile_"):
        target = "tile"
    elif ".u_sram/" in endpoint:
        target = "SRAM"
    else:
        target = "register"
    return f"{source} to {target}"


def spread(gaps):
    return (len(gaps), statistics.mean(gaps), statistics.pstdev(gaps), min(gaps), max(gaps))


def table(title, header, rows):
    widths = [max(len(str(cell)) for cell in column) for column in zip(header, *rows)]
    rule = "  ".join("=" * width for width in widths)
    lines = [title, "", rule, "  ".join(str(cell).ljust(width) for cell, width in zip(header, widths)).rstrip(), rule]
    lines += ["  ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip() for row in rows]
    lines += [rule, ""]
    print("\n".join(lines))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--signoff", required=True, type=Path, help="the sign-off's output folder of the top")
    parser.add_argument("--runs", required=True, type=Path, help="the folder of the run's sessions")
    parser.add_argument("--near", type=float, default=60.0, help="sign-off hold slack (ps) under which a path counts as near")
    parser.add_argument("--slew", type=float, default=150.0, help="slews (ps) above which pins are compared")
    arguments = parser.parse_args()
    timing = arguments.signoff / "timing"
    runs = arguments.runs

    # HOLD AT FF
    # A gap is the flow's figure less the sign-off's: a positive hold gap
    # is slack that the flow reads and the sign-off does not.
    for mode in ("func", "shift"):
        signoff, sinks = read_signoff(timing / mode / "FF" / "sta.tsv")
        own = read_table(runs / "ff_none" / f"hold_{mode}.tsv")
        theirs = read_table(runs / "ff_none_FF" / f"hold_{mode}.tsv")
        missing = [endpoint for endpoint in signoff if endpoint not in own or endpoint not in theirs]
        if missing:
            sys.exit(f"timer_gap: {len(missing)} sign-off endpoints not timed by the flow, such as {missing[0]}")

        groups = {}
        for endpoint, (slack, startpoint) in signoff.items():
            groups.setdefault(kind(endpoint, startpoint), []).append(endpoint)
        rows = []
        for name in sorted(groups):
            for subset, endpoints in (("all", groups[name]),
                                      ("near", [e for e in groups[name] if signoff[e][0] < arguments.near])):
                if not endpoints:
                    continue
                first = spread([own[e][0] - signoff[e][0] for e in endpoints])
                second = spread([theirs[e][0] - signoff[e][0] for e in endpoints])
                rows.append([name, subset, first[0]] + [f"{value:+.2f}" for value in first[1:] + second[1:]])
        table(f"Hold at FF, {mode} mode: flow less sign-off (ps), own parasitics | sign-off's parasitics",
              ["paths", "set", "count", "mean", "sd", "min", "max", "mean", "sd", "min", "max"], rows)

        ports = sorted((e for e in signoff if "/" not in signoff[e][1]), key=lambda e: signoff[e][0])[:12]
        rows = [[e, signoff[e][1], f"{signoff[e][0]:.2f}", f"{own[e][0]:.2f}", f"{own[e][0] - signoff[e][0]:+.2f}",
                 f"{theirs[e][0]:.2f}", f"{theirs[e][0] - signoff[e][0]:+.2f}"] for e in ports]
        table(f"Worst input-port hold at FF, {mode} mode (ps)",
              ["endpoint", "port", "sign-off", "flow", "gap", "flow, sign-off RC", "gap"], rows)

        registers = sorted((e for e in signoff if "/" in signoff[e][1]), key=lambda e: signoff[e][0])[:8]
        rows = [[e, f"{signoff[e][0]:.2f}", f"{own[e][0]:.2f}", f"{own[e][0] - signoff[e][0]:+.2f}",
                 f"{theirs[e][0]:.2f}", f"{theirs[e][0] - signoff[e][0]:+.2f}"] for e in registers]
        table(f"Worst register hold at FF, {mode} mode (ps)",
              ["endpoint", "sign-off", "flow", "gap", "flow, sign-off RC", "gap"], rows)

        # The sign-off's sink figure is the clock arrival without derates,
        # the mean of the flow's early and late arrivals.
        rows = []
        for label, folder in (("own", "ff_none"), ("sign-off's", "ff_none_FF")):
            clocks = read_table(runs / folder / f"clock_{mode}.tsv")
            gaps = [(clocks[pin][0] + clocks[pin][1]) / 2.0 - arrival for pin, arrival in sinks.items()]
            rows.append([label, len(gaps)] + [f"{value:+.2f}" for value in spread(gaps)[1:]])
        table(f"Clock arrival at the registers at FF, {mode} mode: flow less sign-off (ps)",
              ["parasitics", "sinks", "mean", "sd", "min", "max"], rows)

    # SLEW AT SS
    for mode in ("func", "shift"):
        pin, worst = read_worst_slew(timing / mode / "SS" / "max_slew.rpt")
        own = read_table(runs / "ss_none" / f"slew_{mode}.tsv")
        theirs = read_table(runs / "ss_none_SS" / f"slew_{mode}.tsv")
        rows = [[pin, f"{worst:.2f}", f"{own[pin][0]:.2f}", f"{theirs[pin][0]:.2f}"]]
        table(f"Worst slew that the sign-off reports at SS, {mode} mode (ps)",
              ["pin", "sign-off", "flow", "flow, sign-off RC"], rows)
        pins = [p for p in set(own) | set(theirs) if max(own.get(p, [0])[0], theirs.get(p, [0])[0]) > arguments.slew]
        lost = [p for p in pins if p not in own or p not in theirs]
        if lost:
            sys.exit(f"timer_gap: {len(lost)} pins over {arguments.slew} ps in one table only, such as {lost[0]}")
        gaps = [own[p][0] - theirs[p][0] for p in pins]
        shares = [100.0 * (own[p][0] - theirs[p][0]) / theirs[p][0] for p in pins]
        rows = [["ps", len(gaps)] + [f"{value:+.2f}" for value in spread(gaps)[1:]],
                ["% of sign-off RC", len(gaps)] + [f"{value:+.2f}" for value in spread(shares)[1:]]]
        table(f"Slews over {arguments.slew:.0f} ps at SS, {mode} mode: own parasitics less sign-off's, flow's timer",
              ["unit", "pins", "mean", "sd", "min", "max"], rows)
        lowest = sorted(pins, key=lambda p: shares[pins.index(p)])[:8]
        rows = [[p, f"{theirs[p][0]:.2f}", f"{own[p][0]:.2f}", f"{100.0 * (own[p][0] - theirs[p][0]) / theirs[p][0]:+.2f}"]
                for p in lowest]
        table(f"Slews that the own parasitics read lowest, {mode} mode (ps)",
              ["pin", "sign-off RC", "own RC", "%"], rows)


if __name__ == "__main__":
    main()
