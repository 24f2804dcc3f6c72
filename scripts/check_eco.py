#!/usr/bin/env python3
import argparse
import re
import sys
import tomllib


def figure(text, pattern):
    match = re.search(pattern, text, flags=re.M)
    if not match:
        sys.exit(f"FAIL: no line matching '{pattern}'")
    return int(match.group(1))


def listed(text, title):
    match = re.search(rf"^{title} \((\d+)\):\n((?:  .*\n)*)", text, flags=re.M)
    if not match:
        sys.exit(f"FAIL: no list '{title}' in the record")
    items = [line.split()[0] for line in match.group(2).splitlines()]
    if len(items) != int(match.group(1)):
        sys.exit(f"FAIL: the list '{title}' gives {match.group(1)} and holds {len(items)}")
    return items


def main():
    parser = argparse.ArgumentParser(description="Hold the ECO's sign-off configuration to its cones and record.")
    parser.add_argument("--config", required=True)
    parser.add_argument("--cones", required=True, help="report of scripts/eco_cones.py")
    parser.add_argument("--record", required=True, help="record of flow/eco1.tcl")
    args = parser.parse_args()

    with open(args.config, "rb") as handle:
        config = tomllib.load(handle)
    cones = open(args.cones).read()
    record = open(args.record).read()

    rewired = figure(cones, r"^endpoints compared: \d+; changed: (\d+)$")
    copied = figure(cones, r"^cells copied from the new cones: (\d+)$")
    nets = figure(cones, r"^nets on the cones' pins and the rewired data pins: (\d+)$")
    exclusive = figure(cones, r"^database cells that only the changed endpoints read: (\d+)$")
    removed = listed(record, "cells removed")
    added = listed(record, "cells added")

    # CEILINGS
    # Each goal is the figure that the cones give: the cone cells and a repair buffer for each rewired flop,
    # the released cells that only the rewired pins read, no released cell moved, and twice the cone's nets.
    expected = {"cells_added": copied + rewired, "cells_removed": exclusive, "cells_moved": 0,
                "nets_rerouted": 2 * nets}
    goals = {goal["figure"]: goal.get("max") for goal in config.get("goal", [])}
    failures = []
    for name, value in expected.items():
        if goals.get(name) != value:
            failures.append(f"goal {name}: the configuration gives {goals.get(name)}, the cones {value}")

    # FROZEN EXCEPTIONS
    frozen = config.get("frozen", {})
    exceptions = sorted(frozen.get("except", []))
    if exceptions != sorted(removed):
        extra = sorted(set(exceptions) - set(removed))
        missing = sorted(set(removed) - set(exceptions))
        failures.append(f"except differs from the cells removed: {len(extra)} not removed {extra[:3]}, "
                        f"{len(missing)} removed and not listed {missing[:3]}")
    if exceptions and not frozen.get("reason"):
        failures.append("except has no reason")
    for kept in ("ports", "pins", "pin_order", "outline", "clock_tree", "placement"):
        if kept not in frozen.get("keep", []):
            failures.append(f"keep lacks {kept}")
    if len(added) != copied:
        failures.append(f"the record adds {len(added)} cells, the cones hold {copied}")

    print(f"rewired {rewired}, cone cells {copied}, cone nets {nets}, exclusive cells {exclusive}, "
          f"removed {len(removed)}, except {len(exceptions)}")
    for failure in failures:
        print(f"FAIL: {failure}")
    if failures:
        sys.exit(1)
    print("PASS: the ECO's goals and frozen exceptions follow from its cones and record")


if __name__ == "__main__":
    main()
