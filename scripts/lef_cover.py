#!/usr/bin/env python3
"""Obstruct whole layers of a block's LEF abstract, and check a LEF so obstructed."""
import argparse
import re
import sys

LAYER = re.compile(r"^(\s*)LAYER\s+(\S+)\s*;\s*$")
RECT = re.compile(r"^\s*RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;\s*$")


def fail(message):
    sys.exit(f"lef_cover: {message}")


def split(path):
    """The LEF as its lines, with the OBS section's span and its shapes by layer."""
    try:
        with open(path, encoding="utf-8") as handle:
            lines = handle.read().splitlines(keepends=True)
    except OSError as error:
        fail(f"{path}: {error}")
    macros = [number for number, line in enumerate(lines) if re.match(r"^MACRO\s", line)]
    if len(macros) != 1:
        fail(f"{path}: {len(macros)} macros, expected one")
    size = next((re.match(r"^\s*SIZE\s+(\S+)\s+BY\s+(\S+)\s*;", line) for line in lines
                 if re.match(r"^\s*SIZE\s", line)), None)
    if not size:
        fail(f"{path}: no SIZE")
    starts = [number for number, line in enumerate(lines) if line.strip() == "OBS"]
    if len(starts) != 1:
        fail(f"{path}: {len(starts)} OBS sections, expected one")
    start = starts[0]
    end = next((number for number in range(start + 1, len(lines)) if lines[number].strip() == "END"), None)
    if end is None:
        fail(f"{path}: file ends inside OBS")
    layers = {}
    order = []
    layer = None
    for number in range(start + 1, end):
        line = lines[number]
        match = LAYER.match(line)
        if match:
            layer = match.group(2)
            if layer in layers:
                fail(f"{path}:{number + 1}: layer {layer} appears twice in OBS")
            layers[layer] = []
            order.append(layer)
            continue
        match = RECT.match(line)
        if not match or layer is None:
            fail(f"{path}:{number + 1}: not a RECT of a layer: {line.strip()}")
        layers[layer].append(tuple(match.groups()))
    return lines, start, end, (size.group(1), size.group(2)), layers, order


def cover(source, destination, covered):
    lines, start, end, (width, height), layers, order = split(source)
    body = []
    for layer in order + [layer for layer in covered if layer not in layers]:
        body.append(f"    LAYER {layer} ;\n")
        shapes = [("0", "0", width, height)] if layer in covered else layers[layer]
        body += [f"     RECT  {' '.join(shape)} ;\n" for shape in shapes]
    with open(destination, "w", encoding="utf-8") as handle:
        handle.writelines(lines[:start + 1] + body + lines[end:])
    dropped = sum(len(layers.get(layer, [])) for layer in covered)
    print(f"lef_cover: {destination}: {', '.join(covered)} obstructed whole ({dropped} rectangles replaced)")


def check(path, reference, covered):
    lines, start, end, (width, height), layers, order = split(path)
    reference_lines, reference_start, reference_end, _, reference_layers, reference_order = split(reference)
    failures = []
    if lines[:start] != reference_lines[:reference_start] or lines[end:] != reference_lines[reference_end:]:
        failures.append("the LEF differs from its reference outside the obstructions")
    expected_order = reference_order + [layer for layer in covered if layer not in reference_layers]
    if order != expected_order:
        failures.append(f"obstruction layers {order} differ from the expected {expected_order}")
    for layer in expected_order:
        shapes = layers.get(layer, [])
        if layer in covered:
            if [tuple(float(value) for value in shape) for shape in shapes] != \
                    [(0.0, 0.0, float(width), float(height))]:
                failures.append(f"{layer}: {len(shapes)} obstructions, not the whole block")
        elif shapes != reference_layers.get(layer):
            failures.append(f"{layer}: obstructions differ from the reference's")
    for layer in order:
        print(f"{layer:6} {len(reference_layers.get(layer, [])):8} {len(layers[layer]):8}"
              f"{'  whole block' if layer in covered else ''}")
    for failure in failures:
        print(f"FAIL {failure}")
    print(f"LEF COVER CHECK {'FAIL' if failures else 'PASS'} {path}: {len(failures)} failures")
    return not failures


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)
    covering = commands.add_parser("cover", help="write the LEF with the named layers obstructed whole")
    covering.add_argument("source", metavar="LEF")
    covering.add_argument("destination", metavar="OUT")
    checking = commands.add_parser("check", help="check a covered LEF against the LEF it came from")
    checking.add_argument("lef", metavar="LEF")
    checking.add_argument("--reference", required=True, metavar="LEF")
    for command in (covering, checking):
        command.add_argument("--layers", required=True, help="layers obstructed whole, comma separated")
    args = parser.parse_args()
    covered = [layer for layer in args.layers.split(",") if layer]
    if args.command == "cover":
        cover(args.source, args.destination, covered)
    else:
        sys.exit(0 if check(args.lef, args.reference, covered) else 1)


if __name__ == "__main__":
    main()
