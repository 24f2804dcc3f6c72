#!/usr/bin/env python3
import argparse
import gzip
import re
import sys
from collections import defaultdict

MACRO_CELLS = {"fakeram_256x128", "fakeram7_128x64"}
MACROS = ["u_ref_w0_b0", "u_ref_w0_b1", "u_ref_w1_b0", "u_ref_w1_b1", "u_src_w0_m0", "u_src_w0_m1", "u_src_w1_m0",
          "u_src_w1_m1", "u_curve_table"]
CLOCK_GATE = re.compile(r"^ICGx(\d+)(?:p(\d+))?(?:DC)?_ASAP7_75t_[A-Z]+$")
TIE_LOW = re.compile(r"^TIELOx\d+_ASAP7_75t_[A-Z]+$")
GATE_DRIVE_MIN = 4.0

TOKEN = re.compile(r"""
    (?P<space>\s+)
  | (?P<comment>//[^\n]*|/\*.*?\*/|\(\*.*?\*\))
  | (?P<directive>`(?:timescale|celldefine|endcelldefine|default_nettype)\b[^\n]*)
  | (?P<escaped>\\\S+)
  | (?P<name>[A-Za-z_][A-Za-z0-9_$]*)
  | (?P<number>\d*\s*'[sS]?[bBoOdDhH]\s*[0-9a-fA-FxXzZ_?]+|\d+)
  | (?P<symbol>[()\[\]{},;.:=\#])
  | (?P<other>.)
""", re.S | re.X)
DIRECTIONS = {"input", "output", "inout"}
NET_KINDS = {"wire", "tri", "wand", "wor", "supply0", "supply1"}


class NetlistError(Exception):
    pass


class Reader:
    def __init__(self, path):
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as stream:
            self.text = stream.read()
        self.path = path
        self.tokens = []
        for match in TOKEN.finditer(self.text):
            kind = match.lastgroup
            if kind in ("space", "comment", "directive"):
                continue
            if kind == "other":
                self.fail(f"unexpected character {match.group()!r}", match.start())
            value = match.group()
            if kind == "escaped":
                value, kind = value[1:], "name"
            elif kind == "number":
                value = value.replace(" ", "")
            self.tokens.append((kind, value, match.start()))
        self.position = 0

    def fail(self, message, offset=None):
        if offset is None:
            offset = self.tokens[self.position][2] if self.position < len(self.tokens) else len(self.text)
        line = self.text.count("\n", 0, offset) + 1
        raise NetlistError(f"{self.path}:{line}: {message}")

    def peek(self, ahead=0):
        index = self.position + ahead
        return self.tokens[index][1] if index < len(self.tokens) else None

    def take(self, expected=None):
        if self.position >= len(self.tokens):
            self.fail("unexpected end of file")
        kind, value, _ = self.tokens[self.position]
        if expected is not None and value != expected:
            self.fail(f"expected {expected!r}, found {value!r}")
        self.position += 1
        return value

    def take_name(self):
        kind, value, _ = self.tokens[self.position] if self.position < len(self.tokens) else (None, None, 0)
        if kind != "name":
            self.fail(f"expected a name, found {value!r}")
        self.position += 1
        return value

    def take_number(self):
        kind, value, _ = self.tokens[self.position] if self.position < len(self.tokens) else (None, None, 0)
        if kind != "number" or not value.isdigit():
            self.fail(f"expected a number, found {value!r}")
        self.position += 1
        return int(value)


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = []
        self.directions = {}
        self.ranges = {}                        # name: (msb, lsb)
        self.instances = {}                     # name: (cell, {pin: [bits]})
        self.assigns = []                       # ([bits], [bits])
        self.supplies = {}                      # name: "0" or "1"


def constant_bits(text):
    size, _, rest = text.partition("'")
    rest = rest.lstrip("sS")
    base, digits = rest[0].lower(), rest[1:].replace("_", "").lower()
    width = int(size) if size else 32
    if base == "b":
        bits = digits
    elif base in "oh":
        step = 3 if base == "o" else 4
        bits = "".join(character * step if character in "xz?" else format(int(character, 16), f"0{step}b")
                       for character in digits)
    else:
        if not digits.isdigit():
            bits = digits[0] * width
        else:
            bits = format(int(digits), "b")
    bits = bits.replace("?", "z")
    if len(bits) < width:
        fill = bits[0] if bits[0] in "xz" else "0"
        bits = fill * (width - len(bits)) + bits
    return [("const", bit) for bit in bits[-width:]]


