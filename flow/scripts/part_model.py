#!/usr/bin/env python3
"""Partition model at the pin transition budget"""

import argparse
import re
import sys

PIN = re.compile(r'^\s*pin\("([^"]+)"\)\s*\{')
TIMING_TYPE = re.compile(r'^\s*timing_type\s*:\s*(\w+)\s*;')
VALUES = re.compile(r'^\s*values\("([^"]*)"\)')
INPUT = re.compile(r'^(\s*)direction\s*:\s*input\s*;')


def fail(message):
    print(f"FAIL part_model: {message}")
    sys.exit(1)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--budget", required=True, help="model written at the budget edge")
    parser.add_argument("--ideal", required=True, help="model written at an ideal edge")
    parser.add_argument("--max-transition", type=float, required=True)
    parser.add_argument("--clock", action="append", default=[])
    parser.add_argument("--output", required=True)
    args = parser.parse_args()

    with open(args.budget) as handle:
        budget = handle.read().splitlines()
    with open(args.ideal) as handle:
        ideal = handle.read().splitlines()
    if len(budget) != len(ideal):
        fail(f"{args.budget} has {len(budget)} lines and {args.ideal} {len(ideal)}")

    # Merge line by line
    # The two models differ only in their values, so every other line must match.
    output = []
    pin = None
    timing_type = None
    limited = 0
    hold_values = 0
    setup_shift = []
    for number, (line, other) in enumerate(zip(budget, ideal), start=1):
        values = VALUES.match(line)
        if line != other and not (values and VALUES.match(other)):
            fail(f"line {number} differs in more than its values: {line.strip()!r}")
        match = PIN.match(line)
        if match:
            pin = match.group(1)
            timing_type = None
        match = TIMING_TYPE.match(line)
        if match:
            timing_type = match.group(1)
        if values and timing_type and timing_type.startswith("hold"):
            output.append(other)
            hold_values += 1
            continue
        if values and timing_type and timing_type.startswith("setup"):
            setup_shift.append(float(values.group(1)) - float(VALUES.match(other).group(1)))
        output.append(line)
        match = INPUT.match(line)
        if match and pin is not None and pin not in args.clock:
            output.append(f"{match.group(1)}max_transition : {args.max_transition:.4f};")
            limited += 1

    if limited == 0 or hold_values == 0 or not setup_shift:
        fail(f"{args.budget}: {limited} input pins, {hold_values} hold values, "
             f"{len(setup_shift)} setup values")

    # Write the merged model
    with open(args.output, "w") as handle:
        handle.write("\n".join(output) + "\n")
    print(f"part_model: {args.output}: {limited} input pins limited to {args.max_transition:g} ps, "
          f"{hold_values} hold values at an ideal edge, setup {min(setup_shift):+.1f} to "
          f"{max(setup_shift):+.1f} ps against an ideal edge")


if __name__ == "__main__":
    main()
