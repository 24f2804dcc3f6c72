#!/usr/bin/env python3
import argparse
import fnmatch
import gzip
import os
import re
import subprocess
import sys
import tempfile
from collections import defaultdict

CHAINS = 16
RING_CHAIN = 15
CLOCKS = ("clk", "ring_clk")


class Cell:
    def __init__(self, name):
        self.name = name
        self.directions = {}
        self.functions = {}
        self.clock_gate = False

    def outputs(self):
        return [pin for pin, direction in self.directions.items() if direction == "output"]

    def inputs(self):
        return [pin for pin, direction in self.directions.items() if direction == "input"]

    def repeater(self):
        """'buffer', 'inverter' or None, from the function of a one-input, one-output cell."""
        inputs = self.inputs()
        outputs = self.outputs()
        if len(inputs) != 1 or len(outputs) != 1:
            return None
        function = re.sub(r"[\s()]", "", self.functions.get(outputs[0], ""))
        if function == inputs[0]:
            return "buffer"
        if function in (f"!{inputs[0]}", f"{inputs[0]}'"):
            return "inverter"
        return None

    def scan_flop(self):
        return {"CLK", "D", "SE", "SI"} <= set(self.inputs()) and ({"Q", "QN"} & set(self.outputs()))


def open_text(path):
    return gzip.open(path, "rt") if path.endswith(".gz") else open(path)


def read_liberty(paths):
    cells = {}
    group = re.compile(r'^\s*(cell|pin|bus)\s*\(\s*"?([^")\s]+)"?\s*\)\s*\{')
    attribute = re.compile(r'^\s*(direction|function|clock_gating_integrated_cell)\s*:\s*"?([^";]*)"?\s*;')
    for path in paths:
        depth = 0
        cell = None
        cell_depth = 0
        pin = None
        pin_depth = 0
        with open_text(path) as liberty:
            for line in liberty:
                if "{" not in line and "}" not in line and ":" not in line:
                    continue
                match = group.match(line)
                if match:
                    kind, name = match.groups()
                    if kind == "cell":
                        cell = cells.setdefault(name, Cell(name))
                        cell_depth = depth
                    elif cell is not None and pin is None:
                        pin = name
                        pin_depth = depth
                match = attribute.match(line)
                if match and cell is not None:
                    key, value = match.groups()
                    if key == "clock_gating_integrated_cell":
                        cell.clock_gate = True
                    elif pin is not None and depth == pin_depth + 1:
                        if key == "direction":
                            cell.directions[pin] = value.strip()
                        else:
                            cell.functions[pin] = value.strip()
                depth += line.count("{") - line.count("}")
                if pin is not None and depth <= pin_depth:
                    pin = None
                if cell is not None and depth <= cell_depth:
                    cell = None
    return cells


class Instance:
    def __init__(self, master, name, pins):
        self.master = master
        self.name = name
        self.pins = pins


def net_name(text):
    return re.sub(r"\s+", "", text.strip().lstrip("\\"))


def read_netlist(path):
    """Ports, instances and aliases of a flat netlist as the layout tool writes it."""
    text = open(path).read()
    text = re.sub(r"//[^\n]*|/\*.*?\*/", "", text, flags=re.S)
    ports = {}
    instances = []
    aliases = []
    declaration = re.compile(r"^(input|output|inout)\s*(?:\[\s*(\d+)\s*:\s*(\d+)\s*\])?\s*(.+)$", re.S)
    instance = re.compile(r"^([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*)\)$", re.S)
    connection = re.compile(r"\.([A-Za-z_]\w*)\s*\(\s*(\{[^}]*\}|[^()]*?)\s*\)", re.S)
    for statement in text.split(";"):
        statement = statement.strip()
        if not statement or statement.startswith(("module", "wire", "reg", "supply")) or statement == "endmodule":
            continue
        match = declaration.match(statement)
        if match:
            direction, high, low, names = match.groups()
            for name in names.split(","):
                name = net_name(name)
                if high is None:
                    ports[name] = direction
                else:
                    step = 1 if int(high) >= int(low) else -1
                    for bit in range(int(low), int(high) + step, step):
                        ports[f"{name}[{bit}]"] = direction
            continue
        if statement.startswith("assign"):
            left, right = statement[len("assign"):].split("=")
            aliases.append((net_name(left), net_name(right)))
            continue
        match = instance.match(statement)
        if not match:
            raise ValueError(f"{path}: cannot read '{statement[:80]}'")
        master, name, body = match.groups()
        pins = {}
        for pin, expression in connection.findall(body):
            if expression.startswith("{"):
                pins[pin] = [net_name(bit) for bit in expression[1:-1].split(",")]
            else:
                pins[pin] = [net_name(expression)] if expression.strip() else []
        instances.append(Instance(master, name.lstrip("\\"), pins))
    return ports, instances, aliases


