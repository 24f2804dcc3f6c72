#!/usr/bin/env python3
import argparse
import re
import sys
from collections import Counter, defaultdict
from dataclasses import dataclass, field
from decimal import Decimal, InvalidOperation

import klayout.db as kdb

SUPPLY_USES = ("POWER", "GROUND")
TOKEN = re.compile(r'"[^"\n]*"|[^\s;"]+|;')
DBU = 1000  # per um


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
# Rectangles are (x1, y1, x2, y2) in Decimal microns. Shapes that share an edge or a corner touch.

def inside(rect, outer):
    return outer[0] <= rect[0] and outer[1] <= rect[1] and rect[2] <= outer[2] and rect[3] <= outer[3]


def touches(rect, other):
    return rect[0] <= other[2] and other[0] <= rect[2] and rect[1] <= other[3] and other[1] <= rect[3]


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


# REGIONS
# Regions are in database units of 1 nm. Every coordinate of the abstracts must fall on that grid.

def to_box(rect):
    values = [value * DBU for value in rect]
    if any(value != value.to_integral_value() for value in values):
        raise LefError(f"{show(rect)} is off the {1 / DBU} um grid")
    return kdb.Box(*(int(value) for value in values))


def to_rect(box):
    return tuple(Decimal(value) / DBU for value in (box.left, box.bottom, box.right, box.top))


def region(rects):
    return kdb.Region([to_box(rect) for rect in rects])


def rectangles(area):
    """The area as few rectangles as the two slicings give."""
    if not area.non_rectilinear().is_empty():
        raise LefError(f"area at {area.bbox()} is not rectilinear")
    best = None
    for mode in (kdb.Polygon.TD_htrapezoids, kdb.Polygon.TD_vtrapezoids):
        pieces = [polygon.bbox() for polygon in area.decompose_trapezoids_to_region(mode).each()]
        if best is None or len(pieces) < len(best):
            best = pieces
    return sorted((to_rect(box) for box in best), key=lambda rect: (rect[1], rect[0]))


def outline(area):
    boxes = [polygon.bbox() for polygon in area.each()]
    return ", ".join(show(to_rect(box)) for box in boxes[:3]) + (f" and {len(boxes) - 3} more" if len(boxes) > 3 else "")


# PIN METAL
# The exact shapes of a pin's layer that touch the pin, directly or through other shapes of that layer, are
# the pin's own wire up to its first via. Two pins in one component would be a short in the exact abstract.

class PinMetal:
    def __init__(self, macro, drawn, layer):
        pins = [(name, rect) for name, _, pin_layer, rect in pin_shapes(macro) if pin_layer == layer]
        self.drawn = [rect for drawn_layer, rect in obstructions(drawn) if drawn_layer == layer]
        raw = region(self.drawn)
        raw.merged_semantics = False
        pin_area = region(rect for _, rect in pins)
        self.metal = (raw + pin_area).merged()
        self.components = self.metal.interacting(pin_area)
        self.owned = defaultdict(kdb.Region)  # pin name -> its component
        self.shapes = defaultdict(list)  # pin name -> exact rects of its component
        for polygon in self.components.each():
            names = sorted({name for name, rect in pins if polygon.touches(to_box(rect))})
            if len(names) > 1:
                raise LefError(f"MACRO {macro.name}: {layer} shapes join pins {' and '.join(names)}")
            self.owned[names[0]].insert(polygon)
        for name, area in self.owned.items():
            self.shapes[name] = [to_rect(box) for box in (polygon.bbox() for polygon in raw.inside(area).each())]

    def cleared(self, reach):
        return self.components.sized(int(reach * DBU)).merged()


# CLEARANCES
# A pin's wire is kept clear of grown obstructions by the largest of its layer's end-of-line keep-out
# extensions and spacings. More clearance must be avoided: a gap wider than a spacing, a wire and the wide
# spacing lets the top's router run other nets inside the block beside the pin's wire, where it was seen
# to leave spacing violations against the obstructions.