def read_range(reader):
    reader.take("[")
    msb = reader.take_number()
    reader.take(":")
    lsb = reader.take_number()
    reader.take("]")
    return msb, lsb


def indices(msb, lsb):
    step = -1 if msb >= lsb else 1
    return list(range(msb, lsb + step, step))


def read_expression(reader, module):
    token = reader.peek()
    if token == "{":
        reader.take("{")
        if reader.tokens[reader.position][0] == "number" and reader.peek(1) == "{":
            count = reader.take_number()
            reader.take("{")
            inner = read_expression_list(reader, module, "}")
            reader.take("}")
            reader.take("}")
            return inner * count
        bits = read_expression_list(reader, module, "}")
        reader.take("}")
        return bits
    kind = reader.tokens[reader.position][0] if reader.position < len(reader.tokens) else None
    if kind == "number":
        value = reader.take()
        return constant_bits(value if "'" in value else f"32'd{value}")
    name = reader.take_name()
    if reader.peek() == "[":
        reader.take("[")
        high = reader.take_number()
        low = high
        if reader.peek() == ":":
            reader.take(":")
            low = reader.take_number()
        reader.take("]")
        return [("net", name, index) for index in indices(high, low)]
    if name in module.ranges:
        return [("net", name, index) for index in indices(*module.ranges[name])]
    return [("net", name, None)]


def read_expression_list(reader, module, closing):
    bits = []
    while True:
        bits += read_expression(reader, module)
        if reader.peek() == closing:
            return bits
        reader.take(",")


def read_declaration(reader, module, keyword):
    if reader.peek() in NET_KINDS:
        reader.take()
    if reader.peek() == "signed":
        reader.take()
    bounds = read_range(reader) if reader.peek() == "[" else None
    while True:
        name = reader.take_name()
        if bounds:
            module.ranges[name] = bounds
        if keyword in DIRECTIONS:
            module.directions[name] = keyword
        if keyword in ("supply0", "supply1"):
            module.supplies[name] = keyword[-1]
        if reader.peek() == "=":
            reader.take("=")
            target = [("net", name, index) for index in indices(*bounds)] if bounds else [("net", name, None)]
            module.assigns.append((target, read_expression(reader, module)))
        token = reader.take()
        if token == ";":
            return
        if token != ",":
            reader.fail(f"expected ',' or ';' in a declaration, found {token!r}")


def read_instances(reader, module, cell):
    if reader.peek() == "#":
        reader.take("#")
        reader.take("(")
        depth = 1
        while depth:
            token = reader.take()
            depth += {"(": 1, ")": -1}.get(token, 0)
    while True:
        name = reader.take_name()
        if name in module.instances:
            reader.fail(f"instance {name} declared twice")
        reader.take("(")
        pins = {}
        while reader.peek() != ")":
            if reader.peek() != ".":
                reader.fail(f"instance {name}: connections by position are not read")
            reader.take(".")
            pin = reader.take_name()
            reader.take("(")
            pins[pin] = [] if reader.peek() == ")" else read_expression(reader, module)
            reader.take(")")
            if reader.peek() == ",":
                reader.take(",")
        reader.take(")")
        module.instances[name] = (cell, pins)
        token = reader.take()
        if token == ";":
            return
        if token != ",":
            reader.fail(f"instance {name}: expected ',' or ';', found {token!r}")


def read_module(reader):
    module = Module(reader.take_name())
    if reader.peek() == "#":
        reader.fail("parameters of a netlist module are not read")
    if reader.peek() == "(":
        reader.take("(")
        while reader.peek() != ")":
            if reader.peek() in DIRECTIONS:
                keyword = reader.take()
                if reader.peek() in NET_KINDS:
                    reader.take()
                bounds = read_range(reader) if reader.peek() == "[" else None
                name = reader.take_name()
                module.directions[name] = keyword
                if bounds:
                    module.ranges[name] = bounds
            else:
                name = reader.take_name()
            module.ports.append(name)
            if reader.peek() == ",":
                reader.take(",")
        reader.take(")")
    reader.take(";")

    while True:
        token = reader.peek()
        if token is None:
            reader.fail(f"module {module.name} has no endmodule")
        if token == "endmodule":
            reader.take()
            return module
        if token in DIRECTIONS or token in NET_KINDS:
            read_declaration(reader, module, reader.take())
        elif token == "assign":
            reader.take()
            while True:
                target = read_expression(reader, module)
                reader.take("=")
                module.assigns.append((target, read_expression(reader, module)))
                token = reader.take()
                if token == ";":
                    break
                if token != ",":
                    reader.fail(f"expected ',' or ';' after an assignment, found {token!r}")
        elif token in ("reg", "always", "initial", "parameter", "localparam", "function", "task", "generate",
                       "specify", "defparam", "genvar", "integer", "real", "logic"):
            reader.fail(f"{token} in a gate-level netlist is not read")
        elif reader.tokens[reader.position][0] == "name":
            read_instances(reader, module, reader.take())
        else:
            reader.fail(f"unexpected {token!r} in module {module.name}")


