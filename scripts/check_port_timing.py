#!/usr/bin/env python3
import argparse
import sys

# A timing view must give the same port figures as flat timing within this
# tolerance, under 1% of the 709 ps period.
TOLERANCE_PS = 5.0
SHOWN = 8
FIGURES = {"input": ("setup slack", "hold slack"), "output": ("late arrival", "early arrival")}


class ReportError(Exception):
    pass


def read_report(path):
    header = {}
    figures = {}
    try:
        handle = open(path)
    except OSError as error:
        raise ReportError(f"cannot read {path}: {error.strerror}") from None
    with handle:
        for line_number, line in enumerate(handle, 1):
            words = line.split()
            if not words:
                continue
            if words[0] in ("view", "level", "corner", "period") and len(words) == 2:
                header[words[0]] = words[1]
                continue
            if words[0] not in FIGURES or len(words) != 5 or words[2] not in ("rise", "fall"):
                raise ReportError(f"{path}:{line_number}: cannot parse '{line.strip()[:60]}'")
            values = []
            for word in words[3:]:
                if word == "none":
                    values.append(None)
                    continue
                try:
                    values.append(float(word))
                except ValueError:
                    raise ReportError(f"{path}:{line_number}: '{word}' is not a number") from None
            figures[(words[0], words[1], words[2])] = values
    for key in ("view", "level", "corner", "period"):
        if key not in header:
            raise ReportError(f"{path}: no {key} line")
    if not figures:
        raise ReportError(f"{path}: no port figures")
    return header, figures


def compare(model_path, flat_path):
    model_header, model = read_report(model_path)
    flat_header, flat = read_report(flat_path)
    if model_header["view"] != "model" or flat_header["view"] != "flat":
        raise ReportError(f"{model_path} and {flat_path} are not a model and a flat report")
    for key in ("level", "corner", "period"):
        if model_header[key] != flat_header[key]:
            raise ReportError(f"the reports differ in {key}: {model_header[key]} and {flat_header[key]}")
    name = f"{model_header['level']} {model_header['corner']}"

    faults = []
    waived = []
    worst = {}
    for key in sorted(set(model) | set(flat)):
        kind, port, edge = key
        if key not in model or key not in flat:
            faults.append(f"{port} {edge}: only in the {'flat' if key in flat else 'model'} report")
            continue
        for label, model_value, flat_value in zip(FIGURES[kind], model[key], flat[key]):
            where = f"{port} {edge} {label}"
            if model_value is None and flat_value is None:
                faults.append(f"{where}: no figure in either view")
                continue
            if model_value is None:
                faults.append(f"{where}: flat {flat_value:.2f} ps, none in the model")
                continue
            # The block waives this check, and the model still makes it.
            # That is pessimistic, so it is listed and not failed.
            if flat_value is None:
                waived.append(where)
                continue
            difference = model_value - flat_value
            group = (kind, label)
            if group not in worst or abs(difference) > abs(worst[group][0]):
                worst[group] = (difference, port, edge, model_value, flat_value)
            if abs(difference) > TOLERANCE_PS:
                faults.append(f"{where}: model {model_value:.2f} ps, flat {flat_value:.2f} ps, off by {difference:+.2f}")

    print(f"{name}: {len(model)} port edges, tolerance {TOLERANCE_PS:.1f} ps")
    for (kind, label), (difference, port, edge, model_value, flat_value) in sorted(worst.items()):
        print(f"  {kind} {label}: worst {difference:+.2f} ps at {port} {edge} (model {model_value:.2f}, flat {flat_value:.2f})")
    if waived:
        print(f"  {len(waived)} figures only in the model, where the block waives the check, such as {waived[0]}")
    return name, faults


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("pairs", nargs="+", help="model report, then flat report, for each corner")
    arguments = parser.parse_args()
    if len(arguments.pairs) % 2:
        print("FAIL port timing: reports must come in pairs of model and flat")
        return 1

    failed = False
    for model_path, flat_path in zip(arguments.pairs[::2], arguments.pairs[1::2]):
        try:
            name, faults = compare(model_path, flat_path)
        except ReportError as error:
            print(f"FAIL port timing: {error}")
            failed = True
            continue
        for fault in faults[:SHOWN]:
            print(f"  {fault}")
        if len(faults) > SHOWN:
            print(f"  and {len(faults) - SHOWN} more")
        if faults:
            print(f"FAIL port timing {name}: {len(faults)} figures off")
            failed = True
        else:
            print(f"PASS port timing {name}")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
