#!/usr/bin/env python3
"""Compare the slack at the block's pins between the flat top and the top timed with the block's Liberty model."""
import argparse
import gzip
import os
import re
import sys

CHECKS = ("setup", "hold")
INPUT_CHECK = re.compile(r"^(setup|hold|recovery|removal)_(rising|falling)$")
OUTPUT_ARC = re.compile(r"^(rising|falling)_edge$")
NUMBER = re.compile(r"-?\d+(?:\.\d*)?(?:[eE][-+]?\d+)?")


def open_text(path):
    return gzip.open(path, "rt") if path.endswith(".gz") else open(path)


def find_model(folder, pair):
    for name in (f"ifs_{pair}.lib", f"ifs_{pair}.lib.gz"):
        path = os.path.join(folder, name)
        if os.path.exists(path):
            return path
    raise FileNotFoundError(f"no model ifs_{pair}.lib in {folder}")


# LIBERTY
def read_model(path):
    """{pin: {"direction", "clock", "checks": set of setup/hold, "related": set of clock pins}}"""
    pins = {}
    pin = None
    timing = None
    depth = 0
    with open_text(path) as model:
        for line in model:
            text = line.strip()
            opened = re.match(r'^pin\s*\(\s*"?([^")]+)"?\s*\)\s*\{', text)
            if opened and pin is None:
                pin = {"direction": "", "clock": False, "checks": set(), "related": set()}
                pins[opened.group(1)] = pin
                depth = 0
            elif pin is not None and re.match(r"^timing\s*\(\s*\)\s*\{", text) and depth == 1:
                timing = {"type": "", "related": ""}
            if pin is not None:
                if timing is None:
                    if match := re.match(r"^direction\s*:\s*(\w+)", text):
                        pin["direction"] = match.group(1)
                    elif re.match(r"^clock\s*:\s*true", text):
                        pin["clock"] = True
                else:
                    if match := re.match(r"^timing_type\s*:\s*(\w+)", text):
                        timing["type"] = match.group(1)
                    elif match := re.match(r'^related_pin\s*:\s*"?([^";]+)"?', text):
                        timing["related"] = match.group(1)
                depth += text.count("{") - text.count("}")
                if timing is not None and depth == 1:
                    if match := INPUT_CHECK.match(timing["type"]):
                        pin["checks"].add("setup" if match.group(1) in ("setup", "recovery") else "hold")
                        pin["related"].add(timing["related"])
                    elif OUTPUT_ARC.match(timing["type"]):
                        pin["checks"].update(CHECKS)
                        pin["related"].add(timing["related"])
                    timing = None
                if depth <= 0:
                    pin = None
    return pins


# REPORTS OF THE TIMING RUNS
def number(word):
    return None if word == "-" else float(word)


def read_pins(path):
    """{pin: (direction, {side: slack}, {side: clock}, {side: figure free of the port's reference})},
    {clock: (early, late, register)} of the ports' references"""
    pins = {}
    references = {}
    with open(path) as report:
        for line in report:
            words = line.split()
            if words[:1] == ["REFERENCE"]:
                references[words[1]] = (float(words[2]), float(words[3]), words[4])
            if not words or words[0] != "PIN":
                continue
            name, direction, setup, hold, setup_clock, hold_clock, setup_free, hold_free = words[1:9]
            slack = dict(zip(CHECKS, (number(setup), number(hold))))
            free = dict(zip(CHECKS, (number(setup_free), number(hold_free))))
            pins[name] = (direction, slack, {"setup": setup_clock, "hold": hold_clock}, free)
    return pins, references


def read_summary(path):
    summary = {"worst": {}, "groups": []}
    with open(path) as report:
        for line in report:
            words = line.split()
            if words[:1] == ["WORST"]:
                summary["worst"] = {"setup": float(words[2]), "hold": float(words[4])}
            elif words[:1] == ["GROUP"]:
                summary["groups"].append((words[1], words[2], float(words[3]), words[4]))
    return summary


