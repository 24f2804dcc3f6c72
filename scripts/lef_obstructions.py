#!/usr/bin/env python3
import argparse
import re
import sys
from collections import Counter
from dataclasses import dataclass, field
from decimal import Decimal, InvalidOperation

SUPPLY_USES = ("POWER", "GROUND")
TOKEN = re.compile(r'"[^"\n]*"|[^\s;"]+|;')


class LefError(Exception):
    pass


@dataclass
class Statement:
    words: list
    first: int  # line numbers, from 0
    last: int
    tokens: int = 0


@dataclass
class Group:
    layer: Statement
    shapes: list = field(default_factory=list)  # (rect, statement)
    others: list = field(default_factory=list)


@dataclass
class Macro:
    name: str
    supply: dict = field(default_factory=dict)  # layer -> [rect]
    pins: dict = field(default_factory=dict)  # name -> (use, [(layer, rect)])
    obs: Statement = None
    obs_end: Statement = None
    groups: list = field(default_factory=list)


# READER
# Only what an abstract holds is read: PINs with RECT ports and an OBS of RECTs. Any other shape or block
# stops the reader, because a shape it skipped could hide a short.

class Reader:
    def __init__(self, path):
        self.path = path
        try:
            with open(path, encoding="utf-8", newline="") as handle:
                self.lines = handle.read().splitlines(keepends=True)
        except (OSError, UnicodeDecodeError) as error:
            raise LefError(f"{path}: {error}")
        self.tokens = []
        for number, line in enumerate(self.lines):
            body = line.split("#", 1)[0] if '"' not in line else line
            self.tokens += [(word, number) for word in TOKEN.findall(body)]
        self.position = 0
        self.per_line = Counter(number for _, number in self.tokens)

    def fail(self, message, number=None):
        if number is None:
            number = self.tokens[self.position - 1][1] if self.position else 0
        raise LefError(f"{self.path}:{number + 1}: {message}")

    def word(self, inside):
        if self.position >= len(self.tokens):
            raise LefError(f"{self.path}: file ends inside {inside}")
        token = self.tokens[self.position]
        self.position += 1
        return token

    def statement(self, first, inside):
        words, number = [first[0]], first[1]
        last = number
        while words[-1] != ";":
            word, last = self.word(inside)
            words.append(word)
        return Statement(words[:-1], number, last, len(words))

    def line_block(self, name):
        while True:
            word, number = self.word(name)
            if word == "END":
                closing, _ = self.word(name)
                if closing == name:
                    return
                self.fail(f"END {closing} inside {name}")

    def read(self):
        macros = []
        while self.position < len(self.tokens):
            token = self.word("the library")
            key = token[0]
            if key == "MACRO":
                name, _ = self.word("MACRO")
                macros.append(self.macro(name))
            elif key in ("UNITS", "PROPERTYDEFINITIONS"):
                self.line_block(key)
            elif key == "END":
                closing, _ = self.word("END")
                if closing != "LIBRARY":
                    self.fail(f"END {closing} outside any block")
                if self.position != len(self.tokens):
                    self.fail("text after END LIBRARY", self.tokens[self.position][1])
            elif key in ("VERSION", "BUSBITCHARS", "DIVIDERCHAR", "NAMESCASESENSITIVE", "NOWIREEXTENSIONATPIN"):
                self.statement(token, key)
            else:
                self.fail(f"{key} is not read here (abstract LEF only)", token[1])
        if not macros:
            raise LefError(f"{self.path}: no MACRO")
        return macros

    def macro(self, name):
        macro = Macro(name)
        while True:
            token = self.word(f"MACRO {name}")
            key = token[0]
            if key == "END":
                closing, _ = self.word(f"MACRO {name}")
                if closing != name:
                    self.fail(f"END {closing} inside MACRO {name}")
                return macro
            if key == "PIN":
                pin, _ = self.word("PIN")
                macro.pins[pin] = self.pin(pin)
                use, shapes = macro.pins[pin]
                if use in SUPPLY_USES:
                    for layer, rect in shapes:
                        macro.supply.setdefault(layer, []).append(rect)
            elif key == "OBS":
                if macro.obs is not None:
                    self.fail(f"second OBS in MACRO {name}")
                macro.obs = Statement(["OBS"], token[1], token[1], 1)
                macro.groups, macro.obs_end = self.geometry("OBS")
            elif key == "DENSITY":
                self.fail("DENSITY is not read here")
            else:
                self.statement(token, f"MACRO {name}")

    def pin(self, name):
        use, shapes = "SIGNAL", []
        while True:
            token = self.word(f"PIN {name}")
            key = token[0]
            if key == "END":
                closing, _ = self.word(f"PIN {name}")
                if closing != name:
                    self.fail(f"END {closing} inside PIN {name}")
                return use, shapes
            if key == "PORT":
                groups, _ = self.geometry(f"PORT of {name}")
                shapes += [(group.layer.words[1], rect) for group in groups for rect, _ in group.shapes]
            else:
                words = self.statement(token, f"PIN {name}").words
                if key == "USE":
                    use = words[1] if len(words) == 2 else self.fail("USE without a value")

    def geometry(self, inside):
        groups = []
        while True:
            token = self.word(inside)
            key = token[0]
            if key == "END":
                return groups, Statement(["END"], token[1], token[1], 1)
            words = self.statement(token, inside)
            if key == "LAYER":
                if len(words.words) < 2:
                    self.fail("LAYER without a name")
                groups.append(Group(words))
            elif key == "RECT":
                if not groups:
                    self.fail(f"RECT before any LAYER in {inside}")
                groups[-1].shapes.append((self.rect(words.words), words))
            elif key in ("WIDTH", "CLASS") and groups:
                groups[-1].others.append(words)
            elif key == "CLASS":
                continue
            else:
                self.fail(f"{key} in {inside} is not read here (RECT shapes only)")

    def rect(self, words):
        numbers = words[1:]
        if numbers[:1] == ["MASK"]:
            numbers = numbers[2:]
        if len(numbers) != 4:
            self.fail(f"RECT with {len(numbers)} coordinates")
        try:
            x1, y1, x2, y2 = (Decimal(number) for number in numbers)
        except InvalidOperation:
            self.fail(f"RECT coordinates {' '.join(numbers)}")
        return min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2)


