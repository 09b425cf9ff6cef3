#!/usr/bin/env python3
import argparse
import re

parser = argparse.ArgumentParser()
parser.add_argument("netlist")
parser.add_argument("output")
parser.add_argument("--scan-input", action="store_true", help="the first scan flop's SI tied low")
parser.add_argument("--float-driver", metavar="PORT", help="the inputs of the cell that drives PORT left undriven")
args = parser.parse_args()

with open(args.netlist) as handle:
    text = handle.read()

# One instance statement: master, name and its pin list up to the closing ");"
INSTANCE = r"^ (\S+) (\\\S+ |\S+) \(((?:(?!\);).)*?)\);"

if args.scan_input:
    match = re.search(r"^ SDF\w+ (\\\S+ |\S+) \((?:(?!\);).)*?\);", text, flags=re.M | re.S)
    if not match:
        raise SystemExit(f"no scan flop in {args.netlist}")
    statement, count = re.subn(r"\.SI\([^)]*\)", ".SI(1'b0)", match.group(0))
    if count != 1:
        raise SystemExit(f"{match.group(1).strip()} has no SI pin")
    text = text[:match.start()] + statement + text[match.end():]
    print(f"{args.output}: SI of {match.group(1).strip()} tied low")

if args.float_driver:
    port = re.escape(args.float_driver)
    match = next((m for m in re.finditer(INSTANCE, text, flags=re.M | re.S)
                  if re.search(rf"\.\w+\({port}\)", m.group(3))), None)
    if not match:
        raise SystemExit(f"no cell drives {args.float_driver} in {args.netlist}")
    pins = re.sub(rf"\.(\w+)\((?!{port}\))[^)]*\)", r".\1(fault_floating)", match.group(3))
    text = text[:match.start()] + " wire fault_floating;\n" + text[match.start():match.start(3)] + pins + text[match.end(3):]
    print(f"{args.output}: the inputs of {match.group(2).strip()} ({match.group(1)}), which drives {args.float_driver}, left undriven")

with open(args.output, "w") as handle:
    handle.write(text)
