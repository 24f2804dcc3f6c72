#!/usr/bin/env python3
import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser(
        description="Copy a flat Verilog netlist with one port of the top taken off; its nets stay as wires.")
    parser.add_argument("--port", required=True)
    parser.add_argument("netlist")
    parser.add_argument("out")
    args = parser.parse_args()
    text = open(args.netlist).read()
    port = re.escape(args.port)

    header = re.search(r"\bmodule\s+\S+\s*\((.*?)\);", text, re.S)
    if not header:
        sys.exit(f"{args.netlist}: no module header")
    names = [name.strip() for name in header.group(1).split(",")]
    if args.port not in names:
        sys.exit(f"{args.netlist}: no port {args.port}")
    kept = ",\n    ".join(name for name in names if name != args.port)
    text = text[:header.start(1)] + kept + text[header.end(1):]

    declaration = re.compile(rf"^(\s*)(?:output|input|inout)(\s*(?:\[[^\]]*\]\s*)?){port}\s*;", re.M)
    text, count = declaration.subn(rf"\1wire\2{args.port};", text, count=1)
    if count != 1:
        sys.exit(f"{args.netlist}: no declaration of {args.port}")
    open(args.out, "w").write(text)


if __name__ == "__main__":
    main()
