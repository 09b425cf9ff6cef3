#!/usr/bin/env python3
import argparse
import re

parser = argparse.ArgumentParser()
parser.add_argument("spef")
parser.add_argument("output")
parser.add_argument("--capacitance", type=float, required=True, help="factor on every wire and coupling capacitance")
args = parser.parse_args()

# Each net's total and every line of its *CAP section end in a capacitance.
section = None
lines = []
with open(args.spef) as handle:
    for line in handle:
        if line.startswith("*D_NET"):
            words = line.split()
            words[2] = f"{float(words[2]) * args.capacitance:g}"
            line = " ".join(words) + "\n"
        elif line.startswith("*"):
            section = line.split()[0]
        elif section == "*CAP" and line.strip():
            words = line.split()
            words[-1] = f"{float(words[-1]) * args.capacitance:g}"
            line = " ".join(words) + "\n"
        lines.append(line)
with open(args.output, "w") as handle:
    handle.writelines(lines)
print(f"{args.output}: every capacitance of {args.spef} times {args.capacitance:g}")
