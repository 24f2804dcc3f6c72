#!/usr/bin/env python3
"""Draw a placed or routed DEF as a PNG: macros, standard cells coloured by unit, and pins."""
import argparse
import re
import struct
import zlib

UNIT_COLOURS = {
    "u_desc_queue": (230, 159, 0),
    "u_loader": (240, 200, 60),
    "u_seq": (86, 180, 233),
    "u_ref_align": (0, 114, 178),
    "u_coef_rom": (0, 90, 140),
    "u_hfilt": (0, 158, 115),
    "u_vfilt": (120, 200, 80),
    "u_resid": (204, 121, 167),
    "u_stats": (213, 94, 0),
    "u_curve": (200, 60, 60),
    "u_cost": (150, 30, 30),
    "u_result": (255, 120, 120),
    "u_regs": (160, 160, 160),
    "u_cdc": (110, 110, 110),
    "u_ring_node": (80, 80, 80),
}
OTHER = (95, 95, 95)
MACRO = (60, 60, 90)
MACRO_EDGE = (230, 230, 255)
BACKGROUND = (20, 20, 20)
CORE_EDGE = (120, 120, 120)
PIN = (255, 255, 0)
MARK = (255, 255, 255)


def lef_sizes(paths):
    sizes = {}
    for path in paths:
        macro = None
        for line in open(path):
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                macro = words[1]
            elif macro and len(words) >= 4 and words[0] == "SIZE":
                sizes[macro] = (float(words[1]), float(words[3]))
            elif macro and words[:2] == ["END", macro]:
                macro = None
    return sizes


def read_def(path):
    text = open(path).read()
    dbu = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [float(v) / dbu for v in re.search(r"DIEAREA \( (\S+) (\S+) \) \( (\S+) (\S+) \)", text).groups()]
    comps = re.search(r"\nCOMPONENTS \d+ ;(.*?)\nEND COMPONENTS", text, re.S).group(1)
    cells = []
    for entry in comps.split(";"):
        match = re.search(r"-\s+(\S+)\s+(\S+).*?\+\s+(?:PLACED|FIXED)\s+\(\s*(\S+)\s+(\S+)\s*\)\s+(\S+)", entry, re.S)
        if match:
            name, master, x, y, orient = match.groups()
            cells.append((name, master, float(x) / dbu, float(y) / dbu, orient))
    pins = []
    pin_text = re.search(r"\nPINS \d+ ;(.*?)\nEND PINS", text, re.S)
    if pin_text:
        for entry in pin_text.group(1).split(";"):
            match = re.search(r"\+\s+(?:PLACED|FIXED)\s+\(\s*(\S+)\s+(\S+)\s*\)", entry)
            if match and "USE SIGNAL" in entry or (match and "USE CLOCK" in entry):
                pins.append((float(match.group(1)) / dbu, float(match.group(2)) / dbu))
    return die, cells, pins


def unit_of(name):
    name = name.replace("\\", "")
    for unit in UNIT_COLOURS:
        if name.startswith(unit + ".") or name.startswith(unit + "/") or name.startswith(unit + "_"):
            return unit
    return None


def write_png(path, width, height, pixels):
    raw = b"".join(b"\x00" + bytes(pixels[row * width * 3:(row + 1) * width * 3]) for row in range(height))

    def chunk(kind, data):
        body = kind + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)

    header = struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)
    with open(path, "wb") as out:
        out.write(b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", header) + chunk(b"IDAT", zlib.compress(raw, 9))
                  + chunk(b"IEND", b""))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--scale", type=float, default=3.0, help="pixels per um")
    parser.add_argument("--mark", help="regular expression of instance names drawn in white, each on a 1.5 um square")
    args = parser.parse_args()

    sizes = lef_sizes(args.lef)
    die, cells, pins = read_def(args.def_path)
    width = int((die[2] - die[0]) * args.scale) + 1
    height = int((die[3] - die[1]) * args.scale) + 1
    pixels = bytearray(BACKGROUND * (width * height))

    def fill(x0, y0, x1, y1, colour):
        ax0 = max(0, int((x0 - die[0]) * args.scale))
        ax1 = min(width, max(ax0 + 1, int((x1 - die[0]) * args.scale)))
        ay0 = max(0, int((y0 - die[1]) * args.scale))
        ay1 = min(height, max(ay0 + 1, int((y1 - die[1]) * args.scale)))
        for y in range(ay0, ay1):
            row = (height - 1 - y) * width
            for x in range(ax0, ax1):
                pixels[(row + x) * 3:(row + x) * 3 + 3] = bytes(colour)

    # CELLS, THEN MACROS ON TOP
    macros = []
    for name, master, x, y, orient in cells:
        size = sizes.get(master)
        if size is None:
            continue
        w, h = size if orient in ("N", "S", "FN", "FS") else (size[1], size[0])
        if w > 10 and h > 10:
            macros.append((x, y, w, h))
            continue
        if master.startswith(("TAPCELL", "FILLER", "DECAP")):
            continue
        fill(x, y, x + w, y + h, UNIT_COLOURS.get(unit_of(name), OTHER))
    if args.mark:
        marked = [(x, y) for name, master, x, y, orient in cells if re.match(args.mark, name)]
        for x, y in marked:
            fill(x - 0.75, y - 0.75, x + 0.75, y + 0.75, MARK)
        print(f"{len(marked)} instances marked")
    for x, y, w, h in macros:
        fill(x, y, x + w, y + h, MACRO_EDGE)
        fill(x + 1, y + 1, x + w - 1, y + h - 1, MACRO)
    for x, y in pins:
        fill(x - 1, y - 1, x + 1, y + 1, PIN)
    write_png(args.out, width, height, pixels)
    print(f"{args.out}: {width} x {height} pixels, {len(cells)} instances, {len(macros)} macros, {len(pins)} pins")


if __name__ == "__main__":
    main()