class Netlist:
    def __init__(self, path, cells, extra_directions):
        self.ports, self.instances, aliases = read_netlist(path)
        self.cells = cells
        self.canonical = {}
        for left, right in aliases:
            self.canonical[self.find(left)] = self.find(right)
        self.loads = defaultdict(list)
        self.drivers = defaultdict(list)
        unknown = set()
        for inst in self.instances:
            directions = cells[inst.master].directions if inst.master in cells else extra_directions.get(inst.master)
            if directions is None:
                unknown.add(inst.master)
                continue
            for pin, nets in inst.pins.items():
                for net in nets:
                    net = self.find(net)
                    if directions.get(pin) == "output":
                        self.drivers[net].append((inst, pin))
                    else:
                        self.loads[net].append((inst, pin))
        if unknown:
            raise ValueError(f"no pin directions for {', '.join(sorted(unknown))}")

    def find(self, net):
        while net in self.canonical:
            net = self.canonical[net]
        return net

    def net(self, inst, pin):
        nets = inst.pins.get(pin, [])
        return self.find(nets[0]) if len(nets) == 1 else None

    def cell(self, inst):
        return self.cells.get(inst.master)

    def source(self, net):
        """Input port behind a net through repeaters and clock gates, the inversion and the gates passed."""
        inverted = 0
        gates = []
        for _ in range(256):
            if self.ports.get(net) == "input":
                return net, inverted, gates
            if len(self.drivers[net]) != 1:
                return None, inverted, gates
            inst, pin = self.drivers[net][0]
            cell = self.cell(inst)
            kind = cell.repeater() if cell else None
            if kind:
                inverted ^= kind == "inverter"
                net = self.net(inst, cell.inputs()[0])
            elif cell and cell.clock_gate:
                gates.append(inst)
                net = self.net(inst, "CLK")
            else:
                return f"{inst.master} {inst.name}", inverted, gates
            if net is None:
                return None, inverted, gates
        return None, inverted, gates

    def scan_sinks(self, net):
        """SI pins and scan outputs that a net reaches through repeaters, each with its inversion."""
        sinks = []
        stack = [(net, 0)]
        seen = set()
        while stack:
            net, inverted = stack.pop()
            if net in seen:
                continue
            seen.add(net)
            if self.ports.get(net) == "output" and net.startswith("scan_out["):
                sinks.append((net, inverted))
            for inst, pin in self.loads[net]:
                cell = self.cell(inst)
                if cell is None:
                    continue
                kind = cell.repeater()
                if kind:
                    output = self.net(inst, cell.outputs()[0])
                    if output is not None:
                        stack.append((output, inverted ^ (kind == "inverter")))
                elif pin == "SI" and cell.scan_flop():
                    sinks.append((inst, inverted))
        return sinks


def trace_chains(netlist, off_chain, numbers=range(CHAINS)):
    chains = []
    errors = []
    placed = {}
    for chain in numbers:
        flops = []
        inverted = 0
        clocks = set()
        net = netlist.find(f"scan_in[{chain}]")
        while True:
            sinks = netlist.scan_sinks(net)
            if len(sinks) != 1:
                names = ", ".join(sink if isinstance(sink, str) else sink.name for sink, _ in sinks) or "nothing"
                where = flops[-1].name if flops else f"scan_in[{chain}]"
                errors.append(f"chain {chain}: {where} reaches {names}")
                break
            sink, hop_inverted = sinks[0]
            inverted ^= hop_inverted
            if isinstance(sink, str):
                if sink != f"scan_out[{chain}]":
                    errors.append(f"chain {chain}: ends on {sink}")
                break
            if sink.name in placed:
                errors.append(f"chain {chain}: {sink.name} is already on chain {placed[sink.name]}")
                break
            placed[sink.name] = chain
            flops.append(sink)

            clock, clock_inverted, gates = netlist.source(netlist.net(sink, "CLK"))
            if clock not in CLOCKS or clock_inverted:
                errors.append(f"chain {chain}: {sink.name} clocked from {clock}{' inverted' if clock_inverted else ''}")
            clocks.add(clock)
            enable, enable_inverted, _ = netlist.source(netlist.net(sink, "SE"))
            if enable != "scan_en" or enable_inverted:
                errors.append(f"chain {chain}: {sink.name} SE from {enable}{' inverted' if enable_inverted else ''}")
            for gate in gates:
                test, test_inverted, _ = netlist.source(netlist.net(gate, "SE"))
                if test != "scan_en" or test_inverted:
                    errors.append(f"chain {chain}: clock gate {gate.name} SE from {test}")

            output = "QN" if "QN" in netlist.cell(sink).outputs() else "Q"
            inverted ^= output == "QN"
            net = netlist.net(sink, output)
            if net is None:
                errors.append(f"chain {chain}: {sink.name} has no {output} net")
                break
        if len(clocks) > 1:
            errors.append(f"chain {chain}: mixes {', '.join(sorted(map(str, clocks)))}")
        clock = clocks.pop() if len(clocks) == 1 else None
        chains.append({"flops": flops, "inverted": inverted, "clock": clock})

    flops = [inst for inst in netlist.instances if netlist.cell(inst) and netlist.cell(inst).scan_flop()]
    missing = [inst.name for inst in flops if inst.name not in placed and not fnmatch.fnmatch(inst.name, off_chain)]
    # Spare flip-flops may stay off the chains, but only with clock, scan enable and scan input held low.
    spares = [inst for inst in flops if inst.name not in placed and fnmatch.fnmatch(inst.name, off_chain)]
    for inst in spares:
        for pin in ("CLK", "SE", "SI"):
            source = netlist.source(netlist.net(inst, pin))[0]
            if not source or not source.startswith("TIELO"):
                errors.append(f"spare scan flop {inst.name}: {pin} from {source}, not from a tie-low cell")
    if spares:
        print(f"{len(spares)} spare scan flops off the chains, clock, SE and SI tied low")
    if missing:
        errors.append(f"{len(missing)} scan flops on no chain, for example {missing[0]}")
    plain = [inst.name for inst in netlist.instances
             if inst.master.startswith(("DFF", "DHL", "DLL", "SDFL"))]
    if plain:
        errors.append(f"{len(plain)} flops or latches outside the chains, for example {plain[0]}")
    return chains, errors


