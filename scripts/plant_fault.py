#!/usr/bin/env python3
"""Copy a flat routed netlist with one two-input gate swapped for a cell of another function."""
import argparse
import re
import sys
from collections import deque

# SWAP TABLE
PAIRS = [("AND2x2", "OR2x2"), ("AND2x4", "OR2x4"), ("AND2x6", "OR2x6"),
         ("NAND2x1", "NOR2x1"), ("NAND2x1p5", "NOR2x1p5"), ("NAND2x2", "NOR2x2"),
         ("NAND2xp33", "NOR2xp33"), ("NAND2xp67", "NOR2xp67"),
         ("XOR2x1", "XNOR2x1"), ("XOR2x2", "XNOR2x2"), ("XOR2xp5", "XNOR2xp5")]
SWAP = {**dict(PAIRS), **{new: old for old, new in PAIRS}}
SUFFIX = re.compile(r"^(\w+?)(_ASAP7_75t_S?L)$")

OUTPUT_PINS = {"Y", "SN", "CON"}
CLOCK_PINS = {"CLK", "clk"}

INSTANCE = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((\s*\..*?)\);", re.M | re.S)
PIN = re.compile(r"\.(\w+)\s*\(([^()]*)\)")


def partner(cell):
    match = SUFFIX.match(cell)
    if not match or match.group(1) not in SWAP:
        return None
    return SWAP[match.group(1)] + match.group(2)


def nets_of(value):
    return [net.strip() for net in value.strip().strip("{}").split(",") if net.strip()]


def read(text):
    instances = {}
    for match in INSTANCE.finditer(text):
        cell, name, body = match.groups()
        pins = [(pin, nets_of(value)) for pin, value in PIN.findall(body)]
        instances[name.lstrip("\\")] = {"cell": cell, "span": match.span(1), "pins": pins,
                                        "sequential": any(pin in CLOCK_PINS for pin, _ in pins)}
    return instances


def combinational_drivers(instances):
    drivers = {}
    for name, instance in instances.items():
        if not instance["sequential"]:
            for pin, nets in instance["pins"]:
                if pin in OUTPUT_PINS:
                    drivers[nets[0]] = name
    return drivers


def d_net(instance):
    return next((nets[0] for pin, nets in instance["pins"] if pin == "D"), None)


# BACKWARD FROM A REGISTER
# Breadth first from the D pin, so that the chosen gate is the swappable one with the fewest gates between
# it and the register; ties go to pin order, which makes the choice repeatable.
def nearest_in_cone(instances, register):
    drivers = combinational_drivers(instances)
    start = drivers.get(d_net(instances[register]))
    queue, seen = deque([(start, 0)] if start else []), {start}
    while queue:
        name, depth = queue.popleft()
        instance = instances[name]
        if partner(instance["cell"]):
            return name, depth
        for pin, nets in instance["pins"]:
            if pin not in OUTPUT_PINS:
                for net in nets:
                    driver = drivers.get(net)
                    if driver and driver not in seen:
                        seen.add(driver)
                        queue.append((driver, depth + 1))
    return None, None


# FORWARD TO A REGISTER
def nearest_register(instances, start):
    loads = {}
    for name, instance in instances.items():
        for pin, nets in instance["pins"]:
            if pin not in OUTPUT_PINS:
                for net in nets:
                    loads.setdefault(net, []).append((name, pin))
    queue, seen = deque([(start, 0)]), {start}
    while queue:
        name, depth = queue.popleft()
        for pin, nets in instances[name]["pins"]:
            if pin not in OUTPUT_PINS:
                continue
            for load, load_pin in loads.get(nets[0], []):
                if instances[load]["sequential"]:
                    if load_pin == "D":
                        return load, depth
                elif load not in seen:
                    seen.add(load)
                    queue.append((load, depth + 1))
    return None, None


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    choice = parser.add_mutually_exclusive_group(required=True)
    choice.add_argument("--cone", metavar="REGISTER",
                        help="the flip-flop whose instance name starts with this; the swappable gate nearest its D pin")
    choice.add_argument("--instance", metavar="NAME", help="this gate")
    parser.add_argument("netlist")
    parser.add_argument("out")
    args = parser.parse_args()
    text = open(args.netlist).read()
    instances = read(text)
    if not instances:
        sys.exit(f"{args.netlist}: no cell instances")

    if args.cone:
        registers = sorted(name for name, instance in instances.items()
                           if instance["sequential"] and name.startswith(args.cone) and d_net(instance))
        if len(registers) != 1:
            sys.exit(f"{args.netlist}: {len(registers)} flip-flops start with {args.cone}; name exactly one")
        register = registers[0]
        gate, depth = nearest_in_cone(instances, register)
        if not gate:
            sys.exit(f"{args.netlist}: no gate of the swap table in the cone of {register}")
    else:
        gate = args.instance.lstrip("\\")
        if gate not in instances:
            sys.exit(f"{args.netlist}: no instance {args.instance}")
        register, depth = nearest_register(instances, gate)

    old = instances[gate]["cell"]
    new = partner(old)
    if not new:
        sys.exit(f"{args.netlist}: no partner for {old} of {gate} in the swap table")
    start, end = instances[gate]["span"]
    faulted = text[:start] + new + text[end:]
    if faulted == text:
        sys.exit(f"{args.netlist}: the copy is unchanged")
    open(args.out, "w").write(faulted)

    path = f"{depth + 1} gate{'s' if depth else ''}"
    feeds = f"{register} through {path}" if register else "no flip-flop"
    print(f"fault: {gate} {old} -> {new}, feeds {feeds}")


if __name__ == "__main__":
    main()
