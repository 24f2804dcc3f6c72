#!/usr/bin/env python3
import argparse
import re
import sys
from collections import Counter, defaultdict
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
    size: tuple = None  # width, height
    supply: dict = field(default_factory=dict)  # layer -> [rect]
    pins: dict = field(default_factory=dict)  # name -> (use, [(layer, rect)])
    ports: dict = field(default_factory=dict)  # name -> [(layer, rect, statement)]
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
                if pin in macro.pins:
                    self.fail(f"second PIN {pin} in MACRO {name}")
                use, macro.ports[pin] = self.pin(pin)
                shapes = [(layer, rect) for layer, rect, _ in macro.ports[pin]]
                macro.pins[pin] = use, shapes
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
                words = self.statement(token, f"MACRO {name}").words
                if key == "SIZE":
                    if len(words) != 4 or words[2] != "BY":
                        self.fail("SIZE is not 'SIZE width BY height'")
                    macro.size = self.numbers([words[1], words[3]])
                elif key == "ORIGIN" and any(self.numbers(words[1:])):
                    self.fail("ORIGIN other than 0 0 is not read here")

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
                shapes += [(group.layer.words[1], rect, statement) for group in groups
                           for rect, statement in group.shapes]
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

    def numbers(self, words):
        try:
            return tuple(Decimal(word) for word in words)
        except InvalidOperation:
            self.fail(f"not numbers: {' '.join(words)}")

    def rect(self, words):
        numbers = words[1:]
        if numbers[:1] == ["MASK"]:
            numbers = numbers[2:]
        if len(numbers) != 4:
            self.fail(f"RECT with {len(numbers)} coordinates")
        x1, y1, x2, y2 = self.numbers(numbers)
        return min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2)


def read(path):
    reader = Reader(path)
    return reader, reader.read()


# GEOMETRY
# Rectangles are (x1, y1, x2, y2) in Decimal microns, so cuts and joins are exact. Shapes that share an
# edge or a corner touch.

def inside(rect, outer):
    return outer[0] <= rect[0] and outer[1] <= rect[1] and rect[2] <= outer[2] and rect[3] <= outer[3]


def overlaps(rect, other):
    return rect[0] < other[2] and other[0] < rect[2] and rect[1] < other[3] and other[1] < rect[3]


def touches(rect, other):
    return rect[0] <= other[2] and other[0] <= rect[2] and rect[1] <= other[3] and other[1] <= rect[3]


def clip(rect, box):
    piece = max(rect[0], box[0]), max(rect[1], box[1]), min(rect[2], box[2]), min(rect[3], box[3])
    return piece if piece[0] < piece[2] and piece[1] < piece[3] else None


def subtract(rect, cutters):
    pieces = [rect]
    for cut in cutters:
        left = []
        for piece in pieces:
            if not overlaps(piece, cut):
                left.append(piece)
                continue
            x1, y1, x2, y2 = piece
            middle_y1, middle_y2 = max(y1, cut[1]), min(y2, cut[3])
            strips = [(x1, y1, x2, cut[1]), (x1, cut[3], x2, y2),
                      (x1, middle_y1, cut[0], middle_y2), (cut[2], middle_y1, x2, middle_y2)]
            left += [strip for strip in strips if strip[0] < strip[2] and strip[1] < strip[3]]
        pieces = left
    return pieces


def split(rect, boxes):
    """The pieces of rect inside the boxes, and those outside."""
    within, rest = [], [rect]
    for box in boxes:
        within += [piece for piece in (clip(part, box) for part in rest) if piece]
        rest = [piece for part in rest for piece in subtract(part, [box])]
    return within, rest


class Index:
    """Rectangles by the 1 um squares they touch."""

    def __init__(self, items=()):
        self.squares = defaultdict(list)
        for key, rect in items:
            self.add(key, rect)

    @staticmethod
    def span(rect):
        return range(int(rect[0]) - 1, int(rect[2]) + 1), range(int(rect[1]) - 1, int(rect[3]) + 1)

    def add(self, key, rect):
        columns, rows = self.span(rect)
        for column in columns:
            for row in rows:
                self.squares[column, row].append((key, rect))

    def near(self, rect):
        found = {}
        columns, rows = self.span(rect)
        for column in columns:
            for row in rows:
                for key, other in self.squares.get((column, row), ()):
                    found[key] = other
        return found.items()


