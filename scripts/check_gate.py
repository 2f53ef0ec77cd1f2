#!/usr/bin/env python3
import argparse
import os
import sys

# CHECKS
# Each check names the metrics that it reads, its pending key suffix, and
# whether a figure fails by being above zero or below zero.
CHECKS = [
    ("unconstrained", ["unconstrained_endpoints"], "count"),
    ("constraints", ["constraint_objects_not_found", "constraints_without_effect"], "count"),
    ("placement", ["unplaced_instances", "placement_faults"], "count"),
    ("macros", ["macro_faults"], "count"),
    ("supply", ["supply_pins_open"], "count"),
    ("setup", ["setup_wns_ps", "setup_tns_ps"], "slack"),
    ("hold", ["hold_wns_ps", "hold_tns_ps"], "slack"),
]


def read_metrics(path):
    metrics = {}
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if len(words) == 2:
                metrics[words[0]] = words[1]
    for name in ["design", "mode"] + [metric for _, names, _ in CHECKS for metric in names]:
        if name not in metrics:
            raise ValueError(f"{path}: no {name}")
    return metrics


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
            if ":" in key:
                continue
            rows[key] = reason.strip()
    return rows


def faults_of(metrics):
    faults = []
    for check, names, kind in CHECKS:
        values = [float(metrics[name]) for name in names]
        if kind == "count" and any(value > 0 for value in values):
            figure = ", ".join(f"{name} {metrics[name]}" for name in names)
        elif kind == "slack" and values[0] < 0:
            figure = f"WNS {values[0]:.1f} ps, TNS {values[1]:.1f} ps"
        else:
            continue
        faults.append((check, figure))
    return faults


def main():
    parser = argparse.ArgumentParser(description="Judge the placed design's gate metrics against the pending list.")
    parser.add_argument("--pending", required=True, help="the pending list, one row a line: key, reason and figure")
    parser.add_argument("metrics", nargs="+", help="metrics files, one for each mode of a level")
    arguments = parser.parse_args()

    try:
        pending = read_pending(arguments.pending)
        runs = [read_metrics(path) for path in arguments.metrics]
    except (OSError, ValueError) as error:
        print(f"gate: cannot judge: {error}")
        return 1

    failed = 0
    listed = 0
    faulted = set()
    designs = set()
    for metrics in runs:
        design = metrics["design"]
        designs.add(design)
        for check, figure in faults_of(metrics):
            key = f"{design}_flow_{check}"
            faulted.add(key)
            if pending.get(key):
                listed += 1
                print(f"{key} {metrics['mode']}: {figure} (pending: {pending[key]})")
            else:
                failed += 1
                print(f"{key} {metrics['mode']}: {figure} FAIL")

    # A row with nothing failing under it should go, but does not fail the
    # gate, since the list is shared with the sign-off.
    for design in sorted(designs):
        for check, _, _ in CHECKS:
            key = f"{design}_flow_{check}"
            if key in pending and key not in faulted:
                print(f"{key}: listed in {arguments.pending} but nothing fails; remove the row")

    modes = ", ".join(f"{metrics['design']} {metrics['mode']}" for metrics in runs)
    if failed:
        print(f"gate FAIL: {failed} faults not pending ({modes})")
        return 1
    print(f"gate PASS: {listed} pending faults ({modes})")
    return 0


if __name__ == "__main__":
    sys.exit(main())
