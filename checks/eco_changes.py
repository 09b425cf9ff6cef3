#!/usr/bin/env python3
import argparse
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("frozen", help="DEF of the frozen level")
parser.add_argument("eco", help="DEF of its ECO")
parser.add_argument("--name", required=True)
parser.add_argument("--limit", type=float, default=4.0, help="percent of the frozen standard cells")
args = parser.parse_args()

STANDARD = re.compile(r"_ASAP7_75t_(R|L|SL)$")
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")
PLACE = re.compile(r"\+\s+(PLACED|FIXED|FIRM|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)")


def fail(reason):
    print(f"FAIL {args.name} ECO changes: {reason}")
    sys.exit(2)


def section(text, name, path):
    match = re.search(rf"^{name}\s+(\d+)\s*;(.*?)^END {name}", text, re.M | re.S)
    if not match:
        fail(f"no {name} in {path}")
    entries = [" ".join(entry.split()) for entry in match.group(2).split(";") if entry.strip()]
    if len(entries) != int(match.group(1)):
        fail(f"{path}: {len(entries)} {name.lower()} read, {match.group(1)} declared")
    return entries


def read(path):
    try:
        with open(path) as handle:
            text = handle.read()
    except OSError as error:
        fail(error)
    die = re.search(r"^DIEAREA\s+(.*?);", text, re.M)
    if not die:
        fail(f"no die area in {path}")
    components = {}
    for entry in section(text, "COMPONENTS", path):
        match = re.match(r"-\s+(\S+)\s+(\S+)", entry)
        place = PLACE.search(entry)
        if not match or not place:
            fail(f"{path}: unparsed component: {entry[:80]}")
        components[match.group(1)] = (match.group(2), (int(place.group(2)), int(place.group(3))), place.group(4))
    pins = {}
    for entry in section(text, "PINS", path):
        match = re.match(r"-\s+(\S+)", entry)
        if not match:
            fail(f"{path}: unparsed pin: {entry[:80]}")
        pins[match.group(1)] = entry
    return " ".join(die.group(1).split()), components, pins


def kind(master):
    if not STANDARD.search(master):
        return "macro"
    return "physical" if PHYSICAL.match(master) else "standard"


frozen_die, frozen_cells, frozen_pins = read(args.frozen)
eco_die, eco_cells, eco_pins = read(args.eco)

# STANDARD CELLS
counts = dict.fromkeys(["added", "removed", "resized", "moved"], 0)
physical = dict.fromkeys(["fill added", "fill removed", "fill moved", "taps moved or removed"], 0)
problems = []
for name, (master, place, orient) in frozen_cells.items():
    group = kind(master)
    new = eco_cells.get(name)
    moved = new is not None and (new[1] != place or new[2] != orient)
    if group == "standard":
        if new is None:
            counts["removed"] += 1
        elif new[0] != master:
            counts["resized"] += 1
        elif moved:
            counts["moved"] += 1
    elif group == "physical":
        if master.startswith("TAPCELL"):
            physical["taps moved or removed"] += new is None or moved or new[0] != master
        elif new is None:
            physical["fill removed"] += 1
        elif moved or new[0] != master:
            physical["fill moved"] += 1
    elif new is None or moved or new[0] != master:
        problems.append(f"{master} {name} moved or removed")
for name, (master, _, _) in eco_cells.items():
    if name in frozen_cells:
        continue
    group = kind(master)
    if group == "standard":
        counts["added"] += 1
    elif group == "physical" and not master.startswith("TAPCELL"):
        physical["fill added"] += 1
    else:
        problems.append(f"{master} {name} added")

frozen_standard = sum(1 for master, _, _ in frozen_cells.values() if kind(master) == "standard")
if frozen_standard == 0:
    fail(f"no standard cells in {args.frozen}")
changed = sum(counts.values())
share = 100.0 * changed / frozen_standard
print(f"{args.name}: {changed} of {frozen_standard} standard cells changed: "
      + ", ".join(f"{count} {what}" for what, count in counts.items()))
print(f"{args.name}: fill and taps, counted apart: " + ", ".join(f"{count} {what}" for what, count in physical.items()))
if share > args.limit:
    problems.append(f"{share:.2f}% of the standard cells changed, over {args.limit:g}%")
if physical["taps moved or removed"]:
    problems.append(f"{physical['taps moved or removed']} taps moved or removed")

# MACROS, PINS AND OUTLINE
macros = sum(1 for master, _, _ in frozen_cells.values() if kind(master) == "macro")
if frozen_die != eco_die:
    problems.append(f"die area {eco_die} against {frozen_die}")
for name in sorted(set(frozen_pins) | set(eco_pins)):
    if frozen_pins.get(name) != eco_pins.get(name):
        problems.append(f"pin {name} moved, added or removed")
print(f"{args.name}: {macros} macros and blocks, {len(frozen_pins)} pins and the die area compared")

figure = f"{changed} standard cells changed ({share:.2f}%, limit {args.limit:g}%)"
if problems:
    shown = problems[:20] + ([f"{len(problems) - 20} more"] if len(problems) > 20 else [])
    print(f"FAIL {args.name} ECO changes {figure}: {'; '.join(shown)}")
    sys.exit(1)
print(f"PASS {args.name} ECO changes {figure}, no macro, block or pin moved")