def clearances(tech_path, layers):
    try:
        with open(tech_path, encoding="utf-8") as handle:
            text = "".join(line.split("#", 1)[0] + "\n" for line in handle)
    except (OSError, UnicodeDecodeError) as error:
        raise LefError(f"{tech_path}: {error}")
    found = {}
    for layer in layers:
        body = re.search(rf"^\s*LAYER\s+{re.escape(layer)}\s*$(.*?)^\s*END\s+{re.escape(layer)}\s*$", text, re.M | re.S)
        if not body:
            raise LefError(f"{tech_path}: no LAYER {layer}")
        body = body.group(1)
        keepouts = [Decimal(value) for match in re.findall(r"EOLKEEPOUT\s+\S+\s+EXTENSION\s+(\S+)\s+(\S+)\s+(\S+)", body)
                    for value in match]
        spacings = [Decimal(value) for value in re.findall(r"\bSPACING\s+([0-9.]+)", body)]
        table = re.search(r"SPACINGTABLE\s+PARALLELRUNLENGTH([^;]*);", body)
        if table:
            lengths, *rows = table.group(1).split("WIDTH")
            count = len(lengths.split())
            spacings += [Decimal(value) for row in rows for value in row.split()[1:1 + count]]
        if not keepouts or not spacings:
            raise LefError(f"{tech_path}: LAYER {layer} has no LEF58_EOLKEEPOUT or no spacing")
        found[layer] = max(keepouts + spacings)
    return found


def changed_areas(macro, drawn, depth, tech_path, clearance=None):
    """Per pin layer: the bands and the cleared pin wires, and the pin metal."""
    layer_bands = bands(macro, depth)
    reach = clearances(tech_path, layer_bands) if clearance is None else dict.fromkeys(layer_bands, clearance)
    metals, areas = {}, {}
    for layer, boxes in layer_bands.items():
        metals[layer] = PinMetal(macro, drawn, layer)
        areas[layer] = (region(boxes) + metals[layer].cleared(reach[layer])).merged()
    return areas, metals, reach


# MEND
# OBS rectangles lose the parts that lie on a pin shape of their layer, which takes the 66 M9 straps out.
# With an exact abstract, each pin layer's OBS is changed within the bands and around every pin's wire:
# the wire goes into the pin's port whole, and the rest of the exact metal there is written as OBS. Every
# other line is written back as it was.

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


def mend(source, destination, exact_path=None, depth=None, tech_path=None, clearance=None):
    reader, macros = read(source)
    if not any(macro.supply for macro in macros):
        raise LefError(f"{source}: no pin with USE POWER or USE GROUND")
    exact = {}
    if exact_path:
        exact = {macro.name: macro for macro in read(exact_path)[1]}
    edits = Edits(reader)
    notes = []

    for macro in macros:
        areas, metals, reach = {}, {}, {}
        if exact_path:
            if macro.name not in exact:
                raise LefError(f"{exact_path}: no MACRO {macro.name}")
            if exact[macro.name].pins != macro.pins:
                raise LefError(f"{exact_path}: pins of MACRO {macro.name} differ from {source}")
            areas, metals, reach = changed_areas(macro, exact[macro.name], depth, tech_path, clearance)
        cutters = defaultdict(kdb.Region)
        for _, _, layer, rect in pin_shapes(macro):
            cutters[layer].insert(to_box(rect))
        for layer, area in areas.items():
            cutters[layer] += area

        # Default abstract, less pins and changed areas
        cut, left, last = Counter(), 0, {}
        for group in macro.groups:
            layer = group.layer.words[1]
            last[layer] = group.shapes[-1][1] if group.shapes else group.layer
            cutter = cutters.get(layer, kdb.Region())
            shapes = region(rect for rect, _ in group.shapes)
            shapes.merged_semantics = False
            hit = {polygon.bbox() for polygon in shapes.overlapping(cutter).each()}
            keep = 0
            for rect, statement in group.shapes:
                box = to_box(rect)
                if box not in hit:
                    keep += 1
                    continue
                pieces = rectangles(kdb.Region(box) - cutter)
                edits.drop(statement)
                edits.insert(statement, [edits.rect_line(statement, piece) for piece in pieces])
                cut[layer] += 1
                keep += len(pieces)
            if group.shapes and not keep and layer not in areas:
                for statement in [group.layer] + group.others:
                    edits.drop(statement)
            left += keep if group.shapes else 1

        # Exact shapes of the changed areas
        moved, kept = Counter(), Counter()
        for layer, area in sorted(areas.items()):
            metal = metals[layer]
            for owner, shapes in sorted(metal.shapes.items()):
                pins = [rect for pin_layer, rect in macro.pins[owner][1] if pin_layer == layer]
                added = [shape for shape in shapes if not any(inside(shape, pin) for pin in pins)]
                statement = [statement for pin_layer, _, statement in macro.ports[owner] if pin_layer == layer][-1]
                edits.insert(statement, [edits.rect_line(statement, shape) for shape in added])
                moved[layer] += len(added)
            blocked = rectangles((metal.metal - metal.components) & area)
            if blocked:
                if layer not in last:
                    raise LefError(f"MACRO {macro.name}: no OBS LAYER {layer} to put the exact shapes in")
                like = next(statement for group in macro.groups for _, statement in group.shapes)
                edits.insert(last[layer], [edits.rect_line(like, shape) for shape in blocked])
                kept[layer] += len(blocked)
                left += len(blocked)
        if macro.obs is not None and not left:
            edits.drop(macro.obs)
            edits.drop(macro.obs_end)

        layers = ", ".join(f"{layer} {count}" for layer, count in sorted(cut.items())) or "none"
        notes.append(f"{macro.name}: OBS rectangles cut at pins or changed areas: {sum(cut.values())} ({layers})")
        if areas:
            notes.append(f"{macro.name}: bands of {depth} um on {describe(bands(macro, depth))}")
            for layer in sorted(areas):
                notes.append(f"{macro.name}: {layer} pin wires cleared by {reach[layer]} um, "
                             f"{moved[layer]} exact shapes into ports, {kept[layer]} as OBS")

    edits.write(destination)
    for note in notes:
        print(f"lef_obstructions: {destination}: {note}")