def covered(macro, layer, rect):
    return any(inside(rect, pin) for pin in macro.supply.get(layer, []))


def obstructions(macro):
    return [(group.layer.words[1], rect) for group in macro.groups for rect, _ in group.shapes]


def pin_shapes(macro):
    return [(name, use, layer, rect) for name, (use, shapes) in macro.pins.items() for layer, rect in shapes]


def show(rect):
    return " ".join(format(value.normalize(), "f") for value in rect)


# BANDS
# Every signal pin shape must lie on an edge of the block. Each layer that has pins on an edge gets a band
# of the given depth along that edge.

def bands(macro, depth):
    if macro.size is None:
        raise LefError(f"MACRO {macro.name} has no SIZE")
    width, height = macro.size
    boxes = {
        "west": (Decimal(0), Decimal(0), depth, height),
        "east": (width - depth, Decimal(0), width, height),
        "south": (Decimal(0), Decimal(0), width, depth),
        "north": (Decimal(0), height - depth, width, height),
    }
    found = {}
    for name, use, layer, rect in pin_shapes(macro):
        if use in SUPPLY_USES:
            continue
        edges = [edge for edge, on in (("west", rect[0] == 0), ("east", rect[2] == width),
                                       ("south", rect[1] == 0), ("north", rect[3] == height)) if on]
        if not edges:
            raise LefError(f"MACRO {macro.name} pin {name}: {layer} {show(rect)} lies on no edge")
        for edge in edges:
            if not inside(rect, boxes[edge]):
                raise LefError(f"MACRO {macro.name} pin {name}: {layer} {show(rect)} is deeper than the band")
            found.setdefault(layer, {})[edge] = boxes[edge]
    return {layer: [edges[edge] for edge in sorted(edges)] for layer, edges in found.items()}


def describe(layer_bands):
    return ", ".join(f"{layer} {len(boxes)} edge{'s' if len(boxes) > 1 else ''}"
                     for layer, boxes in sorted(layer_bands.items()))


# COMPONENTS
# Band shapes that touch a pin, directly or through other band shapes of its layer, are metal of the pin's
# own net. Two pins in one component would be a short in the exact abstract.

def components(macro, layer, shapes):
    pins = [(name, rect) for name, _, pin_layer, rect in pin_shapes(macro) if pin_layer == layer]
    items = [(index, rect) for index, rect in enumerate(shapes)] + \
        [(len(shapes) + index, rect) for index, (_, rect) in enumerate(pins)]
    parent = list(range(len(items)))

    def root(key):
        while parent[key] != key:
            parent[key] = parent[parent[key]]
            key = parent[key]
        return key

    index = Index()
    for key, rect in items:
        for other, other_rect in index.near(rect):
            if touches(rect, other_rect):
                parent[root(key)] = root(other)
        index.add(key, rect)

    owners = {}
    for position, (name, _) in enumerate(pins):
        top = root(len(shapes) + position)
        if owners.setdefault(top, name) != name:
            raise LefError(f"MACRO {macro.name}: {layer} shapes join pins {owners[top]} and {name}")
    return [owners.get(root(key)) for key in range(len(shapes))]


# MEND
# OBS rectangles lose the parts that lie on a pin shape of their layer, which takes the 66 M9 straps
# out. With an exact abstract, the OBS of each pin layer within the band is replaced by the exact shapes
# of the band: those joined to a pin are written into its port, the rest as OBS. Every other line is
# written back as it was.

class Edits:
    def __init__(self, reader):
        self.reader = reader
        self.dropped = set()
        self.after = defaultdict(list)  # line number -> new lines

    def drop(self, statement):
        lines = range(statement.first, statement.last + 1)
        spread = sum(self.reader.per_line[number] for number in lines)
        if spread != statement.tokens:
            self.reader.fail(f"{statement.words[0]} shares its lines with other statements", statement.first)
        self.dropped.update(lines)

    def rect_line(self, like, rect):
        text = self.reader.lines[like.first]
        indent = text[:len(text) - len(text.lstrip())]
        ending = text[len(text.rstrip("\r\n")):] or "\n"
        return f"{indent}RECT  {show(rect)} ;{ending}"

    def insert(self, statement, lines):
        self.after[statement.last] += lines

    def write(self, destination):
        with open(destination, "w", encoding="utf-8", newline="") as handle:
            for number, line in enumerate(self.reader.lines):
                if number not in self.dropped:
                    handle.write(line)
                handle.writelines(self.after.get(number, ()))


