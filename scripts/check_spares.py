#!/usr/bin/env python3
"""Check the spare cell groups of a routed DEF against their table."""
import argparse
import re
import sys
from collections import defaultdict

from lefdef import read_def, read_lef

SPARE = re.compile(r"^spare_(\d+)_(tie_)?(\d+)$")
REGISTER = re.compile(r"^(SDF|DFF|DHL|DLL|ASYNC)")
NOT_LOGIC = re.compile(r"^(FILLER|DECAP|TAPCELL)")


def read_table(path):
    table = {"mix": [], "tie_high_count": 0}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            words = line.split("#")[0].split()
            if not words:
                continue
            key, values = words[0], words[1:]
            if key == "cell":
                table["mix"] += [values[0]] * int(values[1])
            elif key == "tie_low":
                table["tie_low"] = values[0]
            elif key == "tie_high":
                table["tie_high"], table["tie_high_count"] = values[0], int(values[1])
            elif key in ("tie_fanout", "clock_keepout", "group_radius", "reach"):
                table[key] = float(values[0])
            elif key in ("grid_origin", "grid_pitch"):
                table[key] = tuple(float(value) for value in values[:2])
            else:
                sys.exit(f"{path}:{number}: unread table line: {line.strip()}")
    return table


def read_eco(path):
    uses, rewires = {}, []
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            words = line.split()
            if not words or words[0].startswith("#"):
                continue
            where = f"{path}:{number}"
            if words[0] == "use" and len(words) >= 6:
                name, spare, master, distance = words[1:5]
                pins = dict(word.split("=", 1) for word in words[5:] if "=" in word)
                try:
                    distance = float(distance)
                except ValueError:
                    sys.exit(f"{where}: distance {distance} is not a number")
                if len(pins) != len(words) - 5 or not all(pins.values()):
                    sys.exit(f"{where}: pins must be given once each as PIN=NET: {line.strip()}")
                if spare in uses:
                    sys.exit(f"{where}: {spare} is used twice")
                uses[spare] = {"name": name, "master": master, "distance": distance, "pins": pins}
            elif words[0] == "rewire" and len(words) == 5:
                rewires.append(tuple(words[1:]))
            elif words[0] == "register" and len(words) == 3:
                continue
            else:
                sys.exit(f"{where}: unread ECO table line: {line.strip()}")
    return uses, rewires


def function(master):
    return re.sub(r"x\d+(p\d+)?$", "", master.split("_ASAP7")[0])


def read_states(path):
    cells, nets = {}, {}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            words = line.split()
            if len(words) == 4 and words[0] == "cell":
                cells[words[1]] = words[2] == "1"
            elif len(words) == 3 and words[0] == "net":
                nets[words[1]] = words[2] == "1"
            else:
                sys.exit(f"{path}:{number}: unread line: {line.strip()}")
    return cells, nets


def centre(component, lef):
    macro = lef.macros[component.master]
    return component.x + macro.width / 2, component.y + macro.height / 2


