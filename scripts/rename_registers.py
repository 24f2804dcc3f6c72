#!/usr/bin/env python3
"""Give each spare flip-flop that an ECO table puts to use the name of the RTL register it stands for."""
import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--table", required=True)
    parser.add_argument("netlist")
    parser.add_argument("out")
    args = parser.parse_args()

    names = {}
    for line in open(args.table):
        words = line.split()
        if len(words) == 3 and words[0] == "register":
            names[words[1]] = words[2]
    if not names:
        sys.exit(f"{args.table}: no register line")

    text = open(args.netlist).read()
    for spare, register in names.items():
        pattern = re.compile(r"(^\s*\S+\s+)" + re.escape(spare) + r"(\s*\()", re.M)
        text, count = pattern.subn(lambda match: match.group(1) + "\\" + register + " " + match.group(2), text)
        if count != 1:
            sys.exit(f"{args.netlist}: {count} instances named {spare}")
        print(f"{spare} -> {register}")
    open(args.out, "w").write(text)


if __name__ == "__main__":
    main()