def mend(source, destination, exact_path=None, depth=None):
    reader, macros = read(source)
    if not any(macro.supply for macro in macros):
        raise LefError(f"{source}: no pin with USE POWER or USE GROUND")
    exact = {}
    if exact_path:
        exact = {macro.name: macro for macro in read(exact_path)[1]}
    edits = Edits(reader)
    notes = []

    for macro in macros:
        layer_bands = {}
        if exact_path:
            if macro.name not in exact:
                raise LefError(f"{exact_path}: no MACRO {macro.name}")
            if exact[macro.name].pins != macro.pins:
                raise LefError(f"{exact_path}: pins of MACRO {macro.name} differ from {source}")
            layer_bands = bands(macro, depth)
        pins_by_layer = defaultdict(list)
        for _, _, layer, rect in pin_shapes(macro):
            pins_by_layer[layer].append(rect)

        # Default abstract, less pins and bands
        cut, left, last = Counter(), 0, {}
        for group in macro.groups:
            layer = group.layer.words[1]
            last[layer] = group.shapes[-1][1] if group.shapes else group.layer
            cutters = pins_by_layer.get(layer, []) + layer_bands.get(layer, [])
            keep = 0
            for rect, statement in group.shapes:
                pieces = subtract(rect, [box for box in cutters if overlaps(rect, box)])
                if pieces == [rect]:
                    keep += 1
                    continue
                edits.drop(statement)
                edits.insert(statement, [edits.rect_line(statement, piece) for piece in pieces])
                cut[layer] += 1
                keep += len(pieces)
            if group.shapes and not keep and layer not in layer_bands:
                for statement in [group.layer] + group.others:
                    edits.drop(statement)
            left += keep if group.shapes else 1

        # Exact shapes of the bands
        moved, kept = Counter(), Counter()
        for layer, boxes in sorted(layer_bands.items()):
            shapes = [piece for exact_layer, rect in obstructions(exact[macro.name]) if exact_layer == layer
                      for piece in split(rect, boxes)[0]]
            owners = components(macro, layer, shapes)
            ports, blocked = defaultdict(list), []
            for shape, owner in zip(shapes, owners):
                if owner is None:
                    blocked.append(shape)
                elif not any(inside(shape, rect) for pin_layer, rect in macro.pins[owner][1] if pin_layer == layer):
                    ports[owner].append(shape)
            for owner, added in ports.items():
                statement = [statement for pin_layer, _, statement in macro.ports[owner] if pin_layer == layer][-1]
                edits.insert(statement, [edits.rect_line(statement, shape) for shape in added])
                moved[layer] += len(added)
            if blocked:
                if layer not in last:
                    raise LefError(f"MACRO {macro.name}: no OBS LAYER {layer} to put the band's shapes in")
                like = next(statement for group in macro.groups for _, statement in group.shapes)
                edits.insert(last[layer], [edits.rect_line(like, shape) for shape in blocked])
                kept[layer] += len(blocked)
                left += len(blocked)
        if macro.obs is not None and not left:
            edits.drop(macro.obs)
            edits.drop(macro.obs_end)

        layers = ", ".join(f"{layer} {count}" for layer, count in sorted(cut.items())) or "none"
        notes.append(f"{macro.name}: OBS rectangles cut at pins or bands: {sum(cut.values())} ({layers})")
        if layer_bands:
            notes.append(f"{macro.name}: bands of {depth} um on {describe(layer_bands)}")
            for layer in sorted(layer_bands):
                notes.append(f"{macro.name}: {layer} band shapes {moved[layer]} into ports, {kept[layer]} as OBS")

    edits.write(destination)
    for note in notes:
        print(f"lef_obstructions: {destination}: {note}")


# CHECK
# Against the abstract it came from: the same pins, each perhaps with shapes that join it within its
# layer's band; no OBS shape on a pin shape of its layer; outside the bands, the reference's OBS less its
# pin shapes; within them, with the exact abstract, exactly its shapes, as OBS or as ports. Port shapes
# may abut OBS only on the band's inner line, where the block's wire runs on under the grown shapes.

