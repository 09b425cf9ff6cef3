#!/usr/bin/env python3
import argparse
import gzip
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("def_file")
parser.add_argument("--lef", action="append", required=True, help="cell, macro and block LEFs")
parser.add_argument("--name", required=True)
parser.add_argument("--max-aspect", type=float)
parser.add_argument("--aspect", type=float, help="exact ratio, to 1%%")
parser.add_argument("--utilization", type=float, help="target in percent")
parser.add_argument("--tolerance", type=float, default=3.0, help="points either side of the target")
parser.add_argument("--block", help="master of the partitions, whose channels are measured")
parser.add_argument("--max-channel", type=float, default=12.0)
args = parser.parse_args()

NOT_COUNTED = re.compile(r"^(FILLER|DECAP)")


def fail(reason):
    print(f"FAIL {args.name} outline: {reason}")
    sys.exit(2)


def read_sizes(paths):
    sizes = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as handle:
            text = handle.read()
        for match in re.finditer(r"^\s*(?:MACRO|SITE)\s+(\S+)(.*?)^\s*END\s+\1\b", text, re.M | re.S):
            size = re.search(r"^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)\s*;", match.group(2), re.M)
            if size:
                sizes[match.group(1)] = (float(size.group(1)), float(size.group(2)))
    return sizes


try:
    sizes = read_sizes(args.lef)
    with open(args.def_file) as handle:
        text = handle.read()
except OSError as error:
    fail(error)

# DIE AND CORE
units = re.search(r"^UNITS DISTANCE MICRONS (\d+)\s*;", text, re.M)
die = re.search(r"^DIEAREA\s+((?:\(\s*-?\d+\s+-?\d+\s*\)\s*)+);", text, re.M)
if not units or not die:
    fail(f"no units or die area in {args.def_file}")
scale = float(units.group(1))
points = [(int(x) / scale, int(y) / scale) for x, y in re.findall(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)", die.group(1))]
if len(points) != 2:
    fail(f"die area is not a rectangle ({len(points)} points)")
(die_x0, die_y0), (die_x1, die_y1) = points
width = die_x1 - die_x0
height = die_y1 - die_y0

rows = re.findall(r"^ROW\s+\S+\s+(\S+)\s+(-?\d+)\s+(-?\d+)\s+\S+\s+DO\s+(\d+)\s+BY\s+(\d+)\s+STEP\s+(\d+)\s+(\d+)", text, re.M)
if not rows:
    fail("no rows")
core = [float("inf"), float("inf"), float("-inf"), float("-inf")]
for site, x, y, count_x, count_y, step_x, step_y in rows:
    if site not in sizes:
        fail(f"no LEF size for site {site}")
    x, y = int(x) / scale, int(y) / scale
    core[0] = min(core[0], x)
    core[1] = min(core[1], y)
    core[2] = max(core[2], x + int(count_x) * sizes[site][0])
    core[3] = max(core[3], y + int(count_y) * sizes[site][1])
core_area = (core[2] - core[0]) * (core[3] - core[1])

# INSTANCES
section = re.search(r"^COMPONENTS\s+(\d+)\s*;(.*?)^END COMPONENTS", text, re.M | re.S)
if not section:
    fail("no components")
entries = [entry.strip() for entry in section.group(2).split(";") if entry.strip()]
if len(entries) != int(section.group(1)):
    fail(f"{len(entries)} components read, {section.group(1)} declared")

cell_area = 0.0
macro_area = 0.0
not_counted = 0
blocks = []
for entry in entries:
    match = re.match(r"-\s+(\S+)\s+(\S+)", entry)
    if not match:
        fail(f"unparsed component: {entry[:80]}")
    name, master = match.groups()
    if master not in sizes:
        fail(f"no LEF size for {master}")
    w, h = sizes[master]
    if NOT_COUNTED.match(master):
        not_counted += 1
        continue
    if master.endswith(("_ASAP7_75t_R", "_ASAP7_75t_L", "_ASAP7_75t_SL")):
        cell_area += w * h
    else:
        macro_area += w * h
    if master == args.block:
        place = re.search(r"\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", entry)
        if not place:
            fail(f"partition {name} is not placed")
        x, y = int(place.group(1)) / scale, int(place.group(2)) / scale
        if place.group(3) in ("E", "W", "FE", "FW"):
            w, h = h, w
        blocks.append((x, y, x + w, y + h, name))

utilization = 100.0 * (cell_area + macro_area) / core_area
aspect = max(width, height) / min(width, height)
print(f"{args.name}: die {width:.2f} x {height:.2f} um, core {core[2] - core[0]:.2f} x {core[3] - core[1]:.2f} um, "
      f"cells {cell_area:.0f} um2, macros and blocks {macro_area:.0f} um2, {not_counted} fill and decap cells left out")

problems = []
figures = [f"aspect {aspect:.3f}:1", f"utilization {utilization:.1f}%"]
if args.max_aspect is not None and aspect > args.max_aspect:
    problems.append(f"aspect {aspect:.3f} over {args.max_aspect:g}")
if args.aspect is not None and abs(aspect - args.aspect) > 0.01 * args.aspect:
    problems.append(f"aspect {aspect:.3f} is not {args.aspect:g} to 1%")
if args.utilization is not None and abs(utilization - args.utilization) > args.tolerance:
    problems.append(f"utilization {utilization:.1f}% not within {args.tolerance:g} points of {args.utilization:g}%")

# CHANNELS
if args.block:
    if len(blocks) < 2:
        fail(f"{len(blocks)} instances of {args.block}")
    blocks.sort()
    widest = 0.0
    for left, right in zip(blocks, blocks[1:]):
        channel = right[0] - left[2]
        widest = max(widest, channel)
        print(f"{args.name}: channel {left[4]} to {right[4]} {channel:.2f} um")
        if channel < 0:
            problems.append(f"{left[4]} and {right[4]} overlap")
        if channel > args.max_channel + 1e-6:
            problems.append(f"channel {left[4]} to {right[4]} {channel:.2f} um over {args.max_channel:g}")
    figures.append(f"widest channel {widest:.2f} um")

if problems:
    print(f"FAIL {args.name} outline {', '.join(figures)}: {'; '.join(problems)}")
    sys.exit(1)
print(f"PASS {args.name} outline {', '.join(figures)}")
