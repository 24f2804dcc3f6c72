#!/usr/bin/env python3
import argparse
import json
import re
import sys
from collections import defaultdict

from lefdef import placed_box, read_def, read_lef

M4_PITCH = 0.048     # the platform's horizontal M4 tracks, from the die's origin
M4_OFFSET = 0.012
TOLERANCE = 0.01
PLACED_UTILIZATION_MAX = 0.70
FLOORPLAN_UTILIZATION = (0.52, 0.56)
CORE_ASPECT = (1.46, 1.54)
CHAINS = 16
RING_CHAIN = 15
SIGNAL_LAYERS = {f"M{index}" for index in range(1, 8)}
SUPPLY_ONLY_LAYERS = {"M8", "M9"}
ASYNC_PORTS = {"rst_n", "ring_rst_n"}
PASS_THROUGH = re.compile(r"^(BUF|HB|INV|CKINV)")    # the placer may rebuffer with clock inverters too


class Report:
    def __init__(self):
        self.failures = 0

    def check(self, name, problems, detail=""):
        problems = list(problems)
        if problems:
            self.failures += 1
            print(f"FAIL {name}: {len(problems)} problem(s)")
            for problem in problems[:20]:
                print(f"     {problem}")
        else:
            print(f"ok   {name}{': ' + detail if detail else ''}")


def make_variables(path):
    values = {}
    for line in open(path):
        match = re.match(r"\s*(?:export\s+)?([A-Z_0-9]+)\s*[:?]?=\s*(.*?)\s*$", line)
        if match:
            values[match.group(1)] = match.group(2)
    return values


def overlap(first, second):
    return first[0] < second[2] - TOLERANCE and second[0] < first[2] - TOLERANCE and \
        first[1] < second[3] - TOLERANCE and second[1] < first[3] - TOLERANCE


class Netlist:
    """Drivers and loads of the DEF's nets, with pin directions from LEF."""

    def __init__(self, design, lef):
        self.design = design
        self.lef = lef
        self.net_of = {}
        self.drivers = {}
        self.loads = defaultdict(list)
        for net, connections in design.nets.items():
            for component, pin in connections:
                self.net_of[(component, pin)] = net
                if self.is_output(component, pin):
                    self.drivers[net] = (component, pin)
                else:
                    self.loads[net].append((component, pin))

    def master(self, component):
        return self.design.components[component].master if component in self.design.components else None

    def is_output(self, component, pin):
        if component == "PIN":
            return self.design.pins.get(pin) is not None and self.design.pins[pin].direction == "INPUT"
        master = self.lef.macros.get(self.master(component))
        return bool(master and pin in master.pins and master.pins[pin].direction == "OUTPUT")

    def downstream(self, net, depth=0):
        """Loads of a net, seen through buffers."""
        found = []
        for component, pin in self.loads.get(net, []):
            master = self.master(component)
            if master and PASS_THROUGH.match(master) and pin == "A" and depth < 32:
                found += self.downstream(self.net_of.get((component, "Y")), depth + 1)
            else:
                found.append((component, pin))
        return found

    def upstream(self, net, through_gates=False, depth=0):
        """The driver of a net, seen back through buffers, inverters and, for clocks, clock gates."""
        driver = self.drivers.get(net)
        if driver is None or depth > 64:
            return None
        component, pin = driver
        master = self.master(component) or ""
        if PASS_THROUGH.match(master):
            return self.upstream(self.net_of.get((component, "A")), through_gates, depth + 1)
        if through_gates and master.startswith("ICG"):
            return self.upstream(self.net_of.get((component, "CLK")), through_gates, depth + 1)
        return driver