# CHECK
# Against the abstract it came from: the same pins, each perhaps with the exact shapes of its own wire on
# its layer and no others; no OBS shape on or touching a pin shape of its layer; outside the bands and the
# cleared pin wires, the reference's OBS less its pin shapes; within them, with the exact abstract, exactly
# its metal, as OBS or as ports.

def check(path, reference_path, exact_path, depth, expected, tech_path=None):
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
    on_pins = Counter()
    print(f"{'macro':<12} {'layer':<8} {'reference':>10} {'checked':>8} {'dropped':>8} {'area OBS':>9} {'port added':>11}")

    for macro in macros:
        reference = reference_by_name.get(macro.name)
        if reference is None:
            continue
        areas, metals = {}, {}
        if exact_path:
            drawn = exact.get(macro.name)
            if drawn is None or drawn.pins != reference.pins:
                fail(f"{exact_path}: no MACRO {macro.name} with the reference's pins")
                continue
            areas, metals, _ = changed_areas(reference, drawn, depth, tech_path)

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
            for (layer, rect), count in (Counter(shapes) - Counter(now_shapes)).items():
                fail(f"{macro.name} pin {name}: {layer} {show(rect)} of the reference missing", "pins")
            extra = list((Counter(now_shapes) - Counter(shapes)).elements())
            added += [(name, layer, rect) for layer, rect in extra]
            for layer in sorted({layer for layer, _ in extra} - set(areas)):
                fail(f"{macro.name} pin {name}: port shapes added on {layer}, which has no pin wires", "pins")
            for layer, metal in metals.items():
                port = region(rect for port_layer, rect in now_shapes if port_layer == layer)
                wire = metal.owned.get(name, kdb.Region())
                if not (port - wire).is_empty():
                    fail(f"{macro.name} pin {name}: {layer} port {outline(port - wire)} is not the pin's own wire", "pins")
                if not (wire - port).is_empty():
                    fail(f"{macro.name} pin {name}: {layer} wire {outline(wire - port)} missing from the port", "pins")

        # OBS on pins
        pin_index = defaultdict(Index)
        for name, use, layer, rect in pin_shapes(reference):
            pin_index[layer].add((name, use, rect), rect)
        for name, layer, rect in added:
            pin_index[layer].add((name, "SIGNAL", rect), rect)
        for layer, rect in obstructions(macro):
            kinds = set()
            for (name, use, pin), _ in pin_index[layer].near(rect):
                if touches(rect, pin):
                    kind = "supply" if use in SUPPLY_USES else "signal"
                    kinds.add(kind)
                    fail(f"{macro.name} OBS {layer} {show(rect)} on {kind} pin shape {show(pin)} of {name}", kind)
            on_pins.update(kinds)

        # Outside the changed areas
        pins_by_layer = defaultdict(list)
        for _, _, layer, rect in pin_shapes(reference):
            pins_by_layer[layer].append(rect)
        obs_by_layer, reference_by_layer = defaultdict(list), defaultdict(list)
        for layer, rect in obstructions(macro):
            obs_by_layer[layer].append(rect)
        for layer, rect in obstructions(reference):
            reference_by_layer[layer].append(rect)
        for layer in sorted(set(obs_by_layer) | set(reference_by_layer)):
            area = areas.get(layer, kdb.Region())
            now = region(obs_by_layer[layer]) - area
            wanted = region(reference_by_layer[layer]) - region(pins_by_layer[layer]) - area
            if not (now - wanted).is_empty():
                fail(f"{macro.name} OBS {layer} {outline(now - wanted)}: more than the reference keeps outside "
                     f"the changed areas", "outside")
            if not (wanted - now).is_empty():
                fail(f"{macro.name} OBS {layer} {outline(wanted - now)}: of the reference's, missing outside "
                     f"the changed areas", "outside")

        # Within the changed areas
        area_obs = Counter()
        for layer, area in sorted(areas.items()):
            obs = region(obs_by_layer[layer]) & area
            pieces = region(obs_by_layer[layer])
            pieces.merged_semantics = False
            area_obs[layer] = pieces.overlapping(area).count()
            ports = region(rect for _, _, pin_layer, rect in pin_shapes(macro) if pin_layer == layer)
            drawn = metals[layer].metal & area
            if not (obs - drawn).is_empty():
                fail(f"{macro.name} OBS {layer} {outline(obs - drawn)}: in a changed area that the exact abstract "
                     f"lacks", "area")
            if not (drawn - obs - ports).is_empty():
                fail(f"{macro.name} {layer} {outline(drawn - obs - ports)}: exact metal of a changed area covered "
                     f"by neither OBS nor a port", "area")

        before = Counter(layer for layer, _ in obstructions(reference))
        after = Counter(layer for layer, _ in obstructions(macro))
        ports_added = Counter(layer for _, layer, _ in added)
        for layer in sorted(set(before) | set(after) | set(areas)):
            change = before[layer] - after[layer]
            if layer not in areas:
                changes[layer] += change
            area = (f"{area_obs[layer]:>9} {ports_added[layer]:>11}" if layer in areas else f"{'-':>9} {'-':>11}")
            print(f"{macro.name:<12} {layer:<8} {before[layer]:>10} {after[layer]:>8} {change:>8} {area}")

    if expected is not None:
        found = {layer: count for layer, count in changes.items() if count}
        if found != expected:
            fail(f"dropped {found or 'nothing'} outside the pin layers against {expected} expected")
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


