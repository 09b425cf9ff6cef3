#!/usr/bin/env python3
import argparse
import re

parser = argparse.ArgumentParser()
parser.add_argument("source")
parser.add_argument("output")
parser.add_argument("--move-cells", type=float, default=0.0, help="percent of the standard cells moved by one site")
parser.add_argument("--move-macro", help="master of a macro or block, whose first instance moves by one site")
parser.add_argument("--move-pin", help="pin moved along x by one track")
parser.add_argument("--move-wire", help="net whose first straight wire moves across by one track of its layer")
args = parser.parse_args()

SITE = 54    # database units at 1000 a micron
TRACK = 96
LAYER_PITCH = {"M2": 39, "M3": 36, "M4": 48, "M5": 48, "M6": 64, "M7": 64}


def shift(line, amount):
    return re.sub(r"\+ (PLACED|FIXED) \( (-?\d+) ", lambda m: f"+ {m.group(1)} ( {int(m.group(2)) + amount} ", line, count=1)


def find(pattern, first, last):
    found = next((i for i in range(first, last) if re.match(pattern, lines[i])), None)
    if found is None:
        raise SystemExit(f"nothing matches {pattern}")
    return found


with open(args.source) as handle:
    lines = handle.read().split("\n")

# COMPONENTS
start = find(r"COMPONENTS ", 0, len(lines))
end = find(r"END COMPONENTS", start, len(lines))
if args.move_cells:
    standard = [i for i in range(start + 1, end)
                if re.search(r"_ASAP7_75t_(R|L|SL) ", lines[i]) and not re.search(r" (TAPCELL|FILLER|DECAP)", lines[i])]
    chosen = standard[::int(100 / args.move_cells)]
    for i in chosen:
        lines[i] = shift(lines[i], SITE)
    print(f"{len(chosen)} of {len(standard)} standard cells moved")
if args.move_macro:
    i = find(rf"\s*-\s+\S+\s+{re.escape(args.move_macro)}\s", start, end)
    lines[i] = shift(lines[i], SITE)
    print(f"moved: {lines[i].strip()}")

# PINS
if args.move_pin:
    i = find(rf"\s*-\s+{re.escape(args.move_pin)}\s", find(r"PINS ", end, len(lines)), len(lines))
    i = find(r"\s*\+ (PLACED|FIXED) \(", i, len(lines))
    lines[i] = shift(lines[i], TRACK)
    print(f"pin {args.move_pin} moved: {lines[i].strip()}")

# NETS
if args.move_wire:
    first = find(r"NETS ", end, len(lines))
    i = find(rf"\s*-\s+{re.escape(args.move_wire)}\s", first, len(lines))
    segment = re.compile(r"(.*(?:\+ ROUTED|NEW) (M\d+)(?: TAPER)? \( )(-?\d+) (-?\d+)( \) \( )(\*|-?\d+) (\*|-?\d+)( \).*)")
    while True:
        i += 1
        if re.match(r"\s*-\s", lines[i]) or lines[i].startswith("END NETS"):
            raise SystemExit(f"net {args.move_wire} has no straight wire")
        match = segment.match(lines[i])
        if match:
            break
    head, layer, x, y, middle, x2, y2, rest = match.groups()
    pitch = LAYER_PITCH[layer]
    if x2 == "*":
        x = str(int(x) + pitch)
    else:
        y = str(int(y) + pitch)
        y2 = y2 if y2 == "*" else str(int(y2) + pitch)
    lines[i] = f"{head}{x} {y}{middle}{x2} {y2}{rest}"
    print(f"wire of {args.move_wire} moved: {lines[i].strip()}")

with open(args.output, "w") as handle:
    handle.write("\n".join(lines))
