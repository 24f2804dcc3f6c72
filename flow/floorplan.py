#!/usr/bin/env python3
import argparse
import json
import math
import os
import re
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "scripts"))
from lefdef import plain, read_def, read_lef  # noqa: E402

# OUTLINES
# Each frozen with its first synthesis: cells and macros at 54% give a core of 1.5:1, rounded up to whole
# sites and rows. A later netlist must not move it. Release 1.0 (LANES = 4) had 5,383 um2 of cells and
# release 2.0 (LANES = 8) 8,511 um2, each with 11,597 um2 of macros. The derivative's wider core goes to the
# pairs' channels, so that the curve table's channel and the rows below the table stay as in release 1.0.
OUTLINES = {
    "1.0": {"core": (217.188, 144.99), "channel": 15.0},    # 4,022 sites, 537 rows
    "2.0": {"core": (236.358, 157.68), "channel": 19.0},    # 4,377 sites, 584 rows
}
TABLE_CHANNEL_MIN = 6.0 # west of the curve table
HALO_Y = 2.16           # rows kept clear below a macro
ROW_MIN = 15.0          # narrowest row piece beside a macro that still gets its own taps
LOGIC_MIN = 40.0        # least height of logic below the macro band
MARGIN = 1.08           # die edge to core edge, a whole number of sites and rows
MOUTH = 6.0             # depth of the soft blockage below each channel
PIN_END = 3.0           # pins keep this far from the core's corners
M4_PITCH = 0.048        # horizontal M4 tracks of the platform, from the die's origin: the macro pins'
M4_OFFSET = 0.012       # centres must lie on them, or the router finds no access point

PAIRS = [("u_ref_w0_b0", "u_ref_w0_b1"), ("u_ref_w1_b0", "u_ref_w1_b1"),
         ("u_src_w0_m0", "u_src_w0_m1"), ("u_src_w1_m0", "u_src_w1_m1")]
TABLE = "u_curve_table"

# Port groups by edge; clk goes alone to the west end of the south edge.
PIN_GROUPS = [
    ("stream", "west", ["s_axis_*"]),
    ("descriptors", "west", ["desc_*"]),
    ("results", "east", ["res_*"]),
    ("clock", "south_west", ["clk"]),
    ("ring", "south", ["ring_*", "rst_n"]),
    ("scan", "south", ["scan_*"]),
]
CLOCK_SPAN = 8.0


def netlist_ports_and_instances(path, top):
    text = open(path).read()
    text = re.sub(r"//[^\n]*|/\*.*?\*/", "", text, flags=re.S)
    module = re.search(rf"\bmodule\s+{re.escape(top)}\b(.*?)\bendmodule\b", text, re.S)
    if not module:
        sys.exit(f"{path}: no module {top}")
    body = module.group(1)
    ports = []
    for match in re.finditer(r"\b(input|output|inout)\s+(?:\[\s*(\d+)\s*:\s*(\d+)\s*\]\s*)?([^;]+);", body):
        for name in match.group(4).split(","):
            if match.group(2) is None:
                ports.append(name.strip())
            else:
                high, low = int(match.group(2)), int(match.group(3))
                ports += [f"{name.strip()}[{bit}]" for bit in range(min(low, high), max(low, high) + 1)]
    instances = {}
    for statement in body.split(";"):
        match = re.match(r"\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(", statement)
        if match:
            instances[plain(match.group(2))] = match.group(1)
    return ports, instances


def orientation(macro, pins_face):
    """The DEF orientation that puts the macro's signal pins on side pins_face and its clock at the south end."""
    signal = [shape for pin in macro.pins.values() if pin.use == "SIGNAL" for shape in pin.shapes]
    west = max(shape[3] for shape in signal) <= 0.1 * macro.width
    east = min(shape[1] for shape in signal) >= 0.9 * macro.width
    if not (west or east):
        sys.exit(f"{macro.name}: signal pins are not on one vertical edge")
    clock = macro.pins.get("clk")
    if clock is None:
        sys.exit(f"{macro.name}: no pin clk")
    clock_y = (clock.shapes[0][2] + clock.shapes[0][4]) / 2
    flip_x = clock_y > macro.height / 2           # clock north: mirror top to bottom
    flip_y = ("west" if west else "east") != pins_face
    return {(False, False): "N", (True, False): "FS", (False, True): "FN", (True, True): "S"}[(flip_x, flip_y)]


def on_track(macro, orient, y):
    """The highest y at or below y that puts every signal pin's centre of the oriented macro on an M4 track."""
    centres = {round(((shape[2] + shape[4]) / 2) % M4_PITCH, 4)
               for pin in macro.pins.values() if pin.use == "SIGNAL" for shape in pin.shapes}
    if len(centres) != 1:
        sys.exit(f"{macro.name}: signal pins lie on {len(centres)} different track phases")
    phase = centres.pop()
    if orient in ("S", "FS"):
        phase = (macro.height - phase) % M4_PITCH
    want = (M4_OFFSET - phase) % M4_PITCH
    steps = math.floor(round((y - want) / M4_PITCH, 6))
    return round(want + steps * M4_PITCH, 4)


