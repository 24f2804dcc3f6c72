#!/usr/bin/env python3
"""Hold the routed DEF of the ifs block to the Vt and utilization targets.

SLVT cells may be at most 32% of the logic cells (specification, Budgets), and the cells with the macros
may fill at most 70% of the core once the tree and the repairs are in. Fillers and tap cells are not
logic cells and take no area here. The script prints one line per check and ends with 1 if any fails.
"""
import argparse
import json
import re
import sys

from lefdef import read_def, read_lef

SLVT_SHARE_MAX = 0.32
UTILIZATION_MAX = 0.70
NOT_LOGIC = re.compile(r"^(FILLER|DECAP|TAPCELL)")


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--floorplan", required=True, help="floorplan.json of the floorplan generator")
    parser.add_argument("--slvt-max", type=float, default=SLVT_SHARE_MAX)
    parser.add_argument("--utilization-max", type=float, default=UTILIZATION_MAX)
    args = parser.parse_args()

    lef = read_lef(args.lef)
    design = read_def(args.def_path)
    if not design.components:
        sys.exit(f"{args.def_path}: no components")

    logic = slvt = lvt = 0
    logic_area = macro_area = 0.0
    for component in design.components.values():
        master = lef.macros.get(component.master)
        if master is None:
            sys.exit(f"{args.def_path}: no LEF for {component.master}")
        if master.is_block:
            macro_area += master.area
            continue
        if NOT_LOGIC.match(component.master):
            continue
        logic += 1
        logic_area += master.area
        if component.master.endswith("_SL"):
            slvt += 1
        elif component.master.endswith("_L"):
            lvt += 1
        else:
            sys.exit(f"{args.def_path}: {component.name} is {component.master}, neither LVT nor SLVT")
    if not logic:
        sys.exit(f"{args.def_path}: no logic cells")

    x0, y0, x1, y1 = json.load(open(args.floorplan))["core"]
    core_area = (x1 - x0) * (y1 - y0)

    failures = 0
    share = slvt / logic
    state = "ok  " if share <= args.slvt_max else "FAIL"
    failures += state == "FAIL"
    print(f"{state} SLVT share: {slvt} of {logic} logic cells, {100 * share:.1f}% (at most {100 * args.slvt_max:.0f}%)")
    utilization = (logic_area + macro_area) / core_area
    state = "ok  " if utilization <= args.utilization_max else "FAIL"
    failures += state == "FAIL"
    print(f"{state} utilization: cells {logic_area:.0f} um2 and macros {macro_area:.0f} um2 in a core of "
          f"{core_area:.0f} um2, {100 * utilization:.1f}% (at most {100 * args.utilization_max:.0f}%)")
    print(f"logic cells {logic}: LVT {lvt}, SLVT {slvt}")
    if failures:
        print(f"{failures} check(s) failed")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