def read(path):
    reader = Reader(path)
    return reader, reader.read()


# GEOMETRY

def inside(rect, outer):
    return outer[0] <= rect[0] and outer[1] <= rect[1] and rect[2] <= outer[2] and rect[3] <= outer[3]


def overlaps(rect, other):
    return rect[0] < other[2] and other[0] < rect[2] and rect[1] < other[3] and other[1] < rect[3]


def covered(macro, layer, rect):
    return any(inside(rect, pin) for pin in macro.supply.get(layer, []))


def obstructions(macro):
    return [(group.layer.words[1], rect) for group in macro.groups for rect, _ in group.shapes]


def show(rect):
    return " ".join(str(value) for value in rect)


# MEND
# The abstract writer puts the straps of the supply pins in OBS as well. Every OBS rectangle lying inside
# a supply pin's rectangle on its layer is dropped with its lines; a LAYER left empty goes too, and the
# OBS block if nothing is left in it. All other lines are written back as they were.

def mend(source, destination):
    reader, macros = read(source)
    if not any(macro.supply for macro in macros):
        raise LefError(f"{source}: no pin with USE POWER or USE GROUND")
    dropped_lines = set()
    dropped = Counter()

    def drop(statement):
        lines = range(statement.first, statement.last + 1)
        spread = sum(reader.per_line[number] for number in lines)
        if spread != statement.tokens:
            reader.fail(f"{statement.words[0]} shares its lines with other statements", statement.first)
        dropped_lines.update(lines)

    for macro in macros:
        left = 0
        for group in macro.groups:
            layer = group.layer.words[1]
            keep = 0
            for rect, statement in group.shapes:
                if covered(macro, layer, rect):
                    drop(statement)
                    dropped[layer] += 1
                else:
                    keep += 1
            if group.shapes and not keep:
                for statement in [group.layer] + group.others:
                    drop(statement)
            left += keep if group.shapes else 1
        if macro.obs is not None and not left:
            drop(macro.obs)
            drop(macro.obs_end)

    with open(destination, "w", encoding="utf-8", newline="") as handle:
        handle.writelines(line for number, line in enumerate(reader.lines) if number not in dropped_lines)
    total = sum(dropped.values())
    layers = ", ".join(f"{layer} {count}" for layer, count in sorted(dropped.items())) or "none"
    print(f"lef_obstructions: {destination}: {total} OBS rectangles inside supply pins dropped ({layers})")


