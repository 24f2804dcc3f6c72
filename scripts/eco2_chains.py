#!/usr/bin/env python3
"""Renew the scan chain report for the spare flip-flops that release 1.4's table splices into the chains."""
import argparse
import sys


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--order", required=True, help="chain order traced on release 1.3 (chains.txt of its scan shift)")
    parser.add_argument("--report", required=True, help="release 1.3's chain report")
    parser.add_argument("--table", required=True, help="the ECO's table")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    # CHAINS OF RELEASE 1.3
    chains, current = {}, None
    for line in open(args.order):
        words = line.split()
        if words[0] == "chain":
            current = int(words[1])
            chains[current] = []
        else:
            chains[current].append(words[1])
    where = {name: (chain, position) for chain, flops in chains.items() for position, name in enumerate(flops)}

    # SPLICES
    # A used spare flip-flop whose scan input comes from a chain's flip-flop and whose output moves to the
    # next one's scan input sits between the two.
    spares, followers = {}, {}
    for line in open(args.table):
        words = line.split()
        if not words or words[0].startswith("#"):
            continue
        if words[0] == "use" and words[3].startswith("SDF"):
            pins = dict(word.split("=", 1) for word in words[5:])
            spares[pins["QN"]] = words[2]
        elif words[0] == "rewire" and words[2] == "SI":
            followers[words[4]] = words[1]
    for net, spare in spares.items():
        follower = followers.get(net)
        if follower is None or follower not in where:
            sys.exit(f"{spare}: its output moves to no chain's scan input")
        chain, position = where[follower]
        if position == 0:
            sys.exit(f"{spare}: splicing ahead of a chain's first flip-flop is not handled")
        chains[chain].insert(position, spare)
        print(f"{spare} spliced into chain {chain} ahead of {follower}, position {position}")

    # REPORT
    escape = lambda name: name.replace("[", "\\[").replace("]", "\\]")
    with open(args.out, "w") as out:
        for line in open(args.report):
            words = line.split()
            if len(words) == 6 and words[0] == "chain":
                flops = chains[int(words[1])]
                line = f"chain {words[1]} {words[2]} {len(flops)} {escape(flops[0])} {escape(flops[-1])}\n"
            out.write(line)


if __name__ == "__main__":
    main()