def clock_of(name, model_pin, runs):
    related = sorted(model_pin["related"]) if model_pin else []
    if related:
        return related[0]
    for run in runs:
        for clock in run[2].values():
            if clock != "-":
                return clock
    return "ring_clk" if name.startswith("ring_") else "clk"


def compare_pair(args, pair):
    """Returns the printed lines, the failures and the row of the summary table."""
    lines = []
    failures = []
    paths = {
        "flat": os.path.join(args.flat, f"flat_{pair}"),
        "liberty": os.path.join(args.liberty, f"liberty_{pair}"),
    }
    try:
        model = read_model(find_model(args.views, pair))
        flat_pins, flat_references = read_pins(paths["flat"] + ".pins")
        model_pins, model_references = read_pins(paths["liberty"] + ".pins")
        flat_summary = read_summary(paths["flat"] + ".txt")
        model_summary = read_summary(paths["liberty"] + ".txt")
    except (OSError, ValueError, IndexError, KeyError) as error:
        failures.append(f"FAIL {pair}: cannot read the runs' reports or the model: {error}")
        return lines, failures, None

    mode, corner = pair.split("_", 1)
    lines.append(f"{mode} at {corner} (slack in ps)")
    lines.append(f"  {'':18} {'flat':>10} {'Liberty':>10}")
    for side in CHECKS:
        lines.append(f"  {'worst ' + side:18} {flat_summary['worst'].get(side, float('nan')):10.3f} "
                     f"{model_summary['worst'].get(side, float('nan')):10.3f}")
    groups = {}
    for side, group, slack, _ in flat_summary["groups"]:
        groups.setdefault((side, group), [None, None])[0] = slack
    for side, group, slack, _ in model_summary["groups"]:
        groups.setdefault((side, group), [None, None])[1] = slack
    for (side, group), (flat, liberty) in sorted(groups.items()):
        flat_text = f"{flat:10.3f}" if flat is not None else f"{'-':>10}"
        model_text = f"{liberty:10.3f}" if liberty is not None else f"{'-':>10}"
        lines.append(f"  {side + ' ' + group:18} {flat_text} {model_text}")

    # PIN BY PIN
    # A pin that carries a check in the model must have a slack in both runs for each check the flat run
    # times there. A pin without any (one held by the mode's case analysis in the model) is only listed.
    compared = {}
    differences = []
    pathless = []
    unmodelled = []
    names = sorted(set(flat_pins) | set(model_pins) | set(model), key=natural)
    for name in names:
        model_pin = model.get(name)
        if model_pin and model_pin["clock"]:
            continue
        if name not in flat_pins or name not in model_pins:
            failures.append(f"FAIL {pair} {name}: missing from the {'flat' if name not in flat_pins else 'Liberty'} "
                            "run's pin report")
            continue
        direction = flat_pins[name][0]
        if direction == "clock":
            continue
        checked = bool(model_pin and model_pin["checks"])
        clock = clock_of(name, model_pin, (flat_pins[name], model_pins[name]))
        for side in CHECKS:
            flat = flat_pins[name][1][side]
            liberty = model_pins[name][1][side]
            if flat is None and liberty is None:
                if model_pin and side in model_pin["checks"]:
                    pathless.append(f"{name} {side}")
                continue
            if not checked and liberty is None:
                unmodelled.append((flat, name, side))
                continue
            if flat is None or liberty is None:
                missing, present, value = ("flat", "Liberty", liberty) if flat is None else ("Liberty", "flat", flat)
                failures.append(f"FAIL {pair} {name} {side}: no path in the {missing} run, {present} slack "
                                f"{value:.3f} ps")
                continue
            flat_free = flat_pins[name][3][side]
            model_free = model_pins[name][3][side]
            if (flat_free is None) != (model_free is None):
                failures.append(f"FAIL {pair} {name} {side}: the worst path runs to a port in one run only")
                continue
            if flat_free is not None:
                flat, liberty = flat_free, model_free
            difference = liberty - flat
            compared.setdefault(clock, set()).add(name)
            differences.append((difference, name, side, clock, flat_pins[name][1][side], model_pins[name][1][side],
                                flat_free is not None))
            shown = "" if flat_free is None else ", free of the port's reference"
            if difference > args.above:
                failures.append(f"FAIL {pair} {name} {side}: Liberty {liberty:.3f} ps is {difference:.3f} ps above "
                                f"flat {flat:.3f} ps (limit {args.above:g} ps{shown})")
            elif difference < -args.below:
                failures.append(f"FAIL {pair} {name} {side}: Liberty {liberty:.3f} ps is {-difference:.3f} ps below "
                                f"flat {flat:.3f} ps (limit {args.below:g} ps{shown})")

    counts = ", ".join(f"{len(pins)} {clock}" for clock, pins in sorted(compared.items()))
    lines.append(f"  pins compared: {sum(len(pins) for pins in compared.values())} ({counts}), "
                 f"{len(differences)} slacks")
    row = {"pair": pair, "flat": flat_summary["worst"], "liberty": model_summary["worst"],
           "pins": sum(len(pins) for pins in compared.values()), "above": None, "below": None}
    for clock in sorted(compared):
        own = [entry for entry in differences if entry[3] == clock]
        high = max(own)
        low = min(own)
        lines.append(f"  {clock:9} most above flat {high[0]:+8.3f} ({high[1]} {high[2]}), "
                     f"most below {low[0]:+8.3f} ({low[1]} {low[2]})")
    if differences:
        row["above"] = max(differences)
        row["below"] = min(differences)
        lines.append(f"  largest differences (Liberty - flat; * a port's path, compared free of its reference):")
        lines.append(f"    {'pin':22} {'check':6} {'clock':9} {'flat':>10} {'Liberty':>10} {'diff':>9}")
        for difference, name, side, clock, flat, liberty, port in sorted(differences,
                                                                         key=lambda entry: -abs(entry[0]))[:args.rows]:
            lines.append(f"    {name:22} {side:6} {clock:9} {flat:10.3f} {liberty:10.3f} {difference:+9.3f}"
                         f"{' *' if port else ''}")
    for clock in sorted(set(flat_references) & set(model_references)):
        lines.append(f"  {clock} port reference: flat {flat_references[clock][2]}, "
                     f"Liberty {model_references[clock][2]}")
    if unmodelled:
        worst = min(unmodelled)
        count = len({entry[1] for entry in unmodelled})
        lines.append(f"  timed flat only, at pins without a check in the model ({len(unmodelled)} slacks on {count} "
                     f"pins), worst {worst[0]:.3f} ps ({worst[1]} {worst[2]})")
    if pathless:
        lines.append(f"  no path in either run ({len(pathless)}): {', '.join(pathless)}")
    if not differences:
        failures.append(f"FAIL {pair}: no pin compared")
    return lines, failures, row