# CHECK
# The mended LEF must have no OBS shape overlapping a supply pin shape of its layer, the same pins as the
# reference, and every reference OBS rectangle except those lying inside a supply pin.

def check(path, reference_path, expected):
    _, macros = read(path)
    _, references = read(reference_path)
    failures = []
    fail = failures.append

    if not any(macro.supply for macro in macros):
        fail(f"{path}: no pin with USE POWER or USE GROUND")
    reference_by_name = {macro.name: macro for macro in references}
    if sorted(reference_by_name) != sorted(macro.name for macro in macros):
        fail(f"macros {sorted(macro.name for macro in macros)} against {sorted(reference_by_name)} in the reference")
    changes = Counter()
    print(f"{'macro':<12} {'layer':<8} {'reference':>10} {'checked':>8} {'dropped':>8}")

    shorts = 0
    for macro in macros:
        for layer, rect in obstructions(macro):
            pins = [pin for pin in macro.supply.get(layer, []) if overlaps(rect, pin)]
            shorts += bool(pins)
            for pin in pins:
                fail(f"{macro.name} OBS {layer} {show(rect)} overlaps supply pin shape {show(pin)}")
        reference = reference_by_name.get(macro.name)
        if reference is None:
            continue
        if macro.pins != reference.pins:
            fail(f"{macro.name}: pins differ from the reference")

        kept = Counter(obstructions(macro))
        wanted = Counter((layer, rect) for layer, rect in obstructions(reference)
                         if not covered(reference, layer, rect))
        for (layer, rect), count in (kept - wanted).items():
            fail(f"{macro.name} OBS {layer} {show(rect)}: {count} more than the reference keeps")
        for (layer, rect), count in (wanted - kept).items():
            fail(f"{macro.name} OBS {layer} {show(rect)}: {count} of the reference's missing")

        before = Counter(layer for layer, _ in obstructions(reference))
        after = Counter(layer for layer, _ in obstructions(macro))
        for layer in sorted(set(before) | set(after)):
            change = before[layer] - after[layer]
            changes[layer] += change
            print(f"{macro.name:<12} {layer:<8} {before[layer]:>10} {after[layer]:>8} {change:>8}")

    if expected is not None:
        found = {layer: count for layer, count in changes.items() if count}
        if found != expected:
            fail(f"dropped {found or 'nothing'} against {expected} expected")
    print(f"OBS shapes overlapping a supply pin: {shorts}")
    for message in failures[:20]:
        print(f"FAIL {message}")
    if len(failures) > 20:
        print(f"... {len(failures) - 20} more failures")
    verdict = "FAIL" if failures else "PASS"
    print(f"LEF OBS CHECK {verdict} {path} against {reference_path}: {len(failures)} failures")
    return 1 if failures else 0


def expected_drops(entries):
    if not entries:
        return None
    drops = {}
    for entry in entries:
        layer, equals, count = entry.partition("=")
        if not equals or not count.isdigit():
            sys.exit(f"lef_obstructions: --dropped {entry!r} is not LAYER=COUNT")
        drops[layer] = int(count)
    return drops


def main():
    parser = argparse.ArgumentParser(description="Take the supply pins out of a LEF abstract's obstructions.")
    commands = parser.add_subparsers(dest="command", required=True)
    mending = commands.add_parser("mend", help="write LEF without the OBS rectangles inside supply pins")
    mending.add_argument("source", metavar="LEF")
    mending.add_argument("destination", metavar="OUT")
    checking = commands.add_parser("check", help="check a mended LEF against the abstract it came from")
    checking.add_argument("lef", metavar="LEF")
    checking.add_argument("--reference", required=True, metavar="LEF")
    checking.add_argument("--dropped", action="append", metavar="LAYER=COUNT",
                          help="the only layers whose OBS count may change, and by how much")
    args = parser.parse_args()

    try:
        if args.command == "mend":
            mend(args.source, args.destination)
        else:
            sys.exit(check(args.lef, args.reference, expected_drops(args.dropped)))
    except LefError as error:
        sys.exit(f"lef_obstructions: {error}")


if __name__ == "__main__":
    main()
