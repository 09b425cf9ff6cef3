#!/usr/bin/env python3
import argparse
import re

parser = argparse.ArgumentParser()
parser.add_argument("netlist")
parser.add_argument("output")
parser.add_argument("--master", default="SDFHx1_ASAP7_75t_L")
parser.add_argument("--banned", default="SDFHx1_ASAP7_75t_SL")
args = parser.parse_args()

# One instance of the master goes to a banned cell of the same pins.
with open(args.netlist) as handle:
    text = handle.read()
text, count = re.subn(rf"^(\s*){re.escape(args.master)}(\s)", rf"\g<1>{args.banned}\g<2>", text, count=1, flags=re.M)
if count != 1:
    raise SystemExit(f"no {args.master} in {args.netlist}")
with open(args.output, "w") as handle:
    handle.write(text)
print(f"{args.output}: one {args.master} made {args.banned}")
