#!/usr/bin/env python3
import re
import sys

UNMATCHED = re.compile(r"\[WARNING STA-\d+\] .*(not found\.|does nothing: one of its lists is empty)")


def main():
    if len(sys.argv) < 2:
        sys.exit("usage: check_logs.py LOG..")
    found = 0
    for path in sys.argv[1:]:
        try:
            lines = open(path, errors="replace").read().splitlines()
        except OSError as error:
            sys.exit(f"{path}: {error}")
        for number, line in enumerate(lines, 1):
            if UNMATCHED.search(line):
                print(f"{path}:{number}: {line.strip()}")
                found += 1
    if found:
        sys.exit(f"{found} constraint(s) match nothing")
    print(f"constraints: every object found in {len(sys.argv) - 1} log(s)")


if __name__ == "__main__":
    main()