def read_netlist(path):
    reader = Reader(path)
    modules = {}
    while reader.peek() is not None:
        token = reader.take()
        if token != "module":
            reader.fail(f"expected module, found {token!r}")
        module = read_module(reader)
        modules[module.name] = module
    if not modules:
        raise NetlistError(f"{path}: no module")
    return modules


# Bits joined by assignments, each group with the pins, ports and constant on it.
class Nets:
    def __init__(self, module):
        self.parent = {}
        self.module = module
        for target, source in module.assigns:
            if len(target) != len(source):
                raise NetlistError(f"{module.name}: assignment of {len(source)} bits to {len(target)}")
            for left, right in zip(target, source):
                if left[0] != "net":
                    raise NetlistError(f"{module.name}: assignment to a constant")
                if right[0] == "net":
                    self.join(self.key(left), self.key(right))
        self.constant = {}
        for target, source in module.assigns:
            for left, right in zip(target, source):
                if right[0] == "const":
                    self.constant[self.find(self.key(left))] = right[1]
        for name, value in module.supplies.items():
            for index in indices(*module.ranges[name]) if name in module.ranges else [None]:
                self.constant[self.find((name, index))] = value
        self.pins = defaultdict(list)
        for instance, (cell, pins) in module.instances.items():
            for pin, bits in pins.items():
                for position, bit in enumerate(bits):
                    if bit[0] == "net":
                        label = pin if len(bits) == 1 else f"{pin}[{len(bits) - 1 - position}]"
                        self.pins[self.find(self.key(bit))].append((instance, cell, label))
        self.ports = defaultdict(list)
        for port in module.ports:
            for index in indices(*module.ranges[port]) if port in module.ranges else [None]:
                self.ports[self.find((port, index))].append(port if index is None else f"{port}[{index}]")

    @staticmethod
    def key(bit):
        return bit[1], bit[2]

    def find(self, key):
        root = key
        while self.parent.get(root, root) != root:
            root = self.parent[root]
        while self.parent.get(key, key) != root:
            self.parent[key], key = root, self.parent[key]
        return root

    def join(self, first, second):
        first, second = self.find(first), self.find(second)
        if first != second:
            self.parent[first] = second


def bit_name(key):
    name, index = key
    return name if index is None else f"{name}[{index}]"


def gate_drive(cell):
    match = CLOCK_GATE.match(cell)
    if not match:
        return None
    return int(match.group(1)) + (int(match.group(2)) / 10 ** len(match.group(2)) if match.group(2) else 0.0)


