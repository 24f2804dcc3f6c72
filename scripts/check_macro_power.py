#!/usr/bin/env python3
import argparse
import csv
import re
import sys
import tomllib

# Data and address pins of one macro, allowed on top of its clock: the largest pin power in release 1.4's
# sign-off power table on the workload (0.105 mW, u_ref_w1_b1, whose macros were clocked every cycle), as
# total_w less the Liberty leakage and the clock pin at full duty, rounded up.
PIN_ALLOWANCE_MW = 0.11
MARGIN = 0.10                                   # on the clock at the measured duty, for gate-level activity
DUTY_LINE = re.compile(r"^macro clock (\S+): core edges (\d+), enabled (\d+), clocked (\d+), duty [0-9.]+%$")
UNITS = {"f": 1e-15, "p": 1e-12, "n": 1e-9, "u": 1e-6, "m": 1e-3, "": 1.0}


class InputError(Exception):
    pass


def group(text, header):
    match = re.search(header, text)
    if not match:
        return None
    start = text.index("{", match.end() - 1)
    depth = 0
    for position in range(start, len(text)):
        depth += {"{": 1, "}": -1}.get(text[position], 0)
        if depth == 0:
            return text[start + 1:position]
    raise InputError(f"unbalanced braces after {match.group()}")


def unit(text, name, pattern):
    match = re.search(rf"\b{name}\s*:\s*\"?{pattern}\"?\s*;", text)
    if not match:
        raise InputError(f"no {name}")
    return float(match.group(1)) * UNITS[match.group(2).lower()]


def read_liberty(path):
    text = re.sub(r"/\*.*?\*/", "", open(path).read(), flags=re.S)
    header = text[:text.find("cell")]
    leakage_unit = unit(header, "leakage_power_unit", r"(\d+(?:\.\d+)?)\s*([fpnum]?)W")
    voltage_unit = unit(header, "voltage_unit", r"(\d+(?:\.\d+)?)\s*([fpnum]?)V")
    load = re.search(r"capacitive_load_unit\s*\(\s*([\d.]+)\s*,\s*([fpnum]?)f\s*\)", header, re.I)
    if not load:
        raise InputError("no capacitive_load_unit")
    # Liberty's internal energy is in the load unit times the voltage unit squared (pJ here).
    energy_unit = float(load.group(1)) * UNITS[load.group(2).lower()] * voltage_unit ** 2

    cells = {}
    for match in re.finditer(r"\bcell\s*\(\s*\"?(\w+)\"?\s*\)", text):
        name = match.group(1)
        body = group(text[match.start():], r"\bcell\s*\(\s*\"?\w+\"?\s*\)\s*\{")
        leakage = re.search(r"\bcell_leakage_power\s*:\s*([\d.eE+-]+)\s*;", body)
        if not leakage:
            raise InputError(f"cell {name}: no cell_leakage_power")
        clocks = []
        for pin in re.finditer(r"\bpin\s*\(\s*\"?(\w+)\"?\s*\)\s*\{", body):
            pin_body = group(body[pin.start():], r"\bpin\s*\(\s*\"?\w+\"?\s*\)\s*\{")
            if re.search(r"\bclock\s*:\s*true\s*;", pin_body):
                clocks.append((pin.group(1), pin_body))
        if len(clocks) != 1:
            raise InputError(f"cell {name}: {len(clocks)} clock pins, expected one")
        pin_name, pin_body = clocks[0]
        energy = 0.0
        for edge in ("rise_power", "fall_power"):
            values = []
            for table in re.finditer(rf"\b{edge}\s*\([^)]*\)\s*\{{", pin_body):
                table_body = group(pin_body[table.start():], rf"\b{edge}\s*\([^)]*\)\s*\{{")
                for row in re.findall(r"values\s*\(([^)]*)\)", table_body):
                    values += [float(value) for value in re.findall(r"[-+]?\d*\.?\d+(?:[eE][-+]?\d+)?", row)]
            if not values:
                raise InputError(f"cell {name}: no {edge} on clock pin {pin_name}")
            energy += max(values)
        cells[name] = {"leakage_w": float(leakage.group(1)) * leakage_unit, "clock_j": energy * energy_unit,
                       "clock_pin": pin_name}
    return cells