def report_eco(path, design, lef, table, groups, centres, uses, rewires, unlisted):
    print()
    print(f"ECO table {path}: {len(uses)} spares used, {len(rewires)} pins rewired")
    rows = []
    free_flops, free_gates = set(), set()
    left_count = flop_count = flops_left = 0
    for group in sorted(groups):
        left = defaultdict(int)
        used = []
        for index in sorted(groups[group]):
            component = groups[group][index]
            kind = function(component.master)
            is_flop = bool(REGISTER.match(component.master))
            flop_count += is_flop
            if component.name in uses:
                use = uses[component.name]
                used.append(f"{kind} {component.name} ({use['name']}, {use['distance']:g} um)")
                continue
            if component.name in unlisted:
                used.append(f"{kind} {component.name} (not in the table)")
                continue
            left[kind] += 1
            left_count += 1
            if is_flop:
                free_flops.add(group)
                flops_left += 1
            elif component.master in table["mix"]:
                free_gates.add(group)
        listed = ", ".join(f"{count} {kind}" if count > 1 else kind for kind, count in left.items())
        rows.append((group, sum(left.values()), listed or "-", ", ".join(used) or "-"))
    width = max([len("spares left")] + [len(row[2]) for row in rows])
    print(f"{'group':>5} {'left':>4}  {'spares left':<{width}}  used")
    for group, count, listed, used in rows:
        print(f"{group:>5} {count:>4}  {listed:<{width}}  {used}")
    total = sum(len(group) for group in groups.values())
    print(f"spares left: {left_count} of {total}, flip-flops {flops_left} of {flop_count}")

    # Reach of what is left: each register to the nearest group with a free flip-flop, and with a free gate.
    for label, chosen in (("a free flip-flop", free_flops), ("a free gate", free_gates)):
        farthest = (0.0, "", None)
        beyond = 0
        for name, component in design.components.items():
            if SPARE.match(name) or not REGISTER.match(component.master):
                continue
            x, y = centre(component, lef)
            distance = min(((abs(x - centres[group][0]) + abs(y - centres[group][1]), group) for group in chosen),
                           default=(float("inf"), None))
            farthest = max(farthest, (distance[0], name, distance[1]))
            beyond += distance[0] > table["reach"]
        print(f"reach to {label}: largest {farthest[0]:.1f} um, register {farthest[1]} to group {farthest[2]}; "
              f"{beyond} registers beyond {table['reach']:.1f} um")


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--table", required=True)
    parser.add_argument("--states", required=True, help="dont_touch report of flow/report_spares.tcl")
    parser.add_argument("--eco", help="mapping table of a metal-only ECO: spares it uses and pins it rewires")
    args = parser.parse_args()

    lef = read_lef(args.lef)
    design = read_def(args.def_path)
    table = read_table(args.table)
    cell_states, net_states = read_states(args.states)
    uses, rewires = read_eco(args.eco) if args.eco else ({}, [])
    failures = []

    # GROUPS
    groups = defaultdict(dict)
    ties = defaultdict(dict)
    for name, component in design.components.items():
        match = SPARE.match(name)
        if match:
            group, tie, index = int(match.group(1)), match.group(2), int(match.group(3))
            (ties if tie else groups)[group][index] = component
    expected = table["mix"] + [table["tie_high"]] * table["tie_high_count"]
    for group in sorted(set(groups) | set(ties)):
        for index, master in enumerate(expected):
            component = groups[group].get(index)
            if component is None:
                failures.append(f"group {group} lacks spare_{group}_{index} ({master})")
            elif component.master != master:
                failures.append(f"spare_{group}_{index} is {component.master}, the table gives {master}")
        for index in sorted(set(groups[group]) - set(range(len(expected)))):
            failures.append(f"spare_{group}_{index} is not in the table's mix")
        if not ties[group]:
            failures.append(f"group {group} has no tie cell")
        for component in ties[group].values():
            if component.master != table["tie_low"]:
                failures.append(f"{component.name} is {component.master}, the table gives {table['tie_low']}")

    # CONNECTIONS
    net_of = {}
    for net, connections in design.nets.items():
        for instance, pin in connections:
            net_of[(instance, pin)] = net
    tie_masters = {table["tie_low"], table["tie_high"]}
    expected_nets = {spare: dict(use["pins"]) for spare, use in uses.items()}
    unlisted = set()
    for instance, pin, old_net, new_net in rewires:
        net = net_of.get((instance, pin))
        if instance in expected_nets:
            expected_nets[instance][pin] = new_net
        elif SPARE.match(instance):
            failures.append(f"the ECO table rewires {instance}/{pin} but has no use line for {instance}")
        elif net != new_net:
            failures.append(f"{instance}/{pin} is on {f'net {net}' if net else 'no net'}, "
                            f"the ECO table moves it from {old_net} to {new_net}")
    for spare, use in uses.items():
        component = design.components.get(spare)
        if not SPARE.match(spare) or SPARE.match(spare).group(2):
            failures.append(f"the ECO table uses {spare}, which is not a spare cell")
        elif component is None:
            failures.append(f"the ECO table uses {spare}, which is not in the DEF")
        elif component.master != use["master"]:
            failures.append(f"{spare} is {component.master}, the ECO table gives {use['master']}")
        else:
            for pin in sorted(set(expected_nets[spare]) - set(lef.macros[component.master].pins)):
                failures.append(f"the ECO table connects {spare}/{pin}, which {component.master} does not have")
    for group in groups:
        for component in groups[group].values():
            macro = lef.macros[component.master]
            expected = expected_nets.get(component.name, {})
            faults, wired = [], []
            for pin_name, pin in macro.pins.items():
                if pin.use in ("POWER", "GROUND"):
                    continue
                net = net_of.get((component.name, pin_name))
                if pin_name in expected:
                    if net != expected[pin_name]:
                        faults.append(f"{component.name}/{pin_name} is on {f'net {net}' if net else 'no net'}, "
                                      f"the ECO table gives {expected[pin_name]}")
                    continue
                if pin.direction == "OUTPUT":
                    if net is not None:
                        faults.append(f"{component.name}/{pin_name} drives net {net}")
                        wired.append(f"{pin_name} on {net}")
                    continue
                if net is None:
                    faults.append(f"{component.name}/{pin_name} is on no net")
                    continue
                drivers = [(instance, name) for instance, name in design.nets[net]
                           if instance in design.components and
                           lef.macros[design.components[instance].master].pins[name].direction == "OUTPUT"]
                tie_drivers = [instance for instance, _ in drivers
                               if design.components[instance].master in tie_masters and
                               SPARE.match(instance) and int(SPARE.match(instance).group(1)) == group]
                if len(drivers) != 1 or len(tie_drivers) != 1:
                    faults.append(f"{component.name}/{pin_name} is on net {net}, driven by "
                                  f"{' '.join(f'{instance}/{name}' for instance, name in drivers) or 'nothing'}, "
                                  f"not by a tie cell of group {group}")
                    if not drivers or any(design.components[instance].master not in tie_masters
                                          for instance, _ in drivers):
                        wired.append(f"{pin_name} on {net}")
            # A spare that the ECO wired in without a use line gets one message naming its pins.
            if args.eco and wired and component.name not in uses:
                unlisted.add(component.name)
                failures.append(f"{component.name} is wired to logic ({', '.join(wired)}) but the ECO table "
                                f"has no use line for it")
            else:
                failures += faults

    # DONT_TOUCH
    for name in design.components:
        if SPARE.match(name) and not cell_states.get(name, False):
            failures.append(f"{name} has lost dont_touch" if name in cell_states else f"{name} has no dont_touch state")
    for net in design.nets:
        if net.startswith("spare_") and not net_states.get(net, False):
            failures.append(f"tie net {net} has lost dont_touch")

    # REACH
    centres = {}
    for group in sorted(groups):
        members = list(groups[group].values()) + list(ties[group].values())
        points = [centre(component, lef) for component in members]
        centres[group] = (sum(x for x, _ in points) / len(points), sum(y for _, y in points) / len(points))
    farthest = (0.0, "", None)
    in_reach = []
    for name, component in design.components.items():
        if SPARE.match(name) or not REGISTER.match(component.master):
            continue
        x, y = centre(component, lef)
        distances = sorted((abs(x - gx) + abs(y - gy), group) for group, (gx, gy) in centres.items())
        farthest = max(farthest, (distances[0][0], name, distances[0][1]))
        in_reach.append(sum(1 for distance, _ in distances if distance <= table["reach"]))
    if farthest[0] > table["reach"]:
        failures.append(f"register {farthest[1]} lies {farthest[0]:.1f} um from its nearest group "
                        f"{farthest[2]}, over the reach of {table['reach']:.1f} um")

    # TABLE
    print(f"{'group':>5} {'x':>8} {'y':>8} {'width':>6} {'height':>6} {'cells':>5} {'ties':>4}")
    for group in sorted(groups):
        members = list(groups[group].values()) + list(ties[group].values())
        xs = [component.x for component in members]
        ys = [component.y for component in members]
        print(f"{group:>5} {centres[group][0]:>8.2f} {centres[group][1]:>8.2f} {max(xs) - min(xs):>6.2f} "
              f"{max(ys) - min(ys):>6.2f} {len(groups[group]):>5} {len(ties[group]):>4}")

    # SUMMARY
    logic = [component for component in design.components.values()
             if not NOT_LOGIC.match(component.master) and not lef.macros[component.master].is_block]
    spares = [component for group in groups.values() for component in group.values()]
    tie_cells = [component for group in ties.values() for component in group.values()]
    added = spares + tie_cells
    area = sum(lef.macros[component.master].area for component in added)
    print()
    print(f"groups {len(groups)}, spare cells {len(spares)}, tie-low cells {len(tie_cells)}, "
          f"{len(added)} in all, {100.0 * len(added) / len(logic):.2f}% of {len(logic)} placed cells, "
          f"{area:.1f} um2")
    print(f"reach: register {farthest[1]} at {farthest[0]:.1f} um from group {farthest[2]}, limit "
          f"{table['reach']:.1f} um")
    if in_reach:
        in_reach.sort()
        print(f"groups within the reach of a register: at least {in_reach[0]}, median {in_reach[len(in_reach) // 2]}, "
              f"over {len(in_reach)} registers")
    leaves = [centre(component, lef) for name, component in design.components.items() if name.startswith("clkbuf_leaf_")]
    flops = [component for group in groups.values() for component in group.values() if REGISTER.match(component.master)]
    if leaves and flops:
        reaches = sorted(min(abs(x - lx) + abs(y - ly) for lx, ly in leaves)
                         for x, y in (centre(component, lef) for component in flops))
        print(f"spare flip-flops to their nearest clock leaf buffer: median {reaches[len(reaches) // 2]:.1f} um, "
              f"largest {reaches[-1]:.1f} um, over {len(reaches)} flip-flops and {len(leaves)} leaf buffers")
    if args.eco:
        report_eco(args.eco, design, lef, table, groups, centres, uses, rewires, unlisted)
    if not groups:
        failures.append("no spare group in the DEF")
    for failure in failures:
        print(f"FAIL: {failure}")
    print(f"{'FAIL' if failures else 'PASS'} spares: {len(failures)} failures")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
