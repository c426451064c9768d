#!/usr/bin/env python3
"""Reads flat-timing reports and fails on a negative slack or an unreadable report."""
import re
import sys

HEADER = re.compile(r"^flat (\S+) (\S+) setup_ps (-?[0-9.]+|INF|inf) hold_ps (-?[0-9.]+|INF|inf)$")
CLOCK = re.compile(r"^clock \S+ registers \d+ latency_min_ps -?[0-9.]+ latency_max_ps -?[0-9.]+ mean_ps -?[0-9.]+ spread_ps [0-9.]+$")


def main(paths):
    failures = 0
    if not paths:
        print("FAIL  flat timing: no report given")
        return 1
    for path in paths:
        try:
            lines = open(path).read().splitlines()
        except OSError as error:
            print(f"FAIL  {path}: {error}")
            failures += 1
            continue
        match = HEADER.match(lines[0]) if lines else None
        if not match:
            print(f"FAIL  {path}: no slack line")
            failures += 1
            continue
        mode, corner = match.group(1), match.group(2)
        slacks = [float(value) for value in match.group(3, 4)]
        ok = all(slack >= 0 for slack in slacks)
        failures += not ok
        print(f"{'pass' if ok else 'FAIL'}  flat {mode} {corner}: setup {slacks[0]:.1f} ps, hold {slacks[1]:.1f} ps")
        clocks = [line for line in lines[1:] if line.startswith("clock ")]
        if mode == "func" and not clocks:
            print(f"FAIL  {path}: no clock lines")
            failures += 1
        for line in clocks:
            if not CLOCK.match(line):
                print(f"FAIL  {path}: unread line: {line}")
                failures += 1
            else:
                print(f"      {line}")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