def natural(name):
    return [int(part) if part.isdigit() else part for part in re.split(r"(\d+)", name)]


def compare(args):
    failures = []
    rows = []
    for pair in args.pairs:
        lines, found, row = compare_pair(args, pair)
        print("\n".join(lines))
        for failure in found:
            print(failure)
        print()
        failures += found
        if row:
            rows.append(row)

    print(f"SUMMARY (ps; a Liberty slack may lie {args.above:g} above and {args.below:g} below the flat one)")
    print(f"  {'mode/corner':14} {'flat setup':>10} {'flat hold':>10} {'Lib setup':>10} {'Lib hold':>10} {'pins':>5}  "
          f"{'most above':28} most below")
    for row in rows:
        above = f"{row['above'][0]:+.3f} {row['above'][1]} {row['above'][2]}" if row["above"] else "-"
        below = f"{row['below'][0]:+.3f} {row['below'][1]} {row['below'][2]}" if row["below"] else "-"
        print(f"  {row['pair']:14} {row['flat']['setup']:10.3f} {row['flat']['hold']:10.3f} "
              f"{row['liberty']['setup']:10.3f} {row['liberty']['hold']:10.3f} {row['pins']:5d}  {above:28} {below}")
    print(f"BOUNDARY {'FAIL' if failures else 'PASS'}: {len(failures)} failures in {len(args.pairs)} runs")
    return 1 if failures else 0


