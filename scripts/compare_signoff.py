#!/usr/bin/env python3
import argparse
import json
import re
import sys

SLACKS = [f"{kind}/{mode}/{corner}" for mode in ("func", "shift") for corner in ("SS", "FF")
          for kind in ("setup", "hold")]
FIGURES = ["setup_slack_ns", "hold_slack_ns", "power_mw", "wire_length_um", "cell_area_um2", "synth_cells",
           "cells_added", "cells_removed", "cells_resized", "cells_moved", "nets_rerouted"]
ITEMS = ("ir", "clocks")


def load(path):
    with open(path) as handle:
        report = json.load(handle)
    if not isinstance(report.get("checks"), dict):
        sys.exit(f"{path}: no checks")
    return report


def items(report, check):
    return {item["name"]: item["text"] for item in report["checks"].get(check, {}).get("items", [])}


def slack_ps(text):
    match = re.match(r"(-?\d+(\.\d+)?) ns", text or "")
    return f"{1000 * float(match.group(1)):+.1f}" if match else "-"


def value(text):
    match = re.match(r"(-?\d+(\.\d+)?) (ns|ps|%)", text or "")
    if not match:
        return (text or "-").split(",")[0][:14]
    number, unit = float(match.group(1)), match.group(3)
    return f"{1000 * number:.1f} ps" if unit == "ns" else f"{number:.2f} {unit}" if unit == "%" else f"{number:.1f} ps"


def figure(number):
    return f"{number:.1f}" if isinstance(number, float) else str(number)


def main():
    parser = argparse.ArgumentParser(description="Main figures of two sign-off runs side by side.")
    parser.add_argument("before")
    parser.add_argument("after")
    parser.add_argument("--names", nargs=2, default=["before", "after"])
    args = parser.parse_args()
    reports = [load(args.before), load(args.after)]

    print(f"{'figure':<44} {args.names[0]:>14} {args.names[1]:>14}")
    slacks = [items(report, "slack") for report in reports]
    for name in SLACKS:
        values = [slack_ps(found.get(name)) for found in slacks]
        if values == ["-", "-"]:
            sys.exit(f"no slack item {name} in either run")
        print(f"{name + ' (ps)':<44} {values[0]:>14} {values[1]:>14}")
    for name in FIGURES:
        values = [figure(report["figures"].get(name, "-")) for report in reports]
        if name.endswith("_ns"):
            values = [slack_ps(f"{report['figures'][name]} ns") if name in report["figures"] else "-"
                      for report in reports]
            name = name[:-3] + " (ps)"
        print(f"{name:<44} {values[0]:>14} {values[1]:>14}")
    for check in ITEMS:
        found = [items(report, check) for report in reports]
        for name in sorted(set(found[0]) | set(found[1])):
            values = [value(entry.get(name)) for entry in found]
            print(f"{check + ' ' + name:<44} {values[0]:>14} {values[1]:>14}")
    for report, label in zip(reports, args.names):
        print(f"verdict {label}: {report['verdict']}")


if __name__ == "__main__":
    main()
