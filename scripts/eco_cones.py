#!/usr/bin/env python3
import argparse
import gzip
import hashlib
import random
import re
import sys
import threading
from collections import Counter

from lefdef import read_lef

CELL_NAME = re.compile(r"^(.*?)x(p\d+|\d+(p\d+)?)f?_ASAP7_75t_[A-Z]+$")
SEQUENTIAL = re.compile(r"^(DFF|SDF|DHL|DLL|ICG|fakeram)")
BUFFERS = re.compile(r"^(BUF|HB\d)$")


def base_name(master):
    match = CELL_NAME.match(master)
    return match.group(1) if match else master


# NETLIST
# Flat gate-level Verilog as synthesis and the router write it: ports, wires and cell instances with named
# connections. Escaped names keep their text; a name written with an escape is kept apart from a bus bit
# only for the database's spelling.

class Netlist:
    def __init__(self, path, lef):
        self.inputs = set()
        self.outputs = set()
        self.cells = {}          # instance -> (master, {pin: net})
        self.driver = {}         # net -> (instance, pin)
        self.loads = {}          # net -> [(instance, pin)]
        self.escaped = set()
        self.read(path)
        for name, (master, pins) in self.cells.items():
            macro = lef.macros.get(master)
            if macro is None:
                sys.exit(f"no LEF for {master} ({name})")
            for pin, net in pins.items():
                if net is None or not macro.pins.get(pin):
                    continue
                if macro.pins[pin].direction == "OUTPUT":
                    self.driver[net] = (name, pin)
                else:
                    self.loads.setdefault(net, []).append((name, pin))
        self.directions = {master: {pin: p.direction for pin, p in lef.macros[master].pins.items()}
                           for master in {m for m, _ in self.cells.values()}}

    def net(self, text):
        text = text.strip()
        if not text:
            return None
        if re.fullmatch(r"1'b[01]", text):
            return text
        if text.startswith("\\"):
            name = text[1:].strip()
            self.escaped.add(name)
            return name
        return text.replace(" ", "")

    def read(self, path):
        with open(path) as handle:
            text = re.sub(r"//[^\n]*|/\*.*?\*/", "", handle.read(), flags=re.S)
        for statement in text.split(";"):
            words = statement.split()
            if not words:
                continue
            if words[0] in ("input", "output"):
                target = self.inputs if words[0] == "input" else self.outputs
                declared = statement.strip()[len(words[0]):].strip()
                bus = re.match(r"\[(\d+):(\d+)\]\s*(.*)", declared)
                if bus:
                    high, low = int(bus.group(1)), int(bus.group(2))
                    for name in bus.group(3).split(","):
                        for bit in range(min(high, low), max(high, low) + 1):
                            target.add(f"{self.net(name)}[{bit}]")
                else:
                    for name in declared.split(","):
                        target.add(self.net(name))
                continue
            if words[0] in ("module", "endmodule", "wire", "assign"):
                if words[0] == "assign":
                    sys.exit(f"{path}: assign statements are not handled: {statement.strip()}")
                continue
            match = re.match(r"\s*(\S+)\s+(\\\S+|\S+)\s*\((.*)\)\s*$", statement, flags=re.S)
            if not match:
                sys.exit(f"{path}: unread statement: {statement.strip()[:120]}")
            master, name = match.group(1), self.net(match.group(2))
            pins = {}
            for pin, net in re.findall(r"\.(\w+)\s*\(([^()]*)\)", match.group(3)):
                net = net.strip()
                if net.startswith("{"):
                    bits = [part for part in net.strip("{} \n").split(",")]
                    for index, bit in enumerate(bits):
                        pins[f"{pin}[{len(bits) - 1 - index}]"] = self.net(bit)
                else:
                    pins[pin] = self.net(net)
            self.cells[name] = (master, pins)

    def odb_name(self, net):
        if net in self.escaped:
            return net.replace("[", "\\[").replace("]", "\\]")
        return net


# SIGNATURES
# A net's signature is its value over a few thousand random patterns, evaluated from the Liberty functions
# of the cells. Ports, registers, clock gates and macros are the sources, known by name in both netlists
# (a register's QN is the complement of its state), so nets of the database and of a new synthesis that
# compute the same function share a signature, however synthesis and repair built them. A signature that
# is almost constant says little, so such nets are never taken as matches.

PATTERNS = 4096
MASK = (1 << PATTERNS) - 1


