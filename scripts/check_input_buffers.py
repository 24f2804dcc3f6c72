#!/usr/bin/env python3
"""Check that each input pin of a routed block drives one buffer beside the pin.

For every input pin but those skipped, the pin's net must hold the pin and one cell input, of a buffer cell
(a master named BUF*), and that input's shape must lie within the given distance of the pin's shape
(Manhattan distance between their centres, in um). Prints one line a pin and fails on any miss.
"""
import argparse
import sys

from lefdef import read_def, read_lef


def pin_centre(pin):
    x1, y1, x2, y2 = pin.box
    return pin.x + (x1 + x2) / 2, pin.y + (y1 + y2) / 2


def cell_pin_centre(component, macro, pin_name):
    """Centre of the first shape of a cell's pin, in the die, for the orientations the rows use."""
    shapes = macro.pins[pin_name].shapes if pin_name in macro.pins else []
    if not shapes:
        return component.x + macro.width / 2, component.y + macro.height / 2
    _, x1, y1, x2, y2 = shapes[0]
    x, y = (x1 + x2) / 2, (y1 + y2) / 2
    if component.orient in ("S", "FN"):
        x = macro.width - x
    if component.orient in ("S", "FS"):
        y = macro.height - y
    if component.orient not in ("N", "S", "FN", "FS"):
        raise ValueError(f"{component.name}: orientation {component.orient} is not a row orientation")
    return component.x + x, component.y + y


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--skip", nargs="*", default=[], help="input pins left out (the clocks)")
    parser.add_argument("--within", type=float, required=True, help="largest distance from pin to buffer, um")
    args = parser.parse_args()

    lef = read_lef(args.lef)
    design = read_def(args.def_path)
    inputs = sorted(name for name, pin in design.pins.items()
                    if pin.direction == "INPUT" and pin.use == "SIGNAL" and name not in args.skip)
    if not inputs:
        print("FAIL: the DEF has no input pins to check")
        print("INPUT BUFFER CHECK FAIL")
        return 1
    missing = [name for name in args.skip if name not in design.pins]
    failures = 0
    worst = 0.0
    if missing:
        print(f"FAIL: skipped pins not in the DEF: {' '.join(missing)}")
        failures += 1
    for name in inputs:
        pin = design.pins[name]
        if not pin.box or pin.box == (0, 0, 0, 0) or not pin.status:
            print(f"FAIL {name}: the pin has no placed shape")
            failures += 1
            continue
        connections = design.nets.get(pin.net)
        if connections is None:
            print(f"FAIL {name}: its net {pin.net} is not in the DEF")
            failures += 1
            continue
        loads = [(cell, cell_pin) for cell, cell_pin in connections if cell != "PIN"]
        if len(loads) != 1:
            print(f"FAIL {name}: drives {len(loads)} cell pins, not one buffer")
            failures += 1
            continue
        cell, cell_pin = loads[0]
        component = design.components.get(cell)
        if component is None or component.master not in lef.macros:
            print(f"FAIL {name}: load {cell} has no placed cell of a known master")
            failures += 1
            continue
        if not component.master.startswith("BUF"):
            print(f"FAIL {name}: drives {cell} ({component.master}), not a buffer")
            failures += 1
            continue
        px, py = pin_centre(pin)
        cx, cy = cell_pin_centre(component, lef.macros[component.master], cell_pin)
        distance = abs(px - cx) + abs(py - cy)
        worst = max(worst, distance)
        verdict = "ok" if distance <= args.within else "FAIL"
        if distance > args.within:
            failures += 1
            print(f"FAIL {name}: buffer {cell} ({component.master}) at {distance:.2f} um, more than {args.within} um")
        else:
            print(f"{verdict} {name}: buffer {cell} ({component.master}) at {distance:.2f} um")
    print(f"input pins checked: {len(inputs)}; skipped: {' '.join(args.skip) or 'none'}")
    print(f"farthest buffer input from its pin: {worst:.2f} um (bound {args.within} um)")
    print(f"failures: {failures}")
    print("INPUT BUFFER CHECK FAIL" if failures else "INPUT BUFFER CHECK PASS")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