def check(path, reference_path, exact_path, depth, expected):
    _, macros = read(path)
    _, references = read(reference_path)
    exact = {macro.name: macro for macro in read(exact_path)[1]} if exact_path else {}
    failures = defaultdict(list)

    def fail(message, kind="library"):
        failures[kind].append(message)

    if not any(macro.supply for macro in macros):
        fail(f"{path}: no pin with USE POWER or USE GROUND")
    reference_by_name = {macro.name: macro for macro in references}
    if sorted(reference_by_name) != sorted(macro.name for macro in macros):
        fail(f"macros {sorted(macro.name for macro in macros)} against {sorted(reference_by_name)} in the reference")
    changes = Counter()
    band_layers = set()
    on_pins = Counter()
    print(f"{'macro':<12} {'layer':<8} {'reference':>10} {'checked':>8} {'dropped':>8} {'band OBS':>9} {'band port':>10}")

    for macro in macros:
        reference = reference_by_name.get(macro.name)
        if reference is None:
            continue
        layer_bands = bands(reference, depth) if depth is not None else {}
        band_layers.update(layer_bands)

        # Pins
        added = []
        if sorted(macro.pins) != sorted(reference.pins):
            fail(f"{macro.name}: pin names differ from the reference", "pins")
        for name, (use, shapes) in reference.pins.items():
            if name not in macro.pins:
                continue
            now_use, now_shapes = macro.pins[name]
            if now_use != use:
                fail(f"{macro.name} pin {name}: USE {now_use} against {use}", "pins")
            missing = Counter(shapes) - Counter(now_shapes)
            for (layer, rect), count in missing.items():
                fail(f"{macro.name} pin {name}: {layer} {show(rect)} of the reference missing", "pins")
            extra = list((Counter(now_shapes) - Counter(shapes)).elements())
            for layer, rect in extra:
                within, outside = split(rect, layer_bands.get(layer, []))
                if outside:
                    fail(f"{macro.name} pin {name}: {layer} {show(rect)} lies outside its layer's band", "pins")
            joined = [(layer, rect) for layer, rect in shapes]
            pending = list(extra)
            while pending:
                reached = [(layer, rect) for layer, rect in pending
                           if any(layer == other_layer and touches(rect, other) for other_layer, other in joined)]
                if not reached:
                    break
                joined += reached
                pending = [shape for shape in pending if shape not in reached]
            for layer, rect in pending:
                fail(f"{macro.name} pin {name}: {layer} {show(rect)} is not joined to the pin", "pins")
            added += [(name, layer, rect) for layer, rect in extra]

        # OBS on pins
        edge_index = defaultdict(Index)
        for name, use, layer, rect in pin_shapes(reference):
            edge_index[layer].add((name, use, layer, rect), rect)
        port_index = defaultdict(Index)
        for name, layer, rect in added:
            port_index[layer].add((name, layer, rect), rect)
        for layer, rect in obstructions(macro):
            kinds = set()
            for (name, use, _, pin), _ in edge_index[layer].near(rect):
                if touches(rect, pin):
                    kind = "supply" if use in SUPPLY_USES else "signal"
                    kinds.add(kind)
                    fail(f"{macro.name} OBS {layer} {show(rect)} on {kind} pin shape {show(pin)} of {name}", kind)
            in_band = bool(split(rect, layer_bands.get(layer, []))[0])
            for (name, _, port), _ in port_index[layer].near(rect):
                if overlaps(rect, port) or (in_band and touches(rect, port)):
                    kinds.add("signal")
                    fail(f"{macro.name} OBS {layer} {show(rect)} on signal pin shape {show(port)} of {name}", "port")
            on_pins.update(kinds)

        # Outside the bands
        pins_by_layer = defaultdict(list)
        for _, _, layer, rect in pin_shapes(reference):
            pins_by_layer[layer].append(rect)
        wanted = Counter()
        for layer, rect in obstructions(reference):
            for piece in subtract(rect, pins_by_layer[layer]):
                wanted.update((layer, part) for part in split(piece, layer_bands.get(layer, []))[1])
        kept = Counter()
        for layer, rect in obstructions(macro):
            kept.update((layer, part) for part in split(rect, layer_bands.get(layer, []))[1])
        for (layer, rect), count in (kept - wanted).items():
            fail(f"{macro.name} OBS {layer} {show(rect)}: {count} more outside the bands than the reference keeps", "outside")
        for (layer, rect), count in (wanted - kept).items():
            fail(f"{macro.name} OBS {layer} {show(rect)}: {count} of the reference's missing outside the bands", "outside")

        # Within the bands
        band_obs, band_ports = Counter(), Counter(layer for _, layer, _ in added)
        for layer, rect in obstructions(macro):
            band_obs[layer] += len(split(rect, layer_bands.get(layer, []))[0])
        if exact_path and layer_bands:
            drawn = exact.get(macro.name)
            if drawn is None or drawn.pins != reference.pins:
                fail(f"{exact_path}: no MACRO {macro.name} with the reference's pins")
            else:
                wanted = Counter()
                for layer, rect in obstructions(drawn):
                    for piece in split(rect, layer_bands.get(layer, []))[0]:
                        if not any(inside(piece, pin) for pin in pins_by_layer[layer]):
                            wanted[layer, piece] += 1
                found = Counter((layer, rect) for _, layer, rect in added)
                for layer, rect in obstructions(macro):
                    found.update((layer, piece) for piece in split(rect, layer_bands.get(layer, []))[0])
                for (layer, rect), count in (found - wanted).items():
                    fail(f"{macro.name} {layer} {show(rect)}: {count} in the band that the exact abstract lacks", "band")
                for (layer, rect), count in (wanted - found).items():
                    fail(f"{macro.name} {layer} {show(rect)}: {count} of the exact abstract's band missing", "band")
        elif layer_bands:
            fail(f"{macro.name}: bands given without the exact abstract")

        before = Counter(layer for layer, _ in obstructions(reference))
        after = Counter(layer for layer, _ in obstructions(macro))
        for layer in sorted(set(before) | set(after) | set(layer_bands)):
            change = before[layer] - after[layer]
            if layer not in layer_bands:
                changes[layer] += change
            band = (f"{band_obs[layer]:>9} {band_ports[layer]:>10}" if layer in layer_bands
                    else f"{'-':>9} {'-':>10}")
            print(f"{macro.name:<12} {layer:<8} {before[layer]:>10} {after[layer]:>8} {change:>8} {band}")

    if expected is not None:
        found = {layer: count for layer, count in changes.items() if count}
        if found != expected:
            fail(f"dropped {found or 'nothing'} outside the band layers against {expected} expected")
    print(f"OBS shapes on a supply pin: {on_pins['supply']}")
    print(f"OBS shapes on a signal pin: {on_pins['signal']}")
    for kind, messages in failures.items():
        for message in messages[:5]:
            print(f"FAIL {message}")
        if len(messages) > 5:
            print(f"... {len(messages) - 5} more of this kind ({kind})")
    total = sum(len(messages) for messages in failures.values())
    print(f"LEF OBS CHECK {'FAIL' if total else 'PASS'} {path} against {reference_path}: {total} failures")
    return 1 if total else 0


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