def read_functions(paths):
    functions = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        cell = pin = None
        with opener(path, "rt") as handle:
            for line in handle:
                match = re.match(r"\s*cell\s*\(\s*\"?([\w]+)\"?\s*\)", line)
                if match:
                    cell, pin = match.group(1), None
                    continue
                match = re.match(r"\s*pin\s*\(\s*\"?([\w\[\]]+)\"?\s*\)", line)
                if match:
                    pin = match.group(1)
                    continue
                match = re.match(r'\s*function\s*:\s*"([^"]*)"', line)
                if match and cell and pin:
                    functions.setdefault(cell, {})[pin] = match.group(1)
    return functions


def compile_function(text):
    text = text.strip()
    if text in ("0", "1"):
        value = MASK if text == "1" else 0
        return [], lambda inputs: value
    names = sorted(set(re.findall(r"[A-Za-z_]\w*", text)))
    python = text.replace("!", "~").replace("*", "&").replace("+", "|")
    code = compile(python, text, "eval")
    return names, lambda inputs: eval(code, {}, inputs) & MASK


def source_value(*key):
    digest = hashlib.sha256(repr(key).encode()).digest()
    return random.Random(digest).getrandbits(PATTERNS)


class Signatures:
    def __init__(self, netlist, functions):
        self.netlist = netlist
        self.functions = functions
        self.compiled = {}
        self.memo = {}

    def of(self, net):
        if net in self.memo:
            return self.memo[net]
        if net is None:
            result = 0
        elif net.startswith("1'b"):
            result = MASK if net.endswith("1") else 0
        elif net in self.netlist.inputs or net not in self.netlist.driver:
            result = source_value("port", net)
        else:
            name, pin = self.netlist.driver[net]
            master, pins = self.netlist.cells[name]
            base = base_name(master)
            if SEQUENTIAL.match(base):
                if pin in ("Q", "QN"):
                    state = source_value("state", name)
                    result = state if pin == "Q" else ~state & MASK
                else:
                    result = source_value("output", name, pin)
            else:
                function = self.functions.get(master, {}).get(pin)
                if function is None:
                    sys.exit(f"no Liberty function for {master} {pin}")
                if (master, pin) not in self.compiled:
                    self.compiled[(master, pin)] = compile_function(function)
                names, evaluate = self.compiled[(master, pin)]
                result = evaluate({name: self.of(pins.get(name)) for name in names})
        self.memo[net] = result
        return result


def telling(value):
    ones = bin(value).count("1")
    return PATTERNS // 64 <= ones <= PATTERNS - PATTERNS // 64


def endpoints(netlist):
    """Register, clock-gate and macro data inputs, and output ports."""
    found = {}
    for name, (master, pins) in netlist.cells.items():
        base = base_name(master)
        if not SEQUENTIAL.match(base):
            continue
        for pin, net in pins.items():
            if netlist.directions[master].get(pin) != "INPUT" or pin in ("CLK", "SE", "SI") or pin.startswith("clk"):
                continue
            found[(name, pin)] = net
    for port in netlist.outputs:
        found[("port", port)] = port
    return found


def exclusive_cone(netlist, ends):
    """Cells of the netlist that only the given endpoints read: the gates that their new cones leave dead."""
    cone = set()
    queue = [net for net in ends.values()]
    while queue:
        net = queue.pop()
        if net not in netlist.driver:
            continue
        name, _ = netlist.driver[net]
        master, pins = netlist.cells[name]
        if name in cone or SEQUENTIAL.match(base_name(master)):
            continue
        cone.add(name)
        queue.extend(n for p, n in pins.items() if n and netlist.directions[master].get(p) == "INPUT")
    outputs = {name: [n for p, n in netlist.cells[name][1].items()
                      if n and netlist.directions[netlist.cells[name][0]].get(p) == "OUTPUT"] for name in cone}
    ending = set(ends)
    changed = True
    while changed:
        changed = False
        for name in sorted(cone):
            for net in outputs[name]:
                readers = netlist.loads.get(net, [])
                if net in netlist.outputs or any(r not in ending and r[0] not in cone for r in readers):
                    cone.discard(name)
                    changed = True
                    break
    return cone


# CONE COPY

