#!/usr/bin/env python3
"""Write a copy of a routed DEF with one known fault in its spare cells."""
import argparse
import re
import sys


def first_logic_net(text):
    nets = text[text.index("\nNETS "):]
    match = re.search(r"^ *- (?!spare_)(\S+) \( (?!PIN)", nets, re.M)
    return text.index("\nNETS ") + match.end(1)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--fault", required=True, choices=["missing", "input", "output"])
    parser.add_argument("source")
    parser.add_argument("target")
    args = parser.parse_args()
    text = open(args.source).read()

    # missing: spare_0_0 is taken out; input: spare_1_0's A1 moves from its tie net onto a logic net;
    # output: spare_2_0's Y joins a logic net.
    if args.fault == "missing":
        text, count = re.subn(r"^ *- spare_0_0 .*\n", "", text, flags=re.M)
        text = re.sub(r" \( spare_0_0 \S+ \)", "", text)
    elif args.fault == "input":
        count = text.count(" ( spare_1_0 A1 )")
        text = text.replace(" ( spare_1_0 A1 )", "")
        where = first_logic_net(text)
        text = text[:where] + " ( spare_1_0 A1 )" + text[where:]
    else:
        count = 1
        where = first_logic_net(text)
        text = text[:where] + " ( spare_2_0 Y )" + text[where:]
    if count != 1:
        sys.exit(f"{args.source}: the {args.fault} fault found {count} places, not one")
    open(args.target, "w").write(text)


if __name__ == "__main__":
    main()