def band_depth(text):
    try:
        depth = Decimal(text)
    except InvalidOperation:
        depth = None
    if depth is None or not depth.is_finite() or depth <= 0:
        raise argparse.ArgumentTypeError(f"{text!r} is no depth in um")
    return depth


def main():
    parser = argparse.ArgumentParser(description="Mend a LEF abstract's obstructions at the block's pins.")
    commands = parser.add_subparsers(dest="command", required=True)
    mending = commands.add_parser("mend", help="write the LEF without OBS on pins, with exact shapes in the bands")
    mending.add_argument("source", metavar="LEF")
    mending.add_argument("destination", metavar="OUT")
    checking = commands.add_parser("check", help="check a mended LEF against the abstract it came from")
    checking.add_argument("lef", metavar="LEF")
    checking.add_argument("--reference", required=True, metavar="LEF")
    checking.add_argument("--dropped", action="append", metavar="LAYER=COUNT",
                          help="the only layers outside the bands whose OBS count may change, and by how much")
    for command in (mending, checking):
        command.add_argument("--exact", metavar="LEF", help="abstract of the same block with every shape as drawn")
        command.add_argument("--band", type=band_depth, metavar="UM", help="depth of the bands at the pin edges")
    args = parser.parse_args()
    if (args.exact is None) != (args.band is None):
        parser.error("--exact and --band go together")

    try:
        if args.command == "mend":
            mend(args.source, args.destination, args.exact, args.band)
        else:
            sys.exit(check(args.lef, args.reference, args.exact, args.band, expected_drops(args.dropped)))
    except LefError as error:
        sys.exit(f"lef_obstructions: {error}")


if __name__ == "__main__":
    main()
