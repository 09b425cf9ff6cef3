#!/usr/bin/env python3
import argparse
import sys

import netlist

parser = argparse.ArgumentParser()
parser.add_argument("netlist")
parser.add_argument("--top", required=True)
parser.add_argument("--stop", action="append", default=[], help="modules of another level")
parser.add_argument("--limit", type=float, default=35.0, help="percent")
args = parser.parse_args()

try:
    counts = netlist.leaf_cells(netlist.read(args.netlist), args.top, set(args.stop))
except (OSError, netlist.NetlistError) as error:
    print(f"FAIL {args.top} SLVT share: {error}")
    sys.exit(2)

by_vt, physical, other = netlist.standard_cells(counts)
total = sum(by_vt.values())
if total == 0:
    print(f"FAIL {args.top} SLVT share: no standard cells in {args.netlist}")
    sys.exit(2)

# Fill, taps and decaps are left out of the count, which only raises the share.
share = 100.0 * by_vt["SL"] / total
print(f"{args.top}: {total} standard cells, LVT {by_vt['L']}, RVT {by_vt['R']}, SLVT {by_vt['SL']}; "
      f"{physical} fill, tap and decap cells and {other} macro instances not counted")
verdict = "PASS" if share <= args.limit else "FAIL"
print(f"{verdict} {args.top} SLVT share {share:.1f}% (limit {args.limit:g}%)")
sys.exit(0 if verdict == "PASS" else 1)
