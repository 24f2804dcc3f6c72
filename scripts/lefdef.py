import re
from dataclasses import dataclass, field


def plain(name):
    """A DEF or Verilog name without its escapes."""
    return name.replace("\\", "").strip()


# LEF

@dataclass
class Pin:
    direction: str = "INPUT"
    use: str = "SIGNAL"
    shapes: list = field(default_factory=list)  # (layer, x1, y1, x2, y2)


@dataclass
class Macro:
    name: str
    kind: str = "CORE"
    width: float = 0.0
    height: float = 0.0
    pins: dict = field(default_factory=dict)

    @property
    def area(self):
        return self.width * self.height

    @property
    def is_block(self):
        return self.kind.startswith("BLOCK")


@dataclass
class Lef:
    macros: dict = field(default_factory=dict)
    sites: dict = field(default_factory=dict)
    layers: dict = field(default_factory=dict)  # name -> (type, direction)


def read_lef(paths, lef=None):
    lef = lef or Lef()
    for path in paths:
        with open(path) as handle:
            lines = handle.read().split("\n")
        macro = pin = site = layer = None
        shape_layer = None
        skipping = False
        for line in lines:
            words = line.replace(";", " ; ").split()
            if not words or words[0].startswith("#"):
                continue
            key = words[0]
            if key == "PROPERTYDEFINITIONS":
                skipping = True
            if skipping:
                skipping = not (key == "END" and len(words) > 1 and words[1] == "PROPERTYDEFINITIONS")
                continue
            if macro is None and site is None and layer is None:
                if key == "MACRO":
                    macro = Macro(words[1])
                    lef.macros.setdefault(macro.name, macro)
                elif key == "SITE" and len(words) > 1:
                    site = words[1]
                elif key == "LAYER" and len(words) > 1:
                    layer = words[1]
                    lef.layers.setdefault(layer, ["", ""])
                continue
            if site is not None:
                if key == "SIZE":
                    lef.sites[site] = (float(words[1]), float(words[3]))
                elif key == "END" and len(words) > 1 and words[1] == site:
                    site = None
                continue
            if layer is not None:
                if key == "TYPE":
                    lef.layers[layer][0] = words[1]
                elif key == "DIRECTION":
                    lef.layers[layer][1] = words[1]
                elif key == "END" and len(words) > 1 and words[1] == layer:
                    layer = None
                continue
            if pin is not None:
                if key == "DIRECTION":
                    pin.direction = words[1]
                elif key == "USE":
                    pin.use = words[1]
                elif key == "LAYER":
                    shape_layer = words[1]
                elif key == "RECT" and shape_layer:
                    x1, y1, x2, y2 = (float(word) for word in words[1:5])
                    pin.shapes.append((shape_layer, x1, y1, x2, y2))
                elif key == "END" and len(words) > 1 and plain(words[1]) in macro.pins:
                    pin = None
                continue
            if key == "CLASS":
                macro.kind = " ".join(word for word in words[1:] if word != ";")
            elif key == "SIZE":
                macro.width, macro.height = float(words[1]), float(words[3])
            elif key == "PIN":
                pin = Pin()
                macro.pins[plain(words[1])] = pin
            elif key == "OBS":
                pin = None
                shape_layer = None
            elif key == "END" and len(words) > 1 and words[1] == macro.name:
                macro = None
    return lef


# DEF

@dataclass
class Component:
    name: str
    master: str
    status: str = "UNPLACED"
    x: float = 0.0
    y: float = 0.0
    orient: str = "N"


@dataclass
class DefPin:
    name: str
    net: str = ""
    direction: str = ""
    use: str = "SIGNAL"
    layer: str = ""
    box: tuple = (0, 0, 0, 0)
    status: str = ""
    x: float = 0.0
    y: float = 0.0
    orient: str = "N"


@dataclass
class Def:
    units: int = 1000
    die: tuple = (0, 0, 0, 0)
    rows: list = field(default_factory=list)  # (x, y, count_x, step_x, site)
    components: dict = field(default_factory=dict)
    pins: dict = field(default_factory=dict)
    nets: dict = field(default_factory=dict)  # name -> [(component or PIN, pin)]
    net_layers: dict = field(default_factory=dict)  # name -> set of routing layers
    special: dict = field(default_factory=dict)  # name -> set of layers
    blockages: list = field(default_factory=list)  # (kind, layer, soft, box)


