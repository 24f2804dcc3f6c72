#!/usr/bin/env python3
"""Setup endpoints by class and the worst path of each class, from flow/report_paths.tcl's output.

A class is the first name of an endpoint's register (its unit) or the port it times; within a unit the
endpoints are also counted by register (the name without its bit index). For the worst path of each class
the table gives each stage's cell delay or wire delay, the cell, its threshold voltage, the fanout it
drives and its place, and below it the shares of clock, cells and wires and where the stages sit against
the macro band of the floorplan. The script fails on a line it cannot read or a report without a summary.
"""
import argparse
import json
import re
import sys
from collections import Counter, defaultdict


def vt_of(cell):
    if cell.endswith("_ASAP7_75t_SL"):
        return "SLVT"
    if cell.endswith("_ASAP7_75t_L"):
        return "LVT"
    return "macro" if cell.startswith("fakeram") else "-"


def register_of(pin):
    name = pin.rsplit("/", 1)[0]
    name = re.sub(r"\[\d+\]", "", name)
    return name


def read(path):
    summary, ends, paths = {}, [], []
    current = None
    for number, line in enumerate(open(path), 1):
        words = line.split()
        if not words:
            continue
        kind = words[0]
        if kind == "summary" and words[1] == "period":
            summary.update(period=float(words[2]), wns=float(words[4]), tns=float(words[6]))
        elif kind == "summary" and words[1] == "endpoints":
            summary.update(endpoints=int(words[2]), below=float(words[4]))
        elif kind == "end":
            ends.append((float(words[1]), words[2]))
        elif kind == "path":
            current = {"class": words[1], "slack": float(words[3]), "from": words[5], "to": words[7],
                       "clock": {}, "stages": []}
            paths.append(current)
        elif kind == "clock" and current is not None:
            current["clock"][words[1]] = (float(words[3]), float(words[5])) if words[2] == "late" else None
        elif kind == "stage" and current is not None and len(words) == 9:
            arrival, delay, direction, pin, cell, fanout, x, y = words[1:]
            current["stages"].append({"arrival": float(arrival), "delay": float(delay), "direction": direction,
                                      "pin": pin, "cell": cell, "fanout": fanout, "x": x, "y": y})
        elif kind == "required" and current is not None:
            current["required"] = float(words[1])
        else:
            sys.exit(f"{path}:{number}: cannot read: {line.rstrip()}")
    if "wns" not in summary or "endpoints" not in summary:
        sys.exit(f"{path}: no summary")
    if summary["endpoints"] != len(ends):
        sys.exit(f"{path}: {summary['endpoints']} endpoints in the summary, {len(ends)} listed")
    return summary, ends, paths


def where(x, y, plan):
    if x == "-":
        return "-"
    x, y = float(x), float(y)
    for macro in plan["macros"]:
        if macro["x"] - 8 <= x <= macro["x"] + macro["width"] + 8 and y >= plan["band_bottom"] - 3:
            return "by " + macro["wrapper"]
    return "band" if y >= plan["band_bottom"] else "logic"


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--paths", required=True)
    parser.add_argument("--floorplan", required=True)
    parser.add_argument("--top", type=int, default=6, help="registers listed for each class")
    args = parser.parse_args()
    summary, ends, paths = read(args.paths)
    plan = json.load(open(args.floorplan))

    print(f"period {summary['period']:.1f} ps: WNS {summary['wns']:.1f} ps, TNS {summary['tns'] / 1000:.2f} ns, "
          f"{summary['endpoints']} endpoints below {summary['below']:.1f} ps")
    bands = [-60, -40, -20, 0]
    print("endpoints below " + ", ".join(f"{b} ps: {sum(1 for s, _ in ends if s < b)}" for b in bands))
    print()
    by_class = defaultdict(list)
    for slack, pin in ends:
        from_report = next((p["class"] for p in paths if p["to"] == pin), None)
        name = from_report or (pin.split(".")[0] if "." in pin else "port:" + re.sub(r"\[.*", "", pin))
        by_class[name].append((slack, pin))
    print(f"{'class':<28}{'endpoints':>10}{'worst ps':>10}{'< -40':>7}   registers (endpoints)")
    for name, items in sorted(by_class.items(), key=lambda item: -len(item[1])):
        registers = Counter(register_of(pin) for _, pin in items)
        top = ", ".join(f"{reg.split('.', 1)[-1]} ({count})" for reg, count in registers.most_common(args.top))
        print(f"{name:<28}{len(items):>10}{min(s for s, _ in items):>10.1f}{sum(1 for s, _ in items if s < -40):>7}   {top}")

    for path in sorted(paths, key=lambda p: p["slack"]):
        stages = path["stages"]
        print()
        print(f"== {path['class']}: slack {path['slack']:.1f} ps, {path['from']} -> {path['to']}")
        launch, capture = path["clock"].get("launch"), path["clock"].get("capture")
        cells = sum(s["delay"] for s in stages if s["direction"] == "output")
        wires = sum(s["delay"] for s in stages[1:] if s["direction"] == "input")
        count = Counter(vt_of(s["cell"]) for s in stages if s["direction"] == "output")
        fanouts = [int(s["fanout"]) for s in stages if s["fanout"] not in ("-",)]
        places = Counter(where(s["x"], s["y"], plan) for s in stages if s["direction"] == "output")
        xs = [float(s["x"]) for s in stages if s["x"] != "-"]
        ys = [float(s["y"]) for s in stages if s["y"] != "-"]
        print(f"   clock: launch {launch[0] if launch else '-'} ps late, capture {capture[1] if capture else '-'} ps "
              f"early; data: cells {cells:.1f} ps in {sum(count.values())} stages, wires {wires:.1f} ps; "
              f"Vt {dict(count)}; largest fanout {max(fanouts) if fanouts else '-'}")
        if xs:
            print(f"   span x {min(xs):.1f}..{max(xs):.1f} um, y {min(ys):.1f}..{max(ys):.1f} um "
                  f"(macro band from y {plan['band_bottom']:.1f}); {dict(places)}")
        print(f"   {'arrival':>8} {'delay':>7}  {'pin':<52} {'cell':<26} {'Vt':<5} {'fo':>3}  {'x':>6} {'y':>6}")
        for s in stages:
            kind = "wire" if s["direction"] == "input" else "cell"
            print(f"   {s['arrival']:>8.1f} {s['delay']:>7.1f}  {s['pin'][-52:]:<52} {s['cell'][:26]:<26} "
                  f"{vt_of(s['cell']):<5} {s['fanout']:>3}  {s['x']:>6} {s['y']:>6}  {kind if s['direction'] != 'port' else ''}")
        if "required" in path:
            print(f"   required {path['required']:.1f} ps")


if __name__ == "__main__":
    main()