def read_report(path):
    report = {}
    for line in open(path):
        words = line.split()
        if len(words) == 6 and words[0] == "chain":
            report[int(words[1])] = {
                "clock": words[2],
                "length": int(words[3]),
                "first": words[4].replace("\\", ""),
                "last": words[5].replace("\\", ""),
            }
    return report


def compare_report(chains, report, numbers=range(CHAINS), ring_chain=RING_CHAIN):
    errors = []
    numbers = list(numbers)
    if sorted(report) != numbers:
        errors.append(f"chain report lists chains {sorted(report)}")
    for index, chain in zip(numbers, chains):
        if index not in report:
            continue
        expected = report[index]
        flops = chain["flops"]
        found = {
            "clock": chain["clock"],
            "length": len(flops),
            "first": flops[0].name if flops else None,
            "last": flops[-1].name if flops else None,
        }
        for key in ("clock", "length", "first", "last"):
            if found[key] != expected[key]:
                errors.append(f"chain {index}: {key} {found[key]} in the netlist, {expected[key]} in the report")
        if chain["inverted"] != len(flops) % 2:
            errors.append(f"chain {index}: inversion {chain['inverted']} for {len(flops)} inverting stages")
    if chains[numbers.index(ring_chain)]["clock"] != "ring_clk":
        errors.append(f"chain {ring_chain} is not on ring_clk")
    return errors


def module_names(paths):
    names = set()
    for path in paths:
        names.update(re.findall(r"^\s*module\s+([A-Za-z_]\w*)", open(path).read(), re.M))
    return names


def cell_models(liberty, masters, out):
    """Verilog models of the used kit cells, from the functions and ff groups of their Liberty files."""
    with tempfile.TemporaryDirectory(dir=out) as work:
        script = os.path.join(work, "models.ys")
        every = os.path.join(work, "every.v")
        with open(script, "w") as commands:
            for path in liberty:
                commands.write(f"read_liberty -ignore_miss_func {path}\n")
            commands.write(f"write_verilog -noattr {every}\n")
        subprocess.run(["yosys", "-q", "-s", script], check=True, env=dict(os.environ, TMPDIR="/tmp"))
        text = open(every).read()
    bodies = {}
    for match in re.finditer(r"^module\s+(\w+)\(.*?^endmodule\n", text, re.M | re.S):
        bodies[match.group(1)] = match.group(0)
    found = sorted(name for name in masters if name in bodies)
    with open(os.path.join(out, "cells.v"), "w") as models:
        for name in found:
            models.write(bodies[name] + "\n")
    return set(found), len(bodies)


def clock_gate_models(masters, reference, out):
    """Models of the clock gates of other sizes and flavours, each behaving as the reference gate."""
    path = os.path.join(out, "clock_gates.sv")
    with open(path, "w") as models:
        for name in sorted(masters):
            models.write(
                f"module {name} (\n"
                f"  input  logic CLK,\n"
                f"  input  logic ENA,\n"
                f"  input  logic SE,\n"
                f"  output logic GCLK\n"
                f");\n\n"
                f"  {reference} u_gate (.CLK, .ENA, .SE, .GCLK);\n\n"
                f"endmodule\n\n")
    return path


