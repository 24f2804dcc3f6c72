#!/usr/bin/env python3
"""Map the cells that a recorded functional ECO added onto the spare cells of a layout."""
import argparse
import re
import sys
from collections import Counter, defaultdict

from check_spares import SPARE, centre, read_table
from lefdef import plain, read_def, read_lef

# FUNCTIONS
# Each added cell becomes spare cells of the same function at whatever drive the mix has, or a small cone of
# them. Unused inputs of a wider spare are held low by its group's tie cell.
SPARE_FUNCTION = {"AO221": ["AO221"], "OAI21": ["OAI21"], "OR2": ["OR2"], "AO32": ["AO32"], "NAND2": ["NAND2"],
                  "NOR2": ["NOR2"], "AND2": ["AND2"], "XNOR2": ["XNOR2"], "INV": ["INV"], "BUF": ["BUF"],
                  "AO21": ["AO221"], "OAI22": ["OR2", "OR2", "NAND2"], "OA22": ["OR2", "OR2", "AND2"],
                  "AND3": ["NAND2", "NOR2", "INV"], "AND4": ["NAND2", "NAND2", "NOR2"], "OR3": ["OR2", "OR2"],
                  "NOR3": ["OR2", "NOR2"], "NAND3": ["AND2", "NAND2"], "XOR2": ["XNOR2", "INV"]}


def function(master):
    return re.sub(r"(x\d+p?\d*|xp\d+)_ASAP7.*$", "", master)


def read_record(path):
    added, registers, section = [], [], None
    with open(path) as handle:
        for line in handle:
            if re.match(r"^\S.*\(\d+\):$", line):
                section = line.split(" (")[0]
                continue
            words = line.split()
            if not words or not line.startswith("  "):
                section = None if not words else section
                continue
            if section == "cells added":
                name, master, x, y = words[0], words[1], words[2].strip("{"), words[3].strip("}")
                added.append((name, master, int(x), int(y)))
            elif section == "registers rewired":
                registers.append(plain(words[0]))
    if not added or not registers:
        sys.exit(f"{path}: no cells added or no registers rewired")
    return added, registers


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--record", required=True, help="the ECO's record, with cells added and registers rewired")
    parser.add_argument("--record-def", required=True, help="final DEF of the layout that the ECO was made on")
    parser.add_argument("--def", dest="def_path", required=True, help="final DEF of the layout with spares")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--table", required=True)
    args = parser.parse_args()

    lef = read_lef(args.lef)
    table = read_table(args.table)
    added, registers = read_record(args.record)
    before = read_def(args.record_def)
    after = read_def(args.def_path)
    units = before.units

    # PLACES
    # Each added cell keeps its offset from the nearest rewired register, taken to that register's place in
    # the layout with spares.
    anchors = []
    for name in registers:
        if name not in before.components or name not in after.components:
            sys.exit(f"register {name} is missing from one of the two layouts")
        anchors.append((centre(before.components[name], lef), centre(after.components[name], lef)))
    needs = []
    for name, master, x, y in added:
        x, y = x / units, y / units
        (bx, by), (ax, ay) = min(anchors, key=lambda pair: abs(pair[0][0] - x) + abs(pair[0][1] - y))
        parts = SPARE_FUNCTION.get(function(master))
        if parts is None:
            sys.exit(f"{name}: no spare mapping for {master}")
        for part in parts:
            needs.append((name, function(master), part, ax + x - bx, ay + y - by))

    # SPARES
    free = defaultdict(list)
    for name, component in after.components.items():
        match = SPARE.match(name)
        if match and not match.group(2):
            free[function(component.master)].append((name, centre(component, lef)))

    # ASSIGNMENT
    # Nearest free spare first, cell by cell in the record's order.
    distances = defaultdict(list)
    unmapped = Counter()
    for name, wanted, part, x, y in needs:
        if not free[part]:
            unmapped[part] += 1
            continue
        index, (spare, (sx, sy)) = min(enumerate(free[part]), key=lambda item: abs(item[1][1][0] - x) +
                                       abs(item[1][1][1] - y))
        free[part].pop(index)
        distances[wanted].append(abs(sx - x) + abs(sy - y))

    reach = table["reach"]
    print(f"{'added as':<8} {'cells':>5} {'spares':>6} {'within':>6} {'mean um':>8} {'max um':>7}")
    total = Counter()
    for wanted in sorted(distances, key=lambda key: -len(distances[key])):
        values = distances[wanted]
        count = sum(1 for name, kind, *_ in {(need[0], need[1]) for need in needs} if kind == wanted)
        within = sum(1 for value in values if value <= reach)
        total.update(cells=count, spares=len(values), within=within)
        print(f"{wanted:<8} {count:>5} {len(values):>6} {within:>6} {sum(values) / len(values):>8.1f} {max(values):>7.1f}")
    every = [value for values in distances.values() for value in values]
    print(f"{'all':<8} {total['cells']:>5} {total['spares']:>6} {total['within']:>6} "
          f"{sum(every) / len(every):>8.1f} {max(every):>7.1f}")
    print(f"reach {reach:.1f} um; spares short: {dict(unmapped) or 'none'}")


if __name__ == "__main__":
    main()