# FAULTED MODEL
def groups(lines, head):
    """(first, last) line of each group whose opening line matches head, at its outermost depth"""
    found = []
    start = None
    depth = 0
    for number, line in enumerate(lines):
        if start is None and re.match(rf"^\s*{head}\s*\{{", line):
            start = number
            depth = 0
        if start is not None:
            depth += line.count("{") - line.count("}")
            if depth <= 0:
                found.append((start, number))
                start = None
    return found


def cut(args):
    pins, _ = read_pins(args.pins)
    bus = re.compile(rf"^{re.escape(args.bus)}\[(\d+)\]$")
    ranked = sorted((pin[1][args.check], name) for name, pin in pins.items()
                    if bus.match(name) and pin[1][args.check] is not None)
    if len(ranked) < 3:
        sys.exit(f"{args.bus}: only {len(ranked)} bits with a {args.check} slack in {args.pins}")
    slack, chosen = ranked[len(ranked) // 2]
    kind = f"{args.check}_rising"

    with open_text(args.model) as source:
        lines = source.read().split("\n")
    edited = 0
    for start, end in groups(lines, rf'pin\s*\(\s*"?{re.escape(chosen)}"?\s*\)'):
        for first, last in groups(lines[start + 1:end], r"timing\s*\(\s*\)"):
            block = range(start + 1 + first, start + 1 + last + 1)
            if not any(re.match(rf"^\s*timing_type\s*:\s*{kind}\s*;", lines[number]) for number in block):
                continue
            for number in block:
                if "values" in lines[number] or lines[number].lstrip().startswith('"'):
                    lines[number] = NUMBER.sub(lambda match: f"{float(match.group()) - args.by:g}", lines[number])
                    edited += 1
    if not edited:
        sys.exit(f"no {kind} arc at {chosen} in {args.model}")
    with open(args.out, "w") as target:
        target.write("\n".join(lines))
    worst_slack, worst = ranked[0]
    print(f"cut {chosen} {args.check} by {args.by:g} ps in {args.out} ({edited} table rows): "
          f"flat slack {slack:.3f} ps, the bus's worst {worst_slack:.3f} ps at {worst}")
    return 0


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)
    check = commands.add_parser("compare", help="compare the runs of each mode and corner")
    check.add_argument("--flat", required=True, help="folder of flat_PAIR.pins and flat_PAIR.txt")
    check.add_argument("--liberty", required=True, help="folder of liberty_PAIR.pins and liberty_PAIR.txt")
    check.add_argument("--views", required=True, help="folder of the models ifs_PAIR.lib that the Liberty runs read")
    check.add_argument("--pairs", nargs="+", required=True, help="mode_corner names, such as func_slow")
    check.add_argument("--above", type=float, default=5.0, help="ps a Liberty slack may lie above the flat one")
    check.add_argument("--below", type=float, default=25.0, help="ps a Liberty slack may lie below the flat one")
    check.add_argument("--rows", type=int, default=10, help="rows of the table of largest differences")
    fault = commands.add_parser("cut", help="copy a model with one bit's check cut, a bit midway in its bus's slack")
    fault.add_argument("--pins", required=True, help="flat run's pin report")
    fault.add_argument("--bus", required=True)
    fault.add_argument("--check", choices=CHECKS, required=True)
    fault.add_argument("--by", type=float, default=20.0, help="ps taken off every value of the check's tables")
    fault.add_argument("model")
    fault.add_argument("out")
    args = parser.parse_args()
    return compare(args) if args.command == "compare" else cut(args)


if __name__ == "__main__":
    sys.exit(main())
