#!/usr/bin/env python3
"""Compare two GDS files layer by layer on their flattened, merged geometry."""
import argparse
import re
import sys
import xml.etree.ElementTree as ElementTree

import klayout.db as db

TILE_UM = 20.0
METAL = re.compile(r"^M(\d)$")
VIA = re.compile(r"^V(\d)$")
OTHER_NAMES = {"TEXT", "COMP"}
FAILING_CLASSES = ("base", "supply")


def read_layer_map(path):
    """(layer, datatype) -> [(name, purpose)] of a stream layer map or of a KLayout technology's LEF/DEF map."""
    entries = []
    if path.endswith(".lyt"):
        text = ElementTree.parse(path).getroot().findtext("reader-options/lefdef/layer-map") or ""
        for name, layer, datatype in re.findall(r"'\s*([\w.]+)\s*:\s*(\d+)/(\d+)\s*'", text):
            base, _, purpose = name.partition(".")
            entries.append((int(layer), int(datatype), base, purpose.lower() or "drawing"))
    else:
        with open(path) as handle:
            for line in handle:
                words = line.split("#")[0].split()
                if len(words) == 4 and words[2].isdigit() and words[3].isdigit():
                    entries.append((int(words[2]), int(words[3]), words[0], words[1].lower()))
    if not entries:
        raise ValueError(f"{path}: no layers read")
    names = {}
    for layer, datatype, name, purpose in entries:
        names.setdefault((layer, datatype), []).append((name, purpose))
    return names


def classify(name, purpose):
    if purpose in ("pin", "label") or name in OTHER_NAMES:
        return "other"
    if purpose not in ("drawing", "net"):
        return None
    metal, via = METAL.match(name), VIA.match(name)
    if metal:
        return "routing" if int(metal.group(1)) <= 7 else "supply"
    if via and int(via.group(1)) > 0:
        return "routing" if int(via.group(1)) <= 6 else "supply"
    return "base"


def read_gds(path):
    layout = db.Layout()
    layout.read(path)
    tops = layout.top_cells()
    if len(tops) != 1:
        raise ValueError(f"{len(tops)} top cells")
    return layout, tops[0]


class AreaSum(db.TileOutputReceiver):
    def __init__(self):
        self.area = 0

    def put(self, ix, iy, tile, area, dbu, clip):
        self.area += area


def texts(layout, top, key):
    shapes = top.begin_shapes_rec(layout.layer(db.LayerInfo(*key)))
    shapes.shape_flags = db.Shapes.STexts
    return {(text.string, text.x, text.y) for text in db.Texts(shapes).each()}


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("old")
    parser.add_argument("new")
    parser.add_argument("--map", dest="maps", action="append", required=True,
                        help="stream layer map, or KLayout technology (.lyt) whose LEF/DEF map names more layers")
    parser.add_argument("--layer", action="append", default=[], metavar="L/D=NAME",
                        help="name of a layer that no map gives")
    parser.add_argument("--threads", type=int, default=4)
    args = parser.parse_args()
    failures = []

    # LAYER NAMES
    names = {}
    for path in args.maps:
        try:
            for key, entries in read_layer_map(path).items():
                names.setdefault(key, []).extend(entries)
        except (OSError, ValueError, ElementTree.ParseError) as error:
            print(f"FAIL: cannot read layer map {path}: {error}")
            return 1
    for option in args.layer:
        match = re.match(r"^(\d+)/(\d+)=([\w.]+)$", option)
        if not match:
            sys.exit(f"--layer {option}: expected L/D=NAME")
        name, _, purpose = match.group(3).partition(".")
        names.setdefault((int(match.group(1)), int(match.group(2))), []).append((name, purpose.lower() or "drawing"))

    # LAYOUTS
    layouts = []
    for path in (args.old, args.new):
        try:
            layouts.append(read_gds(path))
        except (RuntimeError, ValueError) as error:
            print(f"FAIL: cannot read {path}: {error}")
            return 1
    (old, old_top), (new, new_top) = layouts
    if abs(old.dbu - new.dbu) > 1e-12:
        print(f"FAIL: database units differ, {old.dbu} and {new.dbu} um")
        return 1
    if old_top.name != new_top.name:
        failures.append(f"top cells differ, {old_top.name} and {new_top.name}")
    keys = sorted({(info.layer, info.datatype) for layout in (old, new)
                   for info in (layout.get_info(index) for index in layout.layer_indexes())})

    # GEOMETRY
    # One tiling run takes every layer of both layouts as an input pair, and reads each tile once.
    processor = db.TilingProcessor()
    processor.threads = args.threads
    processor.dbu = old.dbu
    processor.tile_size(TILE_UM, TILE_UM)
    sums = {}
    script = []
    for number, key in enumerate(keys):
        info = db.LayerInfo(*key)
        processor.input(f"old{number}", old_top.begin_shapes_rec(old.layer(info)))
        processor.input(f"new{number}", new_top.begin_shapes_rec(new.layer(info)))
        sums[key] = AreaSum()
        processor.output(f"xor{number}", sums[key])
        script.append(f"_output(xor{number}, (old{number} ^ new{number}).area(_tile.bbox), false)")
    processor.queue("; ".join(script))
    processor.execute("layer comparison")

    # REPORT
    print(f"{'layer':<8} {'name':<16} {'class':<8} {'xor um2':>12} {'texts':>7}  result")
    changed = []
    for key in keys:
        entries = names.get(key, [])
        labels = {}
        for name, purpose in entries:
            label = name if purpose in ("drawing", "net") else f"{name}.{purpose}"
            labels.setdefault(label.upper(), label)
        label = "/".join(labels.values()) or "-"
        classes = {classify(name, purpose) for name, purpose in entries}
        kind = classes.pop() if len(classes) == 1 else None
        area = sums[key].area * old.dbu * old.dbu
        text_changes = len(texts(old, old_top, key) ^ texts(new, new_top, key))
        differs = sums[key].area != 0 or text_changes != 0
        print(f"{f'{key[0]}/{key[1]}':<8} {label:<16} {kind or '?':<8} {area:>12.4f} "
              f"{text_changes:>7}  {'changed' if differs else 'same'}")
        if not entries:
            failures.append(f"layer {key[0]}/{key[1]} is named by no layer map")
        elif kind is None:
            failures.append(f"layer {key[0]}/{key[1]} ({label}) has no class, or the maps give it several")
        if differs:
            changed.append((key, label, kind))
            if kind in FAILING_CLASSES:
                failures.append(f"{kind} layer {label} ({key[0]}/{key[1]}) changed, {area:.4f} um2 differ")

    # SUMMARY
    masks = [label for _, label, kind in changed if kind != "other"]
    marks = [label for _, label, kind in changed if kind == "other"]
    print()
    print(f"masks the change needs: {' '.join(masks) or 'none'}")
    print(f"text, pin and label layers changed: {' '.join(marks) or 'none'}")
    for failure in failures:
        print(f"FAIL: {failure}")
    print(f"{'FAIL' if failures else 'PASS'} layers: {len(keys)} compared, {len(changed)} changed, "
          f"{len(failures)} failures")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
