#!/usr/bin/env python3
import argparse
import re
import sys
from collections import Counter

BUFFERS = re.compile(r"^(BUF|HB)")


def lef_sizes(paths):
    sizes = {}
    for path in paths:
        name = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if len(words) >= 2 and words[0] == "MACRO":
                    name = words[1]
                elif name and len(words) >= 4 and words[0] == "SIZE":
                    sizes[name] = float(words[1]) * float(words[3])
    return sizes


def instances(path):
    """Cell name of every instance in the netlist's modules."""
    text = open(path).read()
    text = re.sub(r"//[^\n]*|/\*.*?\*/", "", text, flags=re.S)
    cells = Counter()
    keywords = {"module", "endmodule", "input", "output", "inout", "wire", "assign", "reg", "supply0", "supply1"}
    for statement in text.split(";"):
        match = re.match(r"\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(", statement)
        if match and match.group(1) not in keywords:
            cells[match.group(1)] += 1
    return cells


def main():
    parser = argparse.ArgumentParser(
        description="Count the cells of a flat gate netlist, with and without buffers.")
    parser.add_argument("--lef", nargs="+", default=[])
    parser.add_argument("netlist")
    args = parser.parse_args()
    cells = instances(args.netlist)
    if not cells:
        sys.exit(f"{args.netlist}: no cell instances found")
    sizes = lef_sizes(args.lef)
    macros = {name for name in cells if name.startswith("fakeram")}
    logic = {name: count for name, count in cells.items() if name not in macros}
    buffers = sum(count for name, count in logic.items() if BUFFERS.match(name))
    flops = sum(count for name, count in logic.items() if re.match(r"^(DFF|SDF)", name))
    area = sum(count * sizes.get(name, 0.0) for name, count in logic.items())
    macro_area = sum(cells[name] * sizes.get(name, 0.0) for name in macros)
    missing = sorted(name for name in cells if name not in sizes)
    print(f"cells {sum(logic.values())}")
    print(f"cells_without_buffers {sum(logic.values()) - buffers}")
    print(f"buffers {buffers}")
    print(f"flops {flops}")
    print(f"macros {sum(cells[name] for name in macros)}")
    print(f"cell_area_um2 {area:.1f}")
    print(f"macro_area_um2 {macro_area:.1f}")
    if args.lef and missing:
        sys.exit(f"no size in the LEF files for: {' '.join(missing)}")


if __name__ == "__main__":
    main()
