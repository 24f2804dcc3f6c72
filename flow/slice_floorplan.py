#!/usr/bin/env python3
"""Floorplan of the top ifs_slice around the hardened block, from the block's LEF abstract."""
import argparse
import gzip
import json
import math
import os
import re
import sys

# GRID
# Die and core edges sit on the placement site (0.054 x 0.270 um). The block's origin sits where every
# routing layer's tracks repeat, so that its pins lie on the top's tracks: 0.576 um across (M1, M3, M5 and
# M7 pitches 0.036, 0.048 and 0.064) and 0.192 um up (M4 and M6 pitches 0.048 and 0.064).
SITE_X, SITE_Y = 0.054, 0.270
BLOCK_STEP_X, BLOCK_STEP_Y = 0.576, 0.192
MARGIN = 1.08

# CHANNELS
# West: stream and descriptor stages; east: result stage; south: ring stages, the clock root and the
# stages' delayed branch; north: the supply ring's reach only.
WEST, EAST, SOUTH, NORTH = 14.4, 9.5, 10.4, 2.0
HALO = 1.2

# SUPPLY
# The block's M9 straps (VSS first, 3.6 um apart, 7.2 um pitch per net) and the top's grid share one pitch,
# so the top's M9 lies on the block's straps. Offsets count from the core's west edge to a strap's centre.
M9_WIDTH, M9_PITCH = 1.2, 7.2

# PORTS
PIN_LAYER = {"W": "M4", "E": "M4", "S": "M5"}
TRACK = {"M4": (0.012, 0.048), "M5": (0.012, 0.048)}


def snap(value, step, up=True):
    count = value / step
    count = math.ceil(count - 1e-9) if up else math.floor(count + 1e-9)
    return round(count * step, 4)


