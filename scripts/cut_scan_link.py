#!/usr/bin/env python3
import argparse
import re
import sys


def flop_at(order, chain, position):
    """Name of the flop at a position of a chain in the order file of the scan shift."""
    current = None
    for line in open(order):
        words = line.split()
        if words[:1] == ["chain"]:
            current = int(words[1])
        elif current == chain and len(words) == 3 and int(words[0]) == position:
            return words[1]
    return None


def main():
    parser = argparse.ArgumentParser(
        description="Copy a flat netlist with the scan input of one flop of a chain left open, so that the chain "
                    "is cut in front of it.")
    parser.add_argument("--order", required=True, help="chains.txt of a scan shift run on the netlist")
    parser.add_argument("--chain", type=int, required=True)
    parser.add_argument("--position", type=int, required=True)
    parser.add_argument("netlist")
    parser.add_argument("out")
    args = parser.parse_args()

    name = flop_at(args.order, args.chain, args.position)
    if name is None:
        sys.exit(f"{args.order}: chain {args.chain} has no flop at {args.position}")
    text = open(args.netlist).read()
    instance = re.compile(r"^\s*\w+\s+\\?" + re.escape(name) + r"\s+\(.*?;", re.M | re.S)
    match = instance.search(text)
    if not match:
        sys.exit(f"{args.netlist}: no instance {name}")
    open_net = f"scan_cut_{args.chain}"
    statement, count = re.subn(r"\.SI\(\s*([^()]*?)\s*\)", f".SI({open_net})", match.group(0))
    if count != 1:
        sys.exit(f"{args.netlist}: {name} has {count} SI pins")
    old = re.search(r"\.SI\(\s*([^()]*?)\s*\)", match.group(0)).group(1)
    text = text[:match.start()] + statement + text[match.end():]

    # The open net is declared with the module's other wires.
    text, count = re.subn(r"^(\s*wire\s)", rf" wire {open_net};\n\1", text, count=1, flags=re.M)
    if count != 1:
        sys.exit(f"{args.netlist}: no wire declaration")
    open(args.out, "w").write(text)
    print(f"chain {args.chain} cut in front of {name} (position {args.position}): SI was {old}, now {open_net}")


if __name__ == "__main__":
    main()