def write_package(chains, path):
    lengths = ", ".join(str(len(chain["flops"])) for chain in chains)
    inverted = ", ".join(str(chain["inverted"]) for chain in chains)
    ring = ", ".join("1" if chain["clock"] == "ring_clk" else "0" for chain in chains)
    with open(path, "w") as package:
        package.write(
            "package ifs_scan_chains_pkg;\n\n"
            f"  localparam int CHAINS = {len(chains)};\n"
            f"  localparam int LENGTH [CHAINS] = '{{{lengths}}};\n"
            f"  localparam int LONGEST = {max(len(chain['flops']) for chain in chains)};\n"
            f"  localparam bit INVERTED [CHAINS] = '{{{inverted}}};\n"
            f"  localparam bit RING [CHAINS] = '{{{ring}}};\n\n"
            "endpackage\n")


def write_order(chains, path):
    with open(path, "w") as order:
        for index, chain in enumerate(chains):
            order.write(f"chain {index} {chain['clock']} {len(chain['flops'])} inverted {chain['inverted']}\n")
            for position, inst in enumerate(chain["flops"]):
                order.write(f"  {position} {inst.name} {inst.master}\n")


def main():
    parser = argparse.ArgumentParser(
        description="Trace the scan chains of a placed netlist, check them against the stitching report "
                    "and prepare the shift simulation.")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--report", required=True, help="chain report of the stitching step")
    parser.add_argument("--liberty", nargs="+", required=True, help="the kit's cell libraries")
    parser.add_argument("--macro-liberty", nargs="*", default=[])
    parser.add_argument("--cells", nargs="*", default=[], help="hand-written cell models")
    parser.add_argument("--models", nargs="*", default=[], help="macro models")
    parser.add_argument("--testbench", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--off-chain", default="", help="name pattern of spare scan flops that stay off the chains")
    args = parser.parse_args()
    os.makedirs(args.out, exist_ok=True)
    for name in ("files.f", "ifs_scan_chains_pkg.sv", "cells.v", "clock_gates.sv", "chains.txt"):
        if os.path.exists(os.path.join(args.out, name)):
            os.remove(os.path.join(args.out, name))

    # NETLIST
    cells = read_liberty(args.liberty)
    macros = read_liberty(args.macro_liberty)
    netlist = Netlist(args.netlist, cells, {name: cell.directions for name, cell in macros.items()})
    masters = {inst.master for inst in netlist.instances}
    print(f"{args.netlist}: {len(netlist.instances)} instances of {len(masters)} cells")

    # CHAINS
    chains, errors = trace_chains(netlist, args.off_chain)
    errors += compare_report(chains, read_report(args.report))
    write_order(chains, os.path.join(args.out, "chains.txt"))
    if errors:
        for index, chain in enumerate(chains):
            print(f"chain {index:2d} {str(chain['clock']):8s} {len(chain['flops']):4d} flops, "
                  f"{'inverting' if chain['inverted'] else 'non-inverting'}")
        for error in errors:
            print(f"ERROR {error}")
        print("SCAN FAIL")
        sys.exit(1)
    print(f"traced {sum(len(chain['flops']) for chain in chains)} scan flops on {len(chains)} chains, "
          "as in the chain report")

    # MODELS
    written = module_names(args.cells + args.models)
    gates = {name for name in masters if name in cells and cells[name].clock_gate and name not in written}
    references = sorted(name for name in written if name in cells and cells[name].clock_gate)
    if gates and not references:
        sys.exit("SCAN FAIL: no clock gate model to stand for " + ", ".join(sorted(gates)))
    generated, read = cell_models(args.liberty, masters - written - gates, args.out)
    missing = masters - written - gates - generated
    if missing:
        print(f"ERROR no model for {', '.join(sorted(missing))}")
        print("SCAN FAIL")
        sys.exit(1)
    print(f"models: {len(generated)} of {read} kit cells from Liberty, {len(gates)} clock gates "
          f"after {references[0] if references else '-'}")

    # SIMULATION FILES
    package = os.path.join(args.out, "ifs_scan_chains_pkg.sv")
    write_package(chains, package)
    files = [os.path.join(args.out, "cells.v")] + args.cells
    if gates:
        files.append(clock_gate_models(gates, references[0], args.out))
    files += args.models + [args.netlist, package, args.testbench]
    with open(os.path.join(args.out, "files.f"), "w") as listing:
        listing.write("".join(os.path.abspath(path) + "\n" for path in files))


if __name__ == "__main__":
    main()
