#!/usr/bin/env python3
import argparse
import re
import sys


def patterns(test):
    name = re.escape(test)
    return {
        "case": re.compile(rf"^case {name}: (\d+) descriptors, "),
        "counted": re.compile(rf"^{name}: block (\d+) \((\d+x\d+)\) (\d+) cycles after the one before, (\d+) issue cycles$"),
        "late": re.compile(rf"^{name}: block (\d+) \((\d+x\d+)\) not checked, frame complete only (-?\d+) cycles ahead$"),
        "passed": re.compile(rf"^{name}: (\d+) intervals of (\d+) sizes checked at LANES = (\d+), "),
        "shortfall": re.compile(rf"^ERROR t=\S+ ns clk=\d+: {name}: (\d+) intervals of (\d+) sizes checked, "
                                r"\d+ with an abandoned pair cut short; \d+, \d+ and \d+ are needed$"),
        "results": re.compile(rf"^{name}: (\d+) results checked, (\d+) descriptors, "),
    }


def read_log(test, path):
    found = {"counted": [], "late": [], "errors": [], "shortfall": [], "verdict": []}
    rules = patterns(test)
    with open(path) as log:
        for line in log:
            line = line.rstrip("\n")
            for key in ("case", "passed", "results"):
                match = rules[key].match(line)
                if match:
                    found[key] = match.groups()
            for key in ("counted", "late", "shortfall"):
                match = rules[key].match(line)
                if match:
                    found[key].append(match.groups())
            if line.startswith("ERROR") and not rules["shortfall"].match(line):
                found["errors"].append(line)
            if line.startswith("BENCH "):
                found["verdict"].append(line)
    return found


def main():
    parser = argparse.ArgumentParser(description="intervals of a single-filter test: every result right, every "
                                                 "interval either timed right or left untimed by a late frame")
    parser.add_argument("test")
    parser.add_argument("log")
    options = parser.parse_args()
    test = options.test

    try:
        found = read_log(test, options.log)
    except OSError as error:
        print(f"FAIL {test}: {error}")
        print("INTERVALS FAIL")
        return 1

    failures = []
    if "case" not in found or "results" not in found:
        failures.append("the run did not load its case or report its results")
    else:
        descriptors = int(found["case"][0])
        checked, results_descriptors = (int(value) for value in found["results"])
        if checked != descriptors or results_descriptors != descriptors:
            failures.append(f"{checked} results checked for {descriptors} descriptors")
        if len(found["counted"]) + len(found["late"]) != descriptors - 1:
            failures.append(f"{len(found['counted'])} intervals timed and {len(found['late'])} left untimed, "
                            f"for {descriptors - 1} intervals")
    failures += found["errors"]

    # Only the testbench's count of timed intervals may fail, and it must agree with the lines of the run.
    verdict = found["verdict"][0] if len(found["verdict"]) == 1 else f"{len(found['verdict'])} BENCH lines"
    if verdict == "BENCH PASS" and not found["shortfall"] and "passed" in found:
        reported = found["passed"][:2]
    elif verdict == "BENCH FAIL (1 errors)" and len(found["shortfall"]) == 1:
        reported = found["shortfall"][0]
    else:
        failures.append(f"{verdict} with {len(found['shortfall'])} interval counts")
        reported = found["shortfall"][0] if found["shortfall"] else found.get("passed")
    sizes = sorted({size for _, size, _, _ in found["counted"]}, key=lambda size: tuple(map(int, size.split("x"))))
    if reported and (int(reported[0]), int(reported[1])) != (len(found["counted"]), len(sizes)):
        failures.append(f"the testbench counts {reported[0]} intervals of {reported[1]} sizes, its lines "
                        f"{len(found['counted'])} of {len(sizes)}")

    late_sizes = sorted({size for _, size, _ in found["late"]}, key=lambda size: tuple(map(int, size.split("x"))))
    print(f"{test}: {len(found['counted'])} intervals timed, of {len(sizes)} sizes ({' '.join(sizes)})")
    print(f"{test}: {len(found['late'])} intervals untimed, frame late, of {len(late_sizes)} sizes"
          f" ({' '.join(late_sizes) or 'none'})")
    for block, size, lead in found["late"]:
        print(f"{test}: block {block} ({size}) untimed, frame complete {lead} cycles ahead")
    for failure in failures:
        print(f"FAIL {test}: {failure}")
    print("INTERVALS FAIL" if failures else "INTERVALS PASS")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
