#!/usr/bin/env python3
import argparse
import re
import sys

import netlist

# KIT UPDATE BANS
BANNED = {
    "drive-1 SLVT flops and latches": re.compile(r"^(DFF|SDF|DHL|DLL)\w*x1_ASAP7_75t_SL$"),
    "SLVT clock gates": re.compile(r"^ICG\w*_ASAP7_75t_SL$"),
    "AOI333 and OAI333": re.compile(r"^(AOI|OAI)333\w*_ASAP7_75t_(R|L|SL)$"),
}

parser = argparse.ArgumentParser()
parser.add_argument("netlist")
parser.add_argument("--top", required=True)
parser.add_argument("--stop", action="append", default=[], help="modules of another level")
args = parser.parse_args()

try:
    counts = netlist.leaf_cells(netlist.read(args.netlist), args.top, set(args.stop))
except (OSError, netlist.NetlistError) as error:
    print(f"FAIL {args.top} banned cells: {error}")
    sys.exit(2)
if not counts:
    print(f"FAIL {args.top} banned cells: no cells in {args.netlist}")
    sys.exit(2)

total = 0
for group, pattern in BANNED.items():
    found = {master: count for master, count in counts.items() if pattern.match(master)}
    total += sum(found.values())
    listing = ", ".join(f"{master} {count}" for master, count in sorted(found.items()))
    print(f"{args.top}: {group}: {sum(found.values())}" + (f" ({listing})" if listing else ""))

verdict = "PASS" if total == 0 else "FAIL"
print(f"{verdict} {args.top} banned instances {total} (limit 0)")
sys.exit(0 if verdict == "PASS" else 1)
