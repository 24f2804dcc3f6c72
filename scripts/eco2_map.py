#!/usr/bin/env python3
"""Map release 1.4's gates (eco2/gates.txt) onto release 1.3's free spare cells and write the ECO's table."""
import argparse
import re
import sys
from collections import defaultdict

from lefdef import read_def, read_lef

SPARE = re.compile(r"^spare_(\d+)_(\d+)$")
REGISTER = re.compile(r"^(SDF|DFF|ASYNC)")
CLOCK_BUFFER = re.compile(r"^(BUF|CLKBUF|HB|INV)")

# Spare cells that can stand for each function, first choice first, with the pins they take.
FORMS = {
    "AND2": [("AND2x2_ASAP7_75t_L", {"A": "A", "B": "B"}), ("AO221x1_ASAP7_75t_L", {"A": "A1", "B": "A2"})],
    "AO221": [("AO221x1_ASAP7_75t_L", None)],
    "AO32": [("AO32x1_ASAP7_75t_L", None)],
    "OAI21": [("OAI21x1_ASAP7_75t_L", None)],
    "OR2": [("OR2x2_ASAP7_75t_L", None)],
    "NAND2": [("NAND2x1_ASAP7_75t_L", None)],
    "NOR2": [("NOR2x1_ASAP7_75t_L", None)],
    "XNOR2": [("XNOR2x1_ASAP7_75t_L", None)],
    "INV": [("INVx1_ASAP7_75t_L", {"A": "A"}), ("NAND2x1_ASAP7_75t_L", {"A": "A+B"}),
            ("NOR2x1_ASAP7_75t_L", {"A": "A+B"})],
    "BUF": [("BUFx2_ASAP7_75t_L", None)],
}
FLOP = "SDFHx1_ASAP7_75t_L"
TIE_HIGH = "TIEHIx1_ASAP7_75t_L"