def statements(text):
    """The statements of a DEF section, split at ';', as word lists."""
    return [part.split() for part in text.split(";") if part.strip()]


def read_def(path):
    with open(path) as handle:
        text = handle.read()
    design = Def()
    units = re.search(r"UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", text)
    if units:
        design.units = int(units.group(1))
    scale = 1.0 / design.units
    die = re.search(r"DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", text)
    if not die:
        raise ValueError(f"{path}: no DIEAREA")
    design.die = tuple(int(value) * scale for value in die.groups())
    for row in re.finditer(r"^ROW\s+\S+\s+(\S+)\s+(-?\d+)\s+(-?\d+)\s+\S+\s+DO\s+(\d+)\s+BY\s+(\d+)\s+STEP\s+(\d+)",
                           text, re.M):
        design.rows.append((int(row.group(2)) * scale, int(row.group(3)) * scale, int(row.group(4)),
                            int(row.group(6)) * scale, row.group(1)))

    def section(name):
        match = re.search(rf"^{name}\s+\d+\s*;(.*?)^END\s+{name}", text, re.S | re.M)
        return match.group(1) if match else ""

    for words in statements(section("COMPONENTS")):
        if words[0] != "-":
            continue
        component = Component(plain(words[1]), words[2])
        for index, word in enumerate(words):
            if word in ("PLACED", "FIXED", "COVER"):
                component.status = word
                component.x = int(words[index + 2]) * scale
                component.y = int(words[index + 3]) * scale
                component.orient = words[index + 5]
        design.components[component.name] = component

    for words in statements(section("PINS")):
        if words[0] != "-":
            continue
        pin = DefPin(plain(words[1]))
        for index, word in enumerate(words):
            if word == "NET":
                pin.net = plain(words[index + 1])
            elif word == "DIRECTION":
                pin.direction = words[index + 1]
            elif word == "USE":
                pin.use = words[index + 1]
            elif word == "LAYER":
                pin.layer = words[index + 1]
                x1, y1, x2, y2 = (int(words[index + offset]) * scale for offset in (3, 4, 7, 8))
                pin.box = (x1, y1, x2, y2)
            elif word in ("PLACED", "FIXED"):
                pin.status = word
                pin.x = int(words[index + 2]) * scale
                pin.y = int(words[index + 3]) * scale
                pin.orient = words[index + 5]
        design.pins[pin.name] = pin

    for words in statements(section("NETS")):
        if words[0] != "-":
            continue
        name = plain(words[1])
        connections = []
        index = 2
        while index < len(words) and words[index] != "+":
            if words[index] == "(":
                connections.append((plain(words[index + 1]), plain(words[index + 2])))
                index += 4
            else:
                index += 1
        design.nets[name] = connections
        layers = {words[index + 1] for index, word in enumerate(words[:-1]) if word in ("ROUTED", "NEW", "FIXED", "COVER")}
        if layers:
            design.net_layers[name] = layers

    for words in statements(section("SPECIALNETS")):
        if words[0] == "-":
            current = plain(words[1])
            design.special.setdefault(current, set())
            words = words[2:]
        for index, word in enumerate(words):
            if word in ("ROUTED", "NEW", "FIXED", "COVER", "SHIELD") and index + 1 < len(words):
                design.special[current].add(words[index + 1])

    for words in statements(section("BLOCKAGES")):
        if words[0] != "-":
            continue
        kind = words[1]
        layer = words[words.index("LAYER") + 1] if "LAYER" in words else ""
        soft = "+ SOFT" in " ".join(words) or "SOFT" in words
        for index, word in enumerate(words):
            if word == "RECT":
                box = tuple(int(words[index + offset]) * scale for offset in (2, 3, 6, 7))
                design.blockages.append((kind, layer, soft, box))
    return design


# Orientation of a macro's box: DEF names and the placement commands' names.
ORIENT_NAMES = {"N": "R0", "S": "R180", "W": "R90", "E": "R270",
                "FN": "MY", "FS": "MX", "FW": "MXR90", "FE": "MYR90"}


def placed_box(component, macro):
    """The box that a component covers, in microns."""
    width, height = macro.width, macro.height
    if component.orient in ("W", "E", "FW", "FE"):
        width, height = height, width
    return (component.x, component.y, component.x + width, component.y + height)