class Cones:
    """The new cones, cut at every net whose function the database already has. Where several database nets
    carry that function (a source and its buffered copies), the one that the dead gates read most takes the
    new loads, so that the new cells take over the old cells' places in the fanout."""

    def __init__(self, new, new_signatures, base, base_signatures, dead, prefix):
        self.new = new
        self.new_signatures = new_signatures
        self.base = base
        self.prefix = prefix
        self.available = {}      # signature -> [database nets]
        for net in sorted(set(base.driver) | base.inputs):
            signature = base_signatures.of(net)
            if telling(signature) or net in base.inputs:
                self.available.setdefault(signature, []).append(net)
        self.freed = Counter()   # database net -> pins of dead gates on it
        for name in dead:
            master, pins = base.cells[name]
            for pin, net in pins.items():
                if net and base.directions[master].get(pin) == "INPUT":
                    self.freed[net] += 1
        self.copied = {}         # new instance -> (name, master, {pin: reference})
        self.reused = set()

    def choose(self, nets):
        def rank(net):
            driver = self.base.driver.get(net)
            buffered = driver is not None and BUFFERS.match(base_name(self.base.cells[driver[0]][0])) is not None
            return (self.freed[net], not buffered, -len(self.base.loads.get(net, [])))
        chosen = max(nets, key=rank)
        self.freed[chosen] -= 1
        return chosen

    def reference(self, net):
        signature = self.new_signatures.of(net)
        if telling(signature) and signature in self.available:
            existing = self.choose(self.available[signature])
            self.reused.add(existing)
            return "db:" + self.base.odb_name(existing)
        if net.startswith("1'b"):
            sys.exit(f"constant {net} has no tie cell in the database")
        name, pin = self.new.driver[net]
        master, pins = self.new.cells[name]
        base = base_name(master)
        if SEQUENTIAL.match(base):
            sys.exit(f"{name} is a new register, clock gate or macro: a functional ECO here adds none")
        if BUFFERS.match(base):
            return self.reference(pins["A"])
        if name not in self.copied:
            copy = f"{self.prefix}_cell_{len(self.copied)}"
            self.copied[name] = (copy, master, {})
            connections = self.copied[name][2]
            for cell_pin, cell_net in sorted(pins.items()):
                direction = self.new.directions[master].get(cell_pin)
                if direction == "OUTPUT" and cell_net is not None:
                    connections[cell_pin] = f"new:{copy}_{cell_pin}"
            for cell_pin, cell_net in sorted(pins.items()):
                if self.new.directions[master].get(cell_pin) == "INPUT":
                    connections[cell_pin] = self.reference(cell_net)
        return self.copied[name][2][pin]


def main():
    parser = argparse.ArgumentParser(description="Cones of a new synthesis that the routed database lacks.")
    parser.add_argument("--new", required=True, help="netlist of the new synthesis")
    parser.add_argument("--base", required=True, help="netlist written from the routed database")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--ignore-ports", nargs="*", default=[], help="output ports that only the layout drives")
    parser.add_argument("--prefix", default="eco")
    parser.add_argument("--edits", required=True, help="edit list for the database")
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
    missing = sorted(key for key in new_ends if key not in base_ends)
    if missing:
        sys.exit(f"{len(missing)} endpoints of the new netlist are not in the database, first {missing[0]}")
    changed = sorted(key for key, net in new_ends.items()
                     if new_signatures.of(net) != base_signatures.of(base_ends[key]))

    dead = exclusive_cone(base, {key: base_ends[key] for key in changed})
    cones = Cones(new, new_signatures, base, base_signatures, dead, args.prefix)
    connections = [(key, cones.reference(new_ends[key])) for key in changed]
    for key, reference in connections:
        if key[0] == "port" and reference.startswith("new:"):
            sys.exit(f"output port {key[1]} changed: ports are driven through their buffers, which this ECO keeps")

    with open(args.edits, "w") as edits:
        for name, master, pins in sorted(cones.copied.values(), key=lambda item: int(item[0].rsplit("_", 1)[1])):
            edits.write(f"cell {name} {master}\n")
            for pin, reference in pins.items():
                edits.write(f"pin {name} {pin} {reference}\n")
        for (instance, pin), reference in connections:
            edits.write(f"connect {base.odb_name(instance) if instance in base.escaped else instance} {pin} {reference}\n")

    nets = {reference for _, _, pins in cones.copied.values() for reference in pins.values()}
    nets |= {"db:" + base_ends[key] for key in changed}
    masters = Counter(base_name(master) for _, master, _ in cones.copied.values())
    with open(args.report, "w") as report:
        report.write(f"new netlist: {len(new.cells)} cells; database netlist: {len(base.cells)} cells\n")
        report.write(f"endpoints compared: {len(new_ends)}; changed: {len(changed)}\n")
        report.write(f"cells copied from the new cones: {len(cones.copied)}\n")
        report.write(f"database nets the cones read: {len(cones.reused)}\n")
        report.write(f"nets on the cones' pins and the rewired data pins: {len(nets)}\n")
        report.write(f"database cells that only the changed endpoints read: {len(dead)}\n")
        report.write("cells by kind: " + ", ".join(f"{kind} {count}" for kind, count in sorted(masters.items())) + "\n")
        report.write("changed endpoints:\n")
        for (instance, pin), reference in connections:
            report.write(f"  {instance} {pin} <- {reference}\n")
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