def check_macro(nets, module, wrapper):
    macro_name = f"{wrapper}.u_macro"
    gate_name = f"{wrapper}.u_clock_gate.u_icg"
    problems = []
    macro = module.instances.get(macro_name)
    if macro is None:
        return None, [f"no instance {macro_name}"]
    cell, pins = macro
    if cell not in MACRO_CELLS:
        return cell, [f"{macro_name} is {cell}, not a macro"]
    clock = pins.get("clk")
    if not clock or len(clock) != 1 or clock[0][0] != "net":
        return cell, [f"clk is {'unconnected' if not clock else 'not one net'}"]
    group = nets.find(nets.key(clock[0]))
    net = bit_name(nets.key(clock[0]))

    others = [entry for entry in nets.pins[group] if not (entry[0] == macro_name and entry[2] == "clk")]
    drivers = sorted((entry for entry in others if entry[2] == "GCLK" and gate_drive(entry[1]) is not None),
                     key=lambda entry: entry[0] != gate_name)
    if group in nets.constant:
        problems.append(f"clk net {net} is tied to {nets.constant[group]}")
    if not drivers:
        shown = ", ".join(f"{entry[1]} {entry[0]}.{entry[2]}" for entry in others[:3])
        more = f" and {len(others) - 3} more" if len(others) > 3 else ""
        problems.append(f"clk net {net} is driven by no clock gate (on it: {shown or 'nothing'}{more})")
    elif drivers[0][0] != gate_name:
        problems.append(f"clk net {net} is driven by {drivers[0][0]}, not by {gate_name}")
    if any(entry[0] == gate_name and entry[2] == "CLK" for entry in others):
        problems.append(f"clk net {net} is the input of {gate_name}, so the gate is bypassed")
    loads = [entry for entry in others if entry not in drivers[:1]]
    if drivers and loads:
        shown = ", ".join(f"{entry[1]} {entry[0]}.{entry[2]}" for entry in loads[:3])
        problems.append(f"clk net {net} has {len(loads)} other connection(s): {shown}")
    if nets.ports[group]:
        problems.append(f"clk net {net} is also port {nets.ports[group][0]}")

    gate = module.instances.get(gate_name)
    if gate is None:
        problems.append(f"no clock gate {gate_name}")
        return cell, problems
    gate_cell, gate_pins = gate
    drive = gate_drive(gate_cell)
    if drive is None:
        problems.append(f"{gate_name} is {gate_cell}, not a clock gate")
    elif drive < GATE_DRIVE_MIN:
        problems.append(f"{gate_name} is {gate_cell}, weaker than ICGx{GATE_DRIVE_MIN:g}")
    test_enable = gate_pins.get("SE")
    if not test_enable or len(test_enable) != 1:
        problems.append(f"{gate_name} has SE {'unconnected' if not test_enable else 'on several bits'}")
    elif test_enable[0][0] == "const":
        if test_enable[0][1] != "0":
            problems.append(f"{gate_name} has SE tied to {test_enable[0][1]}")
    else:
        tie_group = nets.find(nets.key(test_enable[0]))
        tied = nets.constant.get(tie_group)
        ties = [entry for entry in nets.pins[tie_group] if TIE_LOW.match(entry[1]) and entry[2] == "L"]
        if tied is None and not ties:
            problems.append(f"{gate_name} has SE on net {bit_name(nets.key(test_enable[0]))}, which no tie-low cell drives")
        elif tied is not None and tied != "0":
            problems.append(f"{gate_name} has SE tied to {tied}")
    return cell, problems


def main():
    parser = argparse.ArgumentParser(
        description="Check that each SRAM macro of a flat netlist is clocked by its own clock gate alone.")
    parser.add_argument("netlist")
    parser.add_argument("--top", default="ifs")
    args = parser.parse_args()

    try:
        modules = read_netlist(args.netlist)
        if args.top not in modules:
            raise NetlistError(f"{args.netlist}: no module {args.top}")
        module = modules[args.top]
        nets = Nets(module)
    except (NetlistError, OSError, UnicodeDecodeError) as error:
        print(f"MACRO NETLIST FAIL: cannot read {error}")
        return 2

    failures = 0
    for wrapper in MACROS:
        cell, problems = check_macro(nets, module, wrapper)
        if problems:
            failures += 1
            print(f"FAIL {wrapper}.u_macro ({cell or 'missing'}): {'; '.join(problems)}")
        else:
            gate_cell = module.instances[f"{wrapper}.u_clock_gate.u_icg"][0]
            net = bit_name(nets.key(module.instances[f"{wrapper}.u_macro"][1]["clk"][0]))
            print(f"ok   {wrapper}.u_macro ({cell}): clk on net {net}, driven only by {gate_cell} "
                  f"{wrapper}.u_clock_gate.u_icg with SE tied low")
    extra = sorted(name for name, (cell, _) in module.instances.items()
                   if cell in MACRO_CELLS and name not in {f"{wrapper}.u_macro" for wrapper in MACROS})
    for name in extra:
        failures += 1
        print(f"FAIL {name} ({module.instances[name][0]}): a macro that the check does not know")
    if failures:
        print(f"MACRO NETLIST FAIL ({failures} of {len(MACROS) + len(extra)} macros)")
        return 1
    print(f"MACRO NETLIST PASS ({len(MACROS)} macros)")
    return 0


if __name__ == "__main__":
    sys.exit(main())