def read_gates(path):
    gates, rewires = [], []
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            words = line.split("#")[0].split()
            if not words:
                continue
            if words[0] == "gate" and len(words) >= 4:
                pins = dict(word.split("=", 1) for word in words[3:])
                gates.append({"name": words[1], "function": words[2], "pins": pins})
            elif words[0] == "flop" and len(words) >= 4:
                pins = dict(word.split("=", 1) for word in words[3:])
                gates.append({"name": words[1], "function": "FLOP", "like": words[2], "pins": pins})
            elif words[0] == "rewire" and len(words) == 4:
                rewires.append(tuple(words[1:]))
            else:
                sys.exit(f"{path}:{number}: unread line: {line.strip()}")
    return gates, rewires


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--gates", required=True)
    parser.add_argument("--def", dest="def_path", required=True, help="release 1.3's final DEF")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--register", required=True, help="RTL name of the new register, for the proof")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    lef = read_lef(args.lef)
    design = read_def(args.def_path)
    gates, rewires = read_gates(args.gates)
    names = {gate["name"] for gate in gates}

    def centre(name):
        component = design.components[name]
        macro = lef.macros[component.master]
        return component.x + macro.width / 2, component.y + macro.height / 2

    def direction(component, pin):
        return lef.macros[design.components[component].master].pins[pin].direction

    driver, loads, pin_net = {}, defaultdict(list), {}
    for net, connections in design.nets.items():
        for component, pin in connections:
            if component == "PIN":
                continue
            pin_net[(component, pin)] = net
            if direction(component, pin) == "OUTPUT":
                driver[net] = component
            else:
                loads[net].append((component, pin))

    for gate in gates:
        for pin, net in gate["pins"].items():
            if not net.startswith("@") and net != "1" and net not in design.nets:
                sys.exit(f"{gate['name']}/{pin}: no net {net} in the DEF")
            if net.startswith("@") and net[1:] not in names:
                sys.exit(f"{gate['name']}/{pin}: no gate {net[1:]}")
    for instance, pin, net in rewires:
        if (instance, pin) not in pin_net:
            sys.exit(f"rewire: no pin {instance}/{pin} in the DEF")
        if not net.startswith("@") or net[1:] not in names:
            sys.exit(f"rewire {instance}/{pin}: {net} is not a gate")

    # PLACES TO AIM AT
    # Each gate aims at the mean of the released cells it touches: the drivers of its inputs and the cells
    # whose pins move to its output. A gate that touches only other gates takes their mean, in a few passes.
    touched = defaultdict(list)
    for gate in gates:
        for net in gate["pins"].values():
            if net in driver:
                touched[gate["name"]].append(centre(driver[net]))
    for instance, pin, net in rewires:
        touched[net[1:]].append(centre(instance))
    aim = {name: tuple(sum(p[i] for p in points) / len(points) for i in (0, 1))
           for name, points in touched.items() if points}
    for _ in range(4):
        for gate in gates:
            near = [aim[net[1:]] for net in gate["pins"].values() if net.startswith("@") and net[1:] in aim]
            near += [aim[g["name"]] for g in gates if "@" + gate["name"] in g["pins"].values() and g["name"] in aim]
            if near and gate["name"] not in touched:
                aim[gate["name"]] = tuple(sum(p[i] for p in near) / len(near) for i in (0, 1))
    missing = [gate["name"] for gate in gates if gate["name"] not in aim]
    if missing:
        sys.exit(f"no place to aim at for {missing}")

    # FREE SPARES
    free = defaultdict(list)
    group_of = {}
    for name, component in design.components.items():
        match = SPARE.match(name)
        if match:
            free[component.master].append(name)
            group_of[name] = int(match.group(1))

    def nearest(master, point):
        return min(free[master], key=lambda spare: abs(centre(spare)[0] - point[0]) + abs(centre(spare)[1] - point[1]),
                   default=None)

    # Flip-flops first, then the gates by how far their best spare is, so that crowded spots go to those
    # that have no other choice.
    choice = {}
    for gate in [g for g in gates if g["function"] == "FLOP"]:
        spare = nearest(FLOP, aim[gate["name"]])
        if spare is None:
            sys.exit("no spare flip-flop left")
        free[FLOP].remove(spare)
        choice[gate["name"]] = (spare, FLOP, None)
    pending = [g for g in gates if g["function"] != "FLOP"]
    while pending:
        def best(gate):
            options = []
            for rank, (master, pins) in enumerate(FORMS[gate["function"]]):
                spare = nearest(master, aim[gate["name"]])
                if spare is not None:
                    x, y = centre(spare)
                    distance = abs(x - aim[gate["name"]][0]) + abs(y - aim[gate["name"]][1])
                    options.append((distance + 5.0 * rank, spare, master, pins))
            if not options:
                sys.exit(f"no spare left for {gate['name']} ({gate['function']})")
            return min(options)
        scored = sorted(((best(gate), gate) for gate in pending), key=lambda item: -item[0][0])
        (_, spare, master, pins), gate = scored[0]
        free[master].remove(spare)
        choice[gate["name"]] = (spare, master, pins)
        pending.remove(gate)

    # CLOCK AND SCAN OF EACH FLIP-FLOP
    # The clock is the leaf net of the register that the flip-flop is clocked like. The scan splice takes
    # the chain link between two flip-flops on that leaf that adds the least wire.
    splices = {}
    for gate in [g for g in gates if g["function"] == "FLOP"]:
        spare = choice[gate["name"]][0]
        like = gate["like"]
        if (like, "CLK") not in pin_net:
            sys.exit(f"{gate['name']}: no register {like}")
        leaf = pin_net[(like, "CLK")]
        sx, sy = centre(spare)
        links = []
        for component, pin in loads[leaf]:
            if pin != "CLK" or (component, "SI") not in pin_net:
                continue
            net = pin_net[(component, "SI")]
            source = driver.get(net)
            if source is None or not REGISTER.match(design.components[source].master) \
                    or pin_net.get((source, "CLK")) != leaf:
                continue
            (ex, ey), (fx, fy) = centre(source), centre(component)
            added = abs(ex - sx) + abs(ey - sy) + abs(fx - sx) + abs(fy - sy) - abs(ex - fx) - abs(ey - fy)
            links.append((added, source, component, net))
        if not links:
            sys.exit(f"{gate['name']}: no chain link between two flip-flops on {leaf}")
        added, source, follower, net = min(links)
        scan_enable = pin_net[(follower, "SE")]
        splices[gate["name"]] = (leaf, source, follower, net, scan_enable, added)

    # TIE-HIGH CELLS
    tie_high = {}
    for gate in gates:
        if "1" in gate["pins"].values():
            group = group_of[choice[gate["name"]][0]]
            tie_high[group] = next(name for name, g in group_of.items()
                                   if g == group and design.components[name].master == TIE_HIGH)

    # TABLE
    def net_name(reference, group=None):
        if reference.startswith("@"):
            return f"eco2_{reference[1:]}"
        if reference == "1":
            return f"eco2_high_{group}"
        return reference

    lines = []
    for gate in gates:
        spare, master, pins = choice[gate["name"]]
        group = group_of[spare]
        x, y = centre(spare)
        distance = abs(x - aim[gate["name"]][0]) + abs(y - aim[gate["name"]][1])
        connections = []
        for pin, reference in gate["pins"].items():
            target = pins.get(pin, pin) if pins else pin
            for spare_pin in target.split("+"):
                connections.append(f"{spare_pin}={net_name(reference, group)}")
        if gate["function"] == "FLOP":
            leaf, source, follower, net, scan_enable, _ = splices[gate["name"]]
            connections += [f"CLK={leaf}", f"SI={net}", f"SE={scan_enable}", f"QN=eco2_{gate['name']}"]
        else:
            connections.append(f"Y=eco2_{gate['name']}")
        lines.append(f"use {gate['name']} {spare} {master} {distance:.1f} " + " ".join(connections))
    for group, spare in sorted(tie_high.items()):
        lines.append(f"use high_{group} {spare} {TIE_HIGH} 0.0 H=eco2_high_{group}")
    for instance, pin, reference in rewires:
        lines.append(f"rewire {instance} {pin} {pin_net[(instance, pin)]} {net_name(reference)}")
    for name, (leaf, source, follower, net, scan_enable, added) in splices.items():
        lines.append(f"rewire {follower} SI {net} eco2_{name}")
        lines.append(f"register {choice[name][0]} {args.register}")

    with open(args.out, "w") as out:
        out.write("# Written by scripts/eco2_map.py from eco2/gates.txt and release 1.3's final DEF; do not edit.\n")
        out.write("# use NAME SPARE MASTER DISTANCE_UM PIN=NET ...   (the distance is to the cells the gate touches)\n")
        out.write("# rewire INSTANCE PIN OLD_NET NEW_NET\n")
        out.write("# register SPARE RTL_REGISTER   (the spare flip-flop that stands for the register)\n")
        for line in lines:
            out.write(line + "\n")
    for gate in gates:
        spare, master, _ = choice[gate["name"]]
        print(f"{gate['name']:18s} {spare:14s} {master:22s} aim ({aim[gate['name']][0]:6.1f}, {aim[gate['name']][1]:6.1f})"
              f" spare ({centre(spare)[0]:6.1f}, {centre(spare)[1]:6.1f})")
    for name, (leaf, source, follower, net, scan_enable, added) in splices.items():
        print(f"{name}: clock {leaf}, scan {source} -> {choice[name][0]} -> {follower} (+{added:.1f} um), enable {scan_enable}")


if __name__ == "__main__":
    main()