def read_duties(path):
    duties = {}
    passed = False
    for line in open(path):
        line = line.rstrip("\n")
        match = DUTY_LINE.match(line)
        if match:
            core = int(match.group(2))
            if core == 0:
                raise InputError(f"{path}: no core clock edges counted for {match.group(1)}")
            duties[match.group(1)] = int(match.group(4)) / core
        passed = passed or line == "MACRO CLOCKS PASS"
    if not duties:
        raise InputError(f"{path}: no duty lines")
    if not passed:
        raise InputError(f"{path}: the macro clock check did not pass, so its duties are not used")
    return duties


def read_table(path, cells):
    rows = []
    with open(path, newline="") as stream:
        reader = csv.DictReader(stream, delimiter="\t")
        missing = {"instance", "cell", "total_w"} - set(reader.fieldnames or [])
        if missing:
            raise InputError(f"{path}: no column {', '.join(sorted(missing))}")
        for row in reader:
            if row["cell"] in cells:
                rows.append((row["instance"].lstrip("\\").strip(), row["cell"], float(row["total_w"])))
    if not rows:
        raise InputError(f"{path}: no macro instance")
    return rows


def main():
    parser = argparse.ArgumentParser(
        description="Hold each SRAM macro's power in the sign-off table to its clock duty on the workload.")
    parser.add_argument("table", help="instances.tsv of the sign-off power check")
    parser.add_argument("--duty", required=True, help="log of the macro clock check on the workload")
    parser.add_argument("--limits", required=True, help="TOML whose [power] macro_mw gives each macro's fixed power")
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--period-ps", type=float, required=True)
    parser.add_argument("--margin", type=float, default=MARGIN, help="on the clock power at the measured duty")
    parser.add_argument("--pin-allowance-mw", type=float, default=PIN_ALLOWANCE_MW)
    parser.add_argument("--macros", type=int, default=9, help="macro instances expected in the table")
    args = parser.parse_args()

    try:
        cells = {}
        for path in args.liberty:
            cells.update(read_liberty(path))
        with open(args.limits, "rb") as stream:
            fixed_mw = tomllib.load(stream).get("power", {}).get("macro_mw", {})
        duties = read_duties(args.duty)
        rows = read_table(args.table, cells)
        if len(rows) != args.macros:
            raise InputError(f"{args.table}: {len(rows)} macro instances, expected {args.macros}")
        for instance, cell, _ in rows:
            if cell not in fixed_mw:
                raise InputError(f"{args.limits}: no macro_mw for {cell}")
            if instance.removesuffix(".u_macro") not in duties:
                raise InputError(f"{args.duty}: no duty for {instance}")
    except (InputError, OSError, ValueError, KeyError, tomllib.TOMLDecodeError) as error:
        print(f"MACRO POWER FAIL: cannot check: {error}")
        return 2

    frequency = 1e12 / args.period_ps
    for cell in sorted({cell for _, cell, _ in rows}):
        figures = cells[cell]
        print(f"{cell}: fixed {fixed_mw[cell]:.3f} mW, leakage {1e3 * figures['leakage_w']:.4f} mW, "
              f"{figures['clock_pin']} {1e12 * figures['clock_j']:.3f} pJ a cycle, "
              f"{1e3 * figures['clock_j'] * frequency:.3f} mW at full duty and {args.period_ps:g} ps")
    print(f"allowed: fixed + leakage + clock at duty x {1 + args.margin:.2f} + {args.pin_allowance_mw:.3f} mW of pins")

    over = 0
    for instance, cell, total_w in sorted(rows):
        figures = cells[cell]
        duty = duties[instance.removesuffix(".u_macro")]
        # The table leaves out the fixed power that sign-off adds to each macro (release 1.4's 64.70 mW of
        # macros is the table's 30.70 mW and 34 mW fixed), so it is added here.
        power = 1e3 * total_w + fixed_mw[cell]
        clock = 1e3 * figures["clock_j"] * frequency * duty * (1 + args.margin)
        allowed = fixed_mw[cell] + 1e3 * figures["leakage_w"] + clock + args.pin_allowance_mw
        state = "ok  " if power <= allowed else "FAIL"
        over += state == "FAIL"
        print(f"{state} {instance} ({cell}): {power:.3f} mW at duty {100 * duty:.2f}%, allowed {allowed:.3f} mW")
    if over:
        print(f"MACRO POWER FAIL ({over} of {len(rows)} macros over)")
        return 1
    print(f"MACRO POWER PASS ({len(rows)} macros)")
    return 0


if __name__ == "__main__":
    sys.exit(main())
