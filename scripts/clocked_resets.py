#!/usr/bin/env python3
import argparse
import re
import sys

EXCEPTIONS = [
    re.compile(r"^set_max_delay\s+-ignore_clock_latency\s+\S+\s+-from\s+\[get_ports\s+\{(?P<ports>[^}]*)\}\]$"),
    re.compile(r"^set_false_path\s+-hold\s+-from\s+\[get_ports\s+\{(?P<ports>[^}]*)\}\]$"),
]
ARRIVAL = re.compile(r"^set\s+(\w+)\s+\[at_mean_arrival\s+(\w+)\]$")


def fail(message):
    sys.exit(f"clocked_resets: {message}")


def parse_reset(entry):
    match = re.fullmatch(r"(\w+)=(\w+):(\d+)", entry)
    if not match:
        fail(f"--reset {entry!r} is not PORT=CLOCK:BUDGET")
    return match.group(1), match.group(2), int(match.group(3))


# REWRITE
# The mode SDC's RESETS section must hold exactly the two exceptions on the reset ports and nothing else.
# They are replaced by port delays against the clock's mean arrival, written with the same variable as
# the other inputs of that clock, so the view writer turns them into numbers as it does theirs.

def rewrite(source, destination, resets):
    with open(source, encoding="utf-8") as handle:
        lines = handle.read().splitlines()
    ports = sorted(port for port, _, _ in resets)

    starts = [number for number, line in enumerate(lines) if line.strip() == "# RESETS"]
    if len(starts) != 1:
        fail(f"{source}: {len(starts)} RESETS sections, expected one")
    start = starts[0]
    end = start + 1
    while end < len(lines) and lines[end].strip():
        end += 1
    body = [line.strip() for line in lines[start + 1:end] if not line.strip().startswith("#")]
    if len(body) != len(EXCEPTIONS):
        fail(f"{source}:{start + 1}: RESETS section holds {len(body)} commands, expected {len(EXCEPTIONS)}")
    for line, pattern in zip(body, EXCEPTIONS):
        match = pattern.match(line)
        if not match:
            fail(f"{source}: unexpected line in RESETS: {line}")
        if sorted(match.group("ports").split()) != ports:
            fail(f"{source}: RESETS names {match.group('ports')}, expected {' '.join(ports)}")
    for number, line in enumerate(lines):
        if start <= number < end or line.lstrip().startswith("#"):
            continue
        if any(re.search(rf"(^|[\s{{]){re.escape(port)}([\s}}\]]|$)", line) for port in ports):
            fail(f"{source}:{number + 1}: a reset port named outside RESETS: {line.strip()}")

    variables = {}
    for line in lines[:start]:
        match = ARRIVAL.match(line.strip())
        if match:
            variables.setdefault(match.group(2), match.group(1))
    section = [
        "# RESETS",
        "# Each reset is timed as an input of its own clock, because the top drives it from a reset synchronizer",
        "# clocked by that clock. The budgets are those of other inputs of the same clock: "
        + ", ".join(f"{port} {budget} ps" for port, _, budget in resets) + ".",
    ]
    for port, clock, budget in resets:
        if clock not in variables:
            fail(f"{source}: no 'set NAME [at_mean_arrival {clock}]' before RESETS")
        for side, value in (("-max", budget), ("-min", 0)):
            section.append(f"set_input_delay {{*}}${variables[clock]} {side} {value} [get_ports {port}]")

    with open(destination, "w", encoding="utf-8") as handle:
        handle.write("\n".join(lines[:start] + section + lines[end:]) + "\n")
    print(f"clocked_resets: {destination}: " + ", ".join(f"{port} on {clock}" for port, clock, _ in resets))


def main():
    parser = argparse.ArgumentParser(description="Time a mode SDC's asynchronous resets as clocked inputs.")
    parser.add_argument("source", metavar="SDC")
    parser.add_argument("destination", metavar="OUT")
    parser.add_argument("--reset", action="append", required=True, metavar="PORT=CLOCK:BUDGET")
    args = parser.parse_args()
    try:
        rewrite(args.source, args.destination, [parse_reset(entry) for entry in args.reset])
    except OSError as error:
        fail(str(error))


if __name__ == "__main__":
    main()