def main():
    parser = argparse.ArgumentParser(
        description="Hold a placed DEF of the ifs block and the flow's settings to the floorplan and scan targets.")
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--config", required=True, help="the flow's config.mk")
    parser.add_argument("--floorplan", required=True, help="floorplan.json of the floorplan generator")
    parser.add_argument("--global-placement", action="store_true",
                        help="cells are not legalized yet, so only rows are held to the keep-outs")
    args = parser.parse_args()

    lef = read_lef(args.lef)
    design = read_def(args.def_path)
    plan = json.load(open(args.floorplan))
    settings = make_variables(args.config)
    report = Report()
    if not design.components:
        sys.exit(f"{args.def_path}: no components")

    core = tuple(plan["core"])
    boxes = {}
    for name, component in design.components.items():
        master = lef.macros.get(component.master)
        if master is None:
            sys.exit(f"{args.def_path}: no LEF for {component.master}")
        boxes[name] = placed_box(component, master)
    macros = {name for name, component in design.components.items() if lef.macros[component.master].is_block}
    cells = [name for name in design.components if name not in macros]

    # OUTLINE AND UTILIZATION
    problems = []
    if any(abs(a - b) > TOLERANCE for a, b in zip(design.die, plan["die"])):
        problems.append(f"die {design.die} is not the floorplan's {tuple(plan['die'])}")
    low, high = FLOORPLAN_UTILIZATION
    utilization = plan["floorplan_utilization"]
    if not low <= utilization <= high:
        problems.append(f"floorplan utilization {utilization:.3f} outside {low}..{high}")
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    placed = sum(lef.macros[design.components[name].master].area for name in design.components) / core_area
    if placed > PLACED_UTILIZATION_MAX:
        problems.append(f"placed utilization {placed:.3f} over {PLACED_UTILIZATION_MAX}")
    width, height = core[2] - core[0], core[3] - core[1]
    low, high = CORE_ASPECT
    if not low <= width / height <= high:
        problems.append(f"core {width:.3f} x {height:.3f} um has an aspect of {width / height:.3f}, "
                        f"outside {low}..{high}")
    margins = (core[0] - plan["die"][0], core[1] - plan["die"][1], plan["die"][2] - core[2], plan["die"][3] - core[3])
    if max(margins) - min(margins) > TOLERANCE:
        problems.append(f"die to core margins differ: {margins}")
    report.check("outline and utilization", problems,
                 f"core {width:.3f} x {height:.3f} um ({width / height:.3f}:1), floorplan {utilization:.3f}, "
                 f"placed {placed:.3f}")

    # MACROS: ORIENTATION AND ROW
    problems = []
    expected = plan["macros"]
    by_wrapper = {}
    for place in expected:
        component = design.components.get(place["instance"])
        if component is None:
            problems.append(f"macro {place['instance']} missing")
            continue
        by_wrapper[place["wrapper"]] = (component, boxes[place["instance"]])
        if component.orient != place["orient"]:
            problems.append(f"{place['instance']} is {component.orient}, not {place['orient']}")
        if component.status not in ("FIXED", "FIRM"):
            problems.append(f"{place['instance']} is {component.status}, not fixed")
        box = boxes[place["instance"]]
        if not -TOLERANCE <= core[3] - box[3] < M4_PITCH - TOLERANCE:
            problems.append(f"{place['instance']} top {box[3]:.3f} is not within a track of the core's top edge "
                            f"{core[3]:.3f}")
        if abs(box[0] - place["x"]) > TOLERANCE:
            problems.append(f"{place['instance']} at x {box[0]:.3f}, not {place['x']}")
    if len(macros) != len(expected):
        problems.append(f"{len(macros)} macros, not {len(expected)}")
    band = [place for place in expected if place["wrapper"] != "u_curve_table"]
    if len(by_wrapper) == len(expected):
        lefts = [by_wrapper[place["wrapper"]][1][0] for place in expected]
        if lefts != sorted(lefts):
            problems.append("macros are not in order west to east: " + " ".join(p["wrapper"] for p in expected))
        for first, second in zip(band[0::2], band[1::2]):
            west, east = by_wrapper[first["wrapper"]][1], by_wrapper[second["wrapper"]][1]
            if abs(east[0] - west[2] - plan["channel"]) > 0.5:
                problems.append(f"channel {first['wrapper']}..{second['wrapper']} is {east[0] - west[2]:.2f} um")
        for first, second in zip(band[1:-1:2], band[2::2]):
            west, east = by_wrapper[first["wrapper"]][1], by_wrapper[second["wrapper"]][1]
            if abs(east[0] - west[2]) > TOLERANCE:
                problems.append(f"{first['wrapper']} and {second['wrapper']} do not abut back to back")
        table = by_wrapper["u_curve_table"][1]
        if table[0] < by_wrapper[band[-1]["wrapper"]][1][2]:
            problems.append("the curve table is not east of the band")
        elif abs(table[0] - by_wrapper[band[-1]["wrapper"]][1][2] - plan["table_channel"]) > 0.5:
            problems.append(f"the curve table's channel is {table[0] - by_wrapper[band[-1]['wrapper']][1][2]:.2f} um, "
                            f"not {plan['table_channel']}")
        for place in expected:
            component, box = by_wrapper[place["wrapper"]]
            master = lef.macros[component.master]
            if component.orient not in ("N", "S", "FN", "FS"):
                problems.append(f"{place['instance']} is rotated ({component.orient})")
                continue
            signal = [shape for pin in master.pins.values() if pin.use == "SIGNAL" for shape in pin.shapes]
            pins_west = max(shape[3] for shape in signal) <= 0.1 * master.width
            mirrored = component.orient in ("S", "FN")
            face = "west" if pins_west != mirrored else "east"
            if face != place["pins_face"]:
                problems.append(f"{place['instance']} pins face {face}, not {place['pins_face']}")
            # Every signal pin's centre on a horizontal M4 track, or the router has no way into it.
            flipped = component.orient in ("S", "FS")
            for shape in signal:
                centre = (shape[2] + shape[4]) / 2
                y = box[1] + (master.height - centre if flipped else centre)
                if abs((y - M4_OFFSET + M4_PITCH / 2) % M4_PITCH - M4_PITCH / 2) > 1e-4:
                    problems.append(f"{place['instance']} has a pin at y {y:.4f}, off the M4 tracks")
                    break
            clock = master.pins["clk"].shapes[0]
            clock_low = (clock[2] + clock[4]) / 2 < master.height / 2
            if clock_low == (component.orient in ("S", "FS")):
                problems.append(f"{place['instance']} has its clock pin at the north end")
    report.check("macro row and orientation", problems,
                 f"{len(band)} in pairs S/FS along the north edge, curve table east")

    # KEEP-OUTS
    problems = []
    halo_x, halo_y = plan["halo_x"], plan["halo_y"]
    for name in ("MACRO_ROWS_HALO_X", "MACRO_ROWS_HALO_Y"):
        if name in settings:
            problems.append(f"{args.config} sets {name}, which belongs to the floorplan generator")
    keepouts = [(box[0] - halo_x, box[1] - halo_y, box[2] + halo_x, box[3]) for box in
                (boxes[name] for name in macros)]
    for x, y, count, step, site in design.rows:
        row = (x, y, x + count * step, y + lef.sites[site][1])
        for keepout in keepouts:
            if overlap(row, keepout):
                problems.append(f"a row at ({x:.3f}, {y:.3f}) reaches into a macro keep-out")
                break
    for name in [] if args.global_placement else cells:
        for keepout in keepouts:
            if overlap(boxes[name], keepout):
                problems.append(f"{name} ({design.components[name].master}) lies in a macro keep-out")
                break
    soft = [box for kind, layer, is_soft, box in design.blockages if kind == "PLACEMENT" and is_soft]
    for mouth in plan["mouths"]:
        if not any(all(abs(a - b) < TOLERANCE for a, b in zip(box, mouth)) for box in soft):
            problems.append(f"no soft blockage at the channel mouth {mouth}")
    report.check("keep-outs", problems,
                 f"no {'row' if args.global_placement else 'row or cell'} within {halo_x} um beside or {halo_y} um "
                 f"below a macro, {len(soft)} soft blockages")

    # PINS
    problems = []
    die = design.die
    for group in plan["pin_groups"]:
        for port in group["ports"]:
            pin = design.pins.get(port)
            if pin is None or pin.status not in ("PLACED", "FIXED"):
                problems.append(f"{port} is not placed")
                continue
            x = pin.x + (pin.box[0] + pin.box[2]) / 2
            y = pin.y + (pin.box[1] + pin.box[3]) / 2
            edges = {"left": abs(x - die[0]), "right": abs(die[2] - x), "bottom": abs(y - die[1]),
                     "top": abs(die[3] - y)}
            side = min(edges, key=edges.get)
            along = y if side in ("left", "right") else x
            if side != group["side"] or not group["begin"] - TOLERANCE <= along <= group["end"] + TOLERANCE:
                problems.append(f"{port} ({group['name']}) on {side} at {along:.2f}, "
                                f"not {group['side']} {group['begin']}..{group['end']}")
            if pin.layer not in SIGNAL_LAYERS:
                problems.append(f"{port} is on {pin.layer}")
    report.check("pin sides", problems, ", ".join(f"{group['name']} {group['edge']}" for group in plan["pin_groups"]))

    # SCAN CHAINS
    problems = []
    netlist = Netlist(design, lef)
    flops = {name for name in cells if design.components[name].master.startswith("SDFH")}
    plain = [name for name in cells if re.match(r"^(DFF|DHL|DLL)", design.components[name].master)]
    problems += [f"{name} is not a scan flop" for name in plain]

    def clock_of(flop):
        source = netlist.upstream(netlist.net_of.get((flop, "CLK")), through_gates=True)
        return source[1] if source and source[0] == "PIN" else None

    def first_stage(flop):
        source = netlist.upstream(netlist.net_of.get((flop, "D")))
        if source is None:
            return False
        if source[0] == "PIN":
            return source[1] in ASYNC_PORTS
        return source[0] in flops and clock_of(source[0]) != clock_of(flop)

    on_chains = set()
    lengths = {}
    for chain in range(CHAINS):
        start = design.pins.get(f"scan_in[{chain}]")
        if start is None:
            problems.append(f"no port scan_in[{chain}]")
            continue
        net = start.net
        members = []
        while True:
            ahead = [(component, pin) for component, pin in netlist.downstream(net)
                     if (component in flops and pin == "SI") or (component == "PIN" and pin.startswith("scan_out"))]
            if len(ahead) != 1:
                problems.append(f"chain {chain} forks or breaks after {len(members)} flops: {ahead[:4]}")
                break
            component, pin = ahead[0]
            if component == "PIN":
                if pin != f"scan_out[{chain}]":
                    problems.append(f"chain {chain} ends on {pin}")
                break
            if component in members or component in on_chains:
                problems.append(f"chain {chain} meets {component} twice")
                break
            members.append(component)
            net = netlist.net_of.get((component, "QN"))
        on_chains.update(members)
        lengths[chain] = len(members)
        clocks = {clock_of(flop) for flop in members}
        if len(clocks) > 1:
            problems.append(f"chain {chain} mixes clocks {sorted(map(str, clocks))}")
        wanted = "ring_clk" if chain == RING_CHAIN else "clk"
        if members and clocks != {wanted}:
            problems.append(f"chain {chain} is clocked by {sorted(map(str, clocks))}, not {wanted}")
        if members and first_stage(members[-1]):
            problems.append(f"chain {chain} ends on the first synchronizer stage {members[-1]}")
    missing = flops - on_chains
    if missing:
        problems.append(f"{len(missing)} scan flops on no chain, such as {sorted(missing)[:3]}")
    core_lengths = [lengths[chain] for chain in lengths if chain != RING_CHAIN]
    if core_lengths and max(core_lengths) - min(core_lengths) > 1:
        problems.append(f"core chains are unbalanced: {min(core_lengths)} to {max(core_lengths)} flops")
    report.check("scan chains", problems,
                 f"{len(lengths)} chains, {len(on_chains)} flops, core chains {min(core_lengths, default=0)} to "
                 f"{max(core_lengths, default=0)}, ring chain {lengths.get(RING_CHAIN, 0)}")

    # ROUTING LAYERS
    problems = []
    if settings.get("MAX_ROUTING_LAYER") != "M7":
        problems.append(f"MAX_ROUTING_LAYER is {settings.get('MAX_ROUTING_LAYER')}, not M7")
    for net, layers in design.net_layers.items():
        if layers - SIGNAL_LAYERS:
            problems.append(f"signal net {net} uses {sorted(layers - SIGNAL_LAYERS)}")
    for net, layers in design.special.items():
        if net not in ("VDD", "VSS") and layers & SUPPLY_ONLY_LAYERS:
            problems.append(f"special net {net} uses {sorted(layers & SUPPLY_ONLY_LAYERS)}")
    for net in ("VDD", "VSS"):
        if not SUPPLY_ONLY_LAYERS <= design.special.get(net, set()):
            problems.append(f"{net} has no mesh on M8 and M9")
    report.check("routing layers", problems, "signals M1 to M7, M8 and M9 carry VDD and VSS only")

    if report.failures:
        sys.exit(f"{report.failures} floorplan check(s) failed")
    print("floorplan and scan targets met")


if __name__ == "__main__":
    main()
