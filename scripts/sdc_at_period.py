#!/usr/bin/env python3

import argparse
import re
import sys
from pathlib import Path

NUMBER = r"-?\d+(?:\.\d+)?"


def same(a, b):
    return abs(float(a) - float(b)) < 1e-6


def main():
    parser = argparse.ArgumentParser(description="Copy a mode's constraints with one clock at another period, "
                                     "and every one-period set_max_delay bound with it.")
    parser.add_argument("sdc")
    parser.add_argument("out")
    parser.add_argument("--clock", default="clk")
    parser.add_argument("--period", required=True, help="the new period, in the constraints' time unit")
    parser.add_argument("--budget", action="append", default=[],
                        help="a set_max_delay value that is a budget and stays as it is (repeatable)")
    args = parser.parse_args()

    try:
        lines = Path(args.sdc).read_text().splitlines()
    except OSError as fault:
        print(f"FAIL {fault}")
        return 1

    # CLOCK
    clock = re.compile(rf"^(\s*create_clock\s.*-name\s+{re.escape(args.clock)}\s.*-period\s+)({NUMBER})(\s.*)$")
    found = [(number, match) for number, line in enumerate(lines) if (match := clock.match(line))]
    if len(found) != 1:
        print(f"FAIL {args.sdc}: {len(found)} create_clock lines for {args.clock}, not one")
        return 1
    number, match = found[0]
    old = match[2]
    lines[number] = f"{match[1]}{args.period}{match[3]}"

    # ONE-PERIOD BOUNDS
    # A bound of any other value may be a budget that stays in picoseconds or
    # a bound that should follow the clock, so it fails the copy rather than
    # be guessed.
    bound = re.compile(rf"^(\s*set_max_delay\s+)({NUMBER})(\s.*)$")
    bounds = 0
    kept = 0
    faults = []
    for number, line in enumerate(lines):
        if not line.lstrip().startswith("set_max_delay"):
            continue
        match = bound.match(line)
        if not match:
            faults.append(f"line {number + 1} sets a maximum delay that is not read: {line.strip()}")
        elif any(same(match[2], budget) for budget in args.budget):
            kept += 1
        elif not same(match[2], old):
            faults.append(f"line {number + 1} bounds a path at {match[2]}, not one period of {old}")
        else:
            lines[number] = f"{match[1]}{args.period}{match[3]}"
            bounds += 1

    # LEFTOVERS
    # The old period anywhere else in a command may be another bound of one
    # period, so it fails the copy too.
    for number, line in enumerate(lines):
        code = line.split("#", 1)[0]
        if any(same(word, old) for word in re.findall(rf"(?<![\w.\[]){NUMBER}(?![\w.\]])", code)):
            faults.append(f"line {number + 1} still holds the old period {old}: {line.strip()}")
    if not bounds:
        faults.append(f"no set_max_delay of one period ({old})")
    if faults:
        for fault in faults:
            print(f"FAIL {args.sdc}: {fault}")
        return 1

    text = [f"# {args.sdc} with {args.clock} and its one-period bounds at {args.period} instead of {old}"] + lines
    Path(args.out).write_text("\n".join(text) + "\n")
    print(f"{args.out}: {args.clock} at {args.period} instead of {old}, with {bounds} one-period set_max_delay bounds"
          f" and {kept} budgets kept")
    return 0


if __name__ == "__main__":
    sys.exit(main())