def read_lef(path):
    opener = gzip.open if path.endswith(".gz") else open
    with opener(path, "rt") as handle:
        text = handle.read()
    size = re.search(r"^\s*SIZE\s+(\S+)\s+BY\s+(\S+)\s*;", text, re.M)
    if not size:
        sys.exit(f"{path}: no SIZE")
    width, height = float(size.group(1)), float(size.group(2))
    pins = {}
    straps = {"VDD": [], "VSS": []}
    for name, body in re.findall(r"^\s*PIN (\S+)\n(.*?)^\s*END \1\s*$", text, re.S | re.M):
        rects = [(layer, tuple(map(float, rect)))
                 for layer, block in re.findall(r"LAYER (\S+) ;(.*?)(?=LAYER|END)", body, re.S)
                 for rect in re.findall(r"RECT\s+(\S+) (\S+) (\S+) (\S+)", block)]
        if not rects:
            sys.exit(f"{path}: pin {name} has no shape")
        if name in straps:
            straps[name] = sorted(rect for layer, rect in rects if layer == "M9")
            continue
        layer, (x0, y0, x1, y1) = rects[0]
        if x0 <= 1e-6:
            edge, along = "W", (y0 + y1) / 2
        elif abs(x1 - width) <= 1e-6:
            edge, along = "E", (y0 + y1) / 2
        elif y0 <= 1e-6:
            edge, along = "S", (x0 + x1) / 2
        else:
            sys.exit(f"{path}: pin {name} lies on no west, east or south edge")
        pins[name] = (edge, layer, round(along, 4))
    if not straps["VDD"] or not straps["VSS"]:
        sys.exit(f"{path}: no M9 supply straps")
    return width, height, pins, straps


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--block-lef", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    width, height, pins, straps = read_lef(args.block_lef)

    # OUTLINE
    block_x = snap(MARGIN + WEST, BLOCK_STEP_X)
    block_y = snap(MARGIN + SOUTH, BLOCK_STEP_Y)
    core_x1 = MARGIN + snap(block_x + width + EAST - MARGIN, SITE_X)
    core_y1 = MARGIN + snap(block_y + height + NORTH - MARGIN, SITE_Y)
    die = [0.0, 0.0, round(core_x1 + MARGIN, 4), round(core_y1 + MARGIN, 4)]
    core = [MARGIN, MARGIN, round(core_x1, 4), round(core_y1, 4)]

    # SUPPLY STRAPS
    pitches = {net: [round(b[0] - a[0], 4) for a, b in zip(rects, rects[1:])] for net, rects in straps.items()}
    for net, steps in pitches.items():
        if any(abs(step - M9_PITCH) > 1e-3 for step in steps):
            sys.exit(f"block {net} M9 straps are not on a {M9_PITCH} um pitch: {sorted(set(steps))}")
    first_vss = straps["VSS"][0][0] + block_x
    first_vdd = straps["VDD"][0][0] + block_x
    if abs((first_vdd - first_vss) % M9_PITCH - M9_PITCH / 2) > 1e-3:
        sys.exit("block VDD straps do not lie halfway between its VSS straps")
    vss_centre = first_vss + M9_WIDTH / 2
    m9_offset = round((vss_centre - core[0]) % M9_PITCH, 4)

    # PORTS
    # Each port faces the block pin of the same name, so a stage sits on a straight run between them.
    # The top's own scan bits lie on the south edge: chain 16 west of the block, chain 17 east of it.
    placed = {}
    for name, (edge, layer, along) in pins.items():
        if edge == "W":
            placed[name] = ("W", layer, round(block_y + along, 4))
        elif edge == "E":
            placed[name] = ("E", layer, round(block_y + along, 4))
        else:
            placed[name] = ("S", layer, round(block_x + along, 4))
    offset, pitch = TRACK["M5"]
    south_track = lambda x: round(offset + round((x - offset) / pitch) * pitch, 4)
    placed["scan_in[16]"] = ("S", "M5", south_track(6.0))
    placed["scan_out[16]"] = ("S", "M5", south_track(7.2))
    placed["scan_in[17]"] = ("S", "M5", south_track(block_x + width + 3.0))
    placed["scan_out[17]"] = ("S", "M5", south_track(block_x + width + 4.2))
    # The clock root: the south-west corner, where the core's spine ends.
    placed["clk"] = ("S", "M5", south_track(3.0))

    os.makedirs(args.out, exist_ok=True)
    with open(os.path.join(args.out, "outline.mk"), "w") as out:
        out.write("export DIE_AREA = %.3f %.3f %.3f %.3f\n" % tuple(die))
        out.write("export CORE_AREA = %.3f %.3f %.3f %.3f\n" % tuple(core))
        out.write(f"export MACRO_ROWS_HALO_X = {HALO}\nexport MACRO_ROWS_HALO_Y = {HALO}\nexport IFS_MACRO_HALO = {HALO}\n")
        out.write(f"export IFS_M9_OFFSET = {m9_offset}\n")

    with open(os.path.join(args.out, "macros.tcl"), "w") as out:
        out.write("if {[[ord::get_db_block] findInst u_ifs] eq \"NULL\"} { error \"no block u_ifs\" }\n")
        out.write(f"place_macro -macro_name u_ifs -location {{{block_x} {block_y}}} -orientation R0 -exact\n")

    # The ports are placed with the block, so the first global placement already sees them.
    with open(os.path.join(args.out, "macros.tcl"), "a") as out:
        for name in sorted(placed):
            edge, layer, along = placed[name]
            if edge == "W":
                x, y, size = die[0], along, "0.2 0.024"
            elif edge == "E":
                x, y, size = die[2], along, "0.2 0.024"
            else:
                x, y, size = along, die[1], "0.024 0.2"
            out.write(f"place_pin -pin_name {{{name}}} -layer {layer} -location {{{x} {y}}} -pin_size {{{size}}} "
                      "-force_to_die_boundary\n")

    # REGIONS
    # Each stage's flops stay in the channel beside the block pins they serve; without this the placer
    # packs every stage into the west channel. Boxes run a few um past the pins they face.
    def span(names, index):
        values = [placed[name][2] for name in placed if re.sub(r"\[\d+\]$", "", name) in names]
        return min(values), max(values)
    low, high = span({"desc_valid", "desc_data", "desc_ready", "s_axis_tvalid", "s_axis_tdata", "s_axis_tlast",
                      "s_axis_tready"}, 2)
    west = [core[0], max(core[1], low - 6.0), block_x - HALO, min(block_y + height, high + 6.0)]
    low, high = span({"res_valid", "res_data", "res_ready"}, 2)
    east = [block_x + width + HALO, max(core[1], low - 6.0), core[2], min(block_y + height, high + 6.0)]
    low, high = span({"ring_in_valid", "ring_in_data", "ring_in_ready", "ring_out_valid", "ring_out_data",
                      "ring_out_ready", "ring_rst_n"}, 2)
    ring = [max(core[0], low - 12.0), core[1], min(core[2], high + 16.0), block_y - HALO]
    reset = placed["rst_n"][2]
    core_reset = [reset - 12.0, core[1], reset + 12.0, block_y - HALO]
    west, east, ring, core_reset = ([round(value, 3) for value in box] for box in (west, east, ring, core_reset))
    regions = {"west": (west, ["u_desc_stage.*", "u_stream_stage.*"]), "east": (east, ["u_res_stage.*"]),
               "ring": (ring, ["u_ring_in_stage.*", "u_ring_out_stage.*", "u_ring_reset_sync.*"]),
               "core_reset": (core_reset, ["u_core_reset_sync.*"])}
    with open(os.path.join(args.out, "regions.tcl"), "w") as out:
        out.write("set block [ord::get_db_block]\nset dbu [$block getDbUnitsPerMicron]\n")
        for name, (box, patterns) in regions.items():
            out.write(f"set region [odb::dbRegion_create $block {name}]\n$region setRegionType INCLUSIVE\n")
            out.write("odb::dbBox_create $region " + " ".join(f"[expr {{round({v} * $dbu)}}]" for v in box) + "\n")
            out.write(f"set group [odb::dbGroup_create $region {name}]\nset members 0\n")
            out.write("foreach inst [$block getInsts] {\n")
            out.write("  if {" + " || ".join(f"[string match {{{pattern}}} [$inst getName]]" for pattern in patterns)
                      + "} { $group addInst $inst; incr members }\n}\n")
            out.write(f"if {{!$members}} {{ error \"region {name} holds no cell\" }}\n")
            out.write(f"puts \"Region {name}: $members cells\"\n")

    plan = {"die": die, "core": core, "block": [block_x, block_y, round(block_x + width, 4),
                                                round(block_y + height, 4)],
            "halo": HALO, "regions": {name: box for name, (box, patterns) in regions.items()}, "m9_offset": m9_offset, "m9_vss_first": round(first_vss, 4),
            "m9_vdd_first": round(first_vdd, 4), "ports": {name: list(value) for name, value in placed.items()}}
    with open(os.path.join(args.out, "floorplan.json"), "w") as out:
        json.dump(plan, out, indent=1)
    area = (die[2] - die[0]) * (die[3] - die[1])
    print(f"die {die[2]:.3f} x {die[3]:.3f} um ({area:.1f} um2), block at {block_x} {block_y}, "
          f"M9 offset {m9_offset}, {len(placed)} ports")


if __name__ == "__main__":
    main()
