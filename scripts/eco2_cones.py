#!/usr/bin/env python3
"""The cone of release 1.4's change: the endpoints of the patched synthesis whose function differs from
release 1.3's routed netlist, the registers that the database lacks, and the cells of the new cones that no
database net already computes, by unit. It reuses the signatures of scripts/eco_cones.py (4,096 random
patterns through the Liberty functions, ports and registers named alike). Unlike release 1.1's ECO, the
change may add registers; their outputs are new sources here and their inputs new endpoints. The report is
the plan's cone; the mapping onto spares is made by hand from it (eco2/gates.txt)."""
import argparse
import re
import sys
import threading
from collections import Counter, defaultdict

import eco_cones
from eco_cones import (Netlist, Signatures, Cones, read_functions, endpoints, exclusive_cone, base_name,
                       SEQUENTIAL, BUFFERS, read_lef, telling)


def unit(name):
    match = re.match(r"\\?(u_\w+)[./]", name)
    return match.group(1) if match else "top"


class NewCones(Cones):
    """Cones that stop at registers the database lacks, which are listed instead of refused."""

    def __init__(self, *args, **kwargs):
        super().__init__(*args, **kwargs)
        self.new_registers = set()

    def reference(self, net):
        driver = self.new.driver.get(net)
        if driver is not None:
            name, pin = driver
            master, _ = self.new.cells[name]
            if SEQUENTIAL.match(base_name(master)):
                signature = self.new_signatures.of(net)
                if not (telling(signature) and signature in self.available):
                    self.new_registers.add(name)
                    return f"newreg:{name}/{pin}"
        return super().reference(net)


def main():
    parser = argparse.ArgumentParser(description=__doc__.split("\n")[0])
    parser.add_argument("--new", required=True)
    parser.add_argument("--base", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--ignore-ports", nargs="*", default=[])
    parser.add_argument("--report", required=True)
    args = parser.parse_args()

    lef = read_lef(args.lef)
    new = Netlist(args.new, lef)
    base = Netlist(args.base, lef)
    functions = read_functions(args.liberty)
    new_signatures = Signatures(new, functions)
    base_signatures = Signatures(base, functions)

    new_ends = {key: net for key, net in endpoints(new).items()
                if not (key[0] == "port" and re.sub(r"\[\d+\]$", "", key[1]) in args.ignore_ports)}
    base_ends = endpoints(base)
    added = sorted(key for key in new_ends if key not in base_ends)
    changed = sorted(key for key, net in new_ends.items()
                     if key in base_ends and new_signatures.of(net) != base_signatures.of(base_ends[key]))
    if any(key[0] == "port" for key in changed + added):
        sys.exit("an output port changed function: " + ", ".join(k[1] for k in changed + added if k[0] == "port"))

    dead = exclusive_cone(base, {key: base_ends[key] for key in changed})
    cones = NewCones(new, new_signatures, base, base_signatures, dead, "eco2")
    connections = [(key, cones.reference(new_ends[key])) for key in changed + added]
    # the new registers' own inputs are endpoints too
    done = {key for key, _ in connections}
    while True:
        more = [(name, pin) for name in sorted(cones.new_registers) for pin in ("D",)
                if (name, pin) not in done and (name, pin) in new_ends]
        if not more:
            break
        for key in more:
            done.add(key)
            connections.append((key, cones.reference(new_ends[key])))

    by_unit = defaultdict(Counter)
    for original, (copy, master, pins) in cones.copied.items():
        by_unit[unit(original)][base_name(master)] += 1
    with open(args.report, "w") as report:
        report.write("# Written by scripts/eco2_cones.py: the patched synthesis against release 1.3's routed netlist.\n")
        report.write(f"new netlist: {len(new.cells)} cells; database netlist: {len(base.cells)} cells\n")
        report.write(f"endpoints compared: {len(new_ends)}; changed: {len(changed)}; new: {len(added)}\n")
        report.write(f"registers the database lacks: {len(cones.new_registers)}\n")
        for name in sorted(cones.new_registers):
            report.write(f"  {name} {new.cells[name][0]}\n")
        report.write(f"cells of the new cones that no database net computes: {len(cones.copied)}\n")
        for name in sorted(by_unit):
            report.write(f"  {name}: " + ", ".join(f"{kind} {count}" for kind, count in sorted(by_unit[name].items()))
                         + f" ({sum(by_unit[name].values())})\n")
        report.write(f"database nets the new cones read: {len(cones.reused)}\n")
        report.write(f"database cells that only the changed endpoints read: {len(dead)}\n")
        for name in sorted(dead):
            report.write(f"  {name} {base.cells[name][0]}\n")
        report.write("changed and new endpoints, by unit:\n")
        for (instance, pin), reference in sorted(connections, key=lambda c: (unit(c[0][0]), c[0])):
            report.write(f"  {unit(instance)} {instance} {pin} <- {reference}\n")
        report.write("cells of the new cones:\n")
        for original, (copy, master, pins) in sorted(cones.copied.items(), key=lambda c: (unit(c[0]), c[0])):
            report.write(f"  {unit(original)} {original} {master} " +
                         " ".join(f"{pin}={ref}" for pin, ref in sorted(pins.items())) + "\n")
    print(open(args.report).read(), end="")


if __name__ == "__main__":
    sys.setrecursionlimit(1000000)
    threading.stack_size(512 * 1024 * 1024)
    status = []

    def run():
        try:
            main()
            status.append(0)
        except SystemExit as stop:
            if stop.code not in (None, 0):
                print(stop.code, file=sys.stderr)
            status.append(1 if stop.code not in (None, 0) else 0)

    thread = threading.Thread(target=run)
    thread.start()
    thread.join()
    sys.exit(status[0] if status else 1)