def main():
    parser = argparse.ArgumentParser(
        description="Outline, macro places, keep-outs and pin regions of the ifs block, from its synthesized netlist.")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--top", default="ifs")
    parser.add_argument("--out", required=True)
    parser.add_argument("--outline", choices=sorted(OUTLINES), default="1.0",
                        help="the frozen outline of a release")
    parser.add_argument("--pins-from", metavar="DEF",
                        help="fix every pin where this DEF has it, in place of the pin regions (a drop-in layout)")
    args = parser.parse_args()

    # Rows kept clear beside a macro: half a pair's channel, so channels hold no rows.
    global CHANNEL, HALO_X
    CHANNEL = OUTLINES[args.outline]["channel"]
    HALO_X = CHANNEL / 2

    lef = read_lef(args.lef)
    site_width, row_height = lef.sites["asap7sc7p5t"]
    ports, instances = netlist_ports_and_instances(args.netlist, args.top)

    # MACROS BY QUERY
    macros = {}
    cell_area = 0.0
    for name, cell in instances.items():
        master = lef.macros.get(cell)
        if master is None:
            sys.exit(f"{args.netlist}: cell {cell} of {name} has no LEF")
        if master.is_block:
            wrapper = re.split(r"[./]", name)[0]
            macros[wrapper] = (name, master)
        else:
            cell_area += master.area
    wanted = [wrapper for pair in PAIRS for wrapper in pair] + [TABLE]
    if sorted(macros) != sorted(wanted):
        sys.exit(f"macros found {sorted(macros)}, expected {sorted(wanted)}")
    macro_area = sum(master.area for _, master in macros.values())
    width = max(macros[wrapper][1].width for wrapper in wanted[:-1])
    height = max(macros[wrapper][1].height for wrapper in wanted[:-1])
    table = macros[TABLE][1]

    # OUTLINE
    core_width, core_height = OUTLINES[args.outline]["core"]
    if abs(core_width / site_width - round(core_width / site_width)) > 1e-6 or \
            abs(core_height / row_height - round(core_height / row_height)) > 1e-6:
        sys.exit(f"core {core_width} x {core_height} um is not whole sites and rows")
    if core_height < height + HALO_Y + LOGIC_MIN:
        sys.exit(f"core height {core_height} um leaves less than {LOGIC_MIN} um of logic below the macros")
    core = (MARGIN, MARGIN, MARGIN + core_width, MARGIN + core_height)
    die = (0.0, 0.0, core[2] + MARGIN, core[3] + MARGIN)

    # The curve table's channel carries its own pins only, on one side (138 against 534 in a pair's channel),
    # so it takes the width that the pairs leave over.
    pairs_width = len(PAIRS) * (2 * width + CHANNEL)
    table_channel = core_width - pairs_width - table.width
    if table_channel < TABLE_CHANNEL_MIN:
        sys.exit(f"the macro row needs {pairs_width + TABLE_CHANNEL_MIN + table.width:.3f} um, the core has "
                 f"{core_width} um")
    if table_channel + table.width - HALO_X < ROW_MIN:
        sys.exit("the rows below the curve table, east of the last pair, are too short for their own taps")

    # MACRO BAND
    top = core[3]
    placements = []
    x = core[0]
    for west_macro, east_macro in PAIRS:
        for wrapper, face in ((west_macro, "east"), (east_macro, "west")):
            name, master = macros[wrapper]
            orient = orientation(master, face)
            placements.append({"wrapper": wrapper, "instance": name, "master": master.name,
                               "orient": orient, "x": round(x, 3),
                               "y": on_track(master, orient, top - master.height), "width": master.width,
                               "height": master.height, "pins_face": face})
            x += master.width + (CHANNEL if face == "east" else 0.0)
    x += table_channel
    name, master = macros[TABLE]
    orient = orientation(master, "west")
    placements.append({"wrapper": TABLE, "instance": name, "master": master.name,
                       "orient": orient, "x": round(x, 3),
                       "y": on_track(master, orient, top - master.height), "width": master.width,
                       "height": master.height, "pins_face": "west"})
    band_bottom = min(place["y"] for place in placements[:8])

    # CHANNEL MOUTHS
    mouths = []
    for west_place, east_place in zip(placements[0:8:2], placements[1:8:2]):
        mouths.append((west_place["x"] + west_place["width"], band_bottom - MOUTH, east_place["x"], band_bottom))

    # PIN REGIONS (die coordinates)
    low = core[1] + PIN_END
    west_top = band_bottom - HALO_Y - PIN_END
    regions = {
        "west": ("left", low, west_top),
        "east": ("right", low, core[1] + 0.4 * core_height),
        "south_west": ("bottom", core[0] + PIN_END / 3, core[0] + CLOCK_SPAN),
        "south": ("bottom", core[0] + CLOCK_SPAN + PIN_END, core[2] - PIN_END),
    }
    groups = []
    covered = set()
    for name, edge, patterns in PIN_GROUPS:
        matched = []
        for pattern in patterns:
            found = [port for port in ports if re.fullmatch(re.escape(pattern).replace(r"\*", ".*"), port)]
            if not found:
                sys.exit(f"pin pattern {pattern} matches no port of {args.top}")
            matched += found
        covered.update(matched)
        side, begin, end = regions[edge]
        groups.append({"name": name, "edge": edge, "side": side, "patterns": patterns, "ports": matched,
                       "begin": round(begin, 3), "end": round(end, 3)})
    missing = [port for port in ports if port not in covered]
    if missing:
        sys.exit(f"ports without a pin region: {' '.join(missing)}")

    # OUTPUTS
    os.makedirs(args.out, exist_ok=True)
    with open(os.path.join(args.out, "outline.mk"), "w") as out:
        out.write(f"export DIE_AREA = {' '.join(f'{value:.3f}' for value in die)}\n")
        out.write(f"export CORE_AREA = {' '.join(f'{value:.3f}' for value in core)}\n")
        out.write(f"export MACRO_ROWS_HALO_X = {HALO_X}\n")
        out.write(f"export MACRO_ROWS_HALO_Y = {HALO_Y}\n")

    with open(os.path.join(args.out, "macros.tcl"), "w") as out:
        out.write("set block [ord::get_db_block]\n")
        for place in placements:
            orient = {"N": "R0", "S": "R180", "FN": "MY", "FS": "MX"}[place["orient"]]
            out.write(f"if {{[$block findInst {{{place['instance']}}}] eq \"NULL\"}} "
                      f"{{ error \"no macro {place['instance']}\" }}\n")
            out.write(f"place_macro -macro_name {{{place['instance']}}} -location {{{place['x']} {place['y']}}} "
                      f"-orientation {orient} -exact\n")
        out.write("\n# Soft blockages keep the placer from crowding the channel mouths.\n")
        for mouth in mouths:
            box = " ".join(f"[ord::microns_to_dbu {value:.3f}]" for value in mouth)
            out.write(f"[odb::dbBlockage_create $block {box}] setSoft\n")

    # A drop-in layout takes each pin's layer, centre and size from the layout it replaces, and the pins are
    # fixed, so that pin placement leaves them.
    with open(os.path.join(args.out, "pins.tcl"), "w") as out:
        if args.pins_from:
            given = read_def(args.pins_from)
            signals = [name for name, pin in given.pins.items() if pin.use not in ("POWER", "GROUND")]
            if sorted(signals) != sorted(ports):
                sys.exit(f"{args.pins_from}: its pins differ from the ports of {args.top}")
            if any(abs(a - b) > 1e-6 for a, b in zip(given.die, die)):
                sys.exit(f"{args.pins_from}: die {given.die} differs from {tuple(die)}")
            for port in ports:
                pin = given.pins[port]
                if pin.orient != "N" or not pin.layer:
                    sys.exit(f"{args.pins_from}: pin {port} has no plain shape")
                x1, y1, x2, y2 = pin.box
                centre = (pin.x + (x1 + x2) / 2, pin.y + (y1 + y2) / 2)
                out.write(f"place_pin -pin_name {{{port}}} -layer {pin.layer} "
                          f"-location {{{centre[0]:.4f} {centre[1]:.4f}}} -pin_size {{{x2 - x1:.4f} {y2 - y1:.4f}}}\n")
        else:
            for group in groups:
                out.write(f"set_io_pin_constraint -pin_names {{{' '.join(group['patterns'])}}} "
                          f"-region {group['side']}:{group['begin']:.3f}-{group['end']:.3f}\n")

    summary = {
        "aspect": round(core_width / core_height, 4), "channel": CHANNEL, "table_channel": round(table_channel, 3),
        "halo_x": HALO_X, "halo_y": HALO_Y,
        "cell_area_um2": round(cell_area, 1), "macro_area_um2": round(macro_area, 1),
        "die": die, "core": core, "band_bottom": round(band_bottom, 3), "macros": placements,
        "mouths": mouths, "pin_groups": groups,
        "floorplan_utilization": round((cell_area + macro_area) / (core_width * core_height), 4),
    }
    with open(os.path.join(args.out, "floorplan.json"), "w") as out:
        json.dump(summary, out, indent=1)
    print(f"core {core_width:.3f} x {core_height:.3f} um ({summary['aspect']}:1), table channel {table_channel:.3f} um, cells {cell_area:.0f} um2, macros {macro_area:.0f} um2, "
          f"utilization {summary['floorplan_utilization']:.3f}")


if __name__ == "__main__":
    main()
