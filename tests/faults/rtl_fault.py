#!/usr/bin/env python3
"""Writes one folder for each one-line RTL fault of a list: the faulty copy of its file, a file list
of the design and bench with that copy in place of the file, and the plusargs of the bench run that
must fail on it. Any line of the list that does not parse, a file that the design does not name, or
a text that is not found exactly once on its line stops the script with an error."""
import argparse
import json
import os

parser = argparse.ArgumentParser()
parser.add_argument("faults", help="the list of faults")
parser.add_argument("design", help="the design file, for the RTL and bench files")
parser.add_argument("out", help="folder that receives one folder for each fault")
args = parser.parse_args()

with open(args.design) as handle:
    design = json.load(handle)
files = design["files"] + design["bench"]["files"]

names = []
with open(args.faults) as handle:
    for number, line in enumerate(handle, 1):
        if not line.strip() or line.startswith("#"):
            continue
        fields = [field.strip() for field in line.rstrip("\n").split(" | ")]
        if len(fields) != 6 or not fields[2].isdigit() or not all(fields):
            raise SystemExit(f"{args.faults}:{number}: expected six fields split by ' | '")
        name, path, at, old, new, plusargs = fields
        if name in names or not name.replace("_", "").isalnum():
            raise SystemExit(f"{args.faults}:{number}: name {name!r} is repeated or not a plain word")
        if path not in design["files"]:
            raise SystemExit(f"{args.faults}:{number}: {path} is not an RTL file of the design")
        with open(path) as source:
            lines = source.readlines()
        at = int(at)
        if not 1 <= at <= len(lines) or lines[at - 1].count(old) != 1:
            raise SystemExit(f"{args.faults}:{number}: {path} line {at} does not hold {old!r} exactly once")
        lines[at - 1] = lines[at - 1].replace(old, new)
        folder = os.path.join(args.out, name)
        os.makedirs(folder)
        faulty = os.path.join(folder, os.path.basename(path))
        with open(faulty, "w") as output:
            output.writelines(lines)
        with open(os.path.join(folder, "files.f"), "w") as output:
            output.write("\n".join(faulty if f == path else f for f in files) + "\n")
        with open(os.path.join(folder, "plusargs"), "w") as output:
            output.write(plusargs + "\n")
        names.append(name)
        print(f"{name}: {path} line {at}: {old} -> {new}, caught by {plusargs}")

if not names:
    raise SystemExit(f"{args.faults}: no fault listed")