def distance(text, least=Decimal(0)):
    try:
        value = Decimal(text)
    except InvalidOperation:
        value = None
    if value is None or not value.is_finite() or value < least:
        raise argparse.ArgumentTypeError(f"{text!r} is no distance in um")
    return value


def band_depth(text):
    return distance(text, Decimal("0.001"))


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
    mending.add_argument("--clearance", type=distance, metavar="UM",
                         help="clearance around the pin wires in place of the technology LEF's")
    for command in (mending, checking):
        command.add_argument("--exact", metavar="LEF", help="abstract of the same block with every shape as drawn")
        command.add_argument("--band", type=band_depth, metavar="UM", help="depth of the bands at the pin edges")
        command.add_argument("--tech", metavar="LEF", help="technology LEF with the pin layers' LEF58 rules")
    args = parser.parse_args()
    if not (args.exact is None) == (args.band is None) == (args.tech is None):
        parser.error("--exact, --band and --tech go together")

    try:
        if args.command == "mend":
            mend(args.source, args.destination, args.exact, args.band, args.tech, args.clearance)
        else:
            sys.exit(check(args.lef, args.reference, args.exact, args.band, expected_drops(args.dropped), args.tech))
    except LefError as error:
        sys.exit(f"lef_obstructions: {error}")


if __name__ == "__main__":
    main()
