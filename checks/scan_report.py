#!/usr/bin/env python3
import argparse
import re
import sys

import netlist

parser = argparse.ArgumentParser()
parser.add_argument("log", help="output of the shift run")
parser.add_argument("netlists", nargs="+")
parser.add_argument("--top", required=True)
parser.add_argument("--chains", type=int, required=True)
parser.add_argument("--description", help="chain lengths and inversions for the tester")
args = parser.parse_args()


def fail(reason):
    print(f"FAIL {args.top} scan shift: {reason}")
    sys.exit(2)


try:
    with open(args.log) as handle:
        log = handle.read()
    modules = {}
    for path in args.netlists:
        modules.update(netlist.read(path))
    cells = netlist.leaf_cells(modules, args.top)
except (OSError, netlist.NetlistError) as error:
    fail(error)

scan_flops = sum(count for master, count in cells.items() if master.startswith(("SDFH", "SDFL")))
plain_flops = sum(count for master, count in cells.items() if master.startswith(("DFFH", "DFFL", "DFFASR")))

chains = {}
broken = []
for line in log.splitlines():
    if match := re.match(rf"CHAIN {args.top} (\d+) length (\d+) (inverting|non-inverting)$", line):
        chains[int(match.group(1))] = (int(match.group(2)), match.group(3))
    elif match := re.match(rf"CHAIN {args.top} (\d+) broken", line):
        broken.append(int(match.group(1)))
        print(line)
if not chains and not broken:
    fail(f"no chain result in {args.log}")

for chain, (length, inversion) in sorted(chains.items()):
    print(f"{args.top} chain {chain}: {length} flops, {inversion}")
if args.description:
    with open(args.description, "w") as handle:
        handle.write("chain length inversion\n")
        for chain, (length, inversion) in sorted(chains.items()):
            handle.write(f"{chain} {length} {'yes' if inversion == 'inverting' else 'no'}\n")

# Every scan flop lies on exactly one chain, so the lengths must add up to the count in the netlist.
traced = sum(length for length, _ in chains.values())
problems = []
if broken:
    problems.append(f"chains {', '.join(map(str, sorted(broken)))} broken")
if set(chains) | set(broken) != set(range(args.chains)):
    problems.append(f"{len(set(chains) | set(broken))} chains reported, {args.chains} expected")
if traced != scan_flops:
    problems.append(f"{traced} flops traced against {scan_flops} scan flops in the netlist")
if plain_flops:
    problems.append(f"{plain_flops} flops without scan")

figure = f"{len(chains)} of {args.chains} chains, {traced} of {scan_flops} scan flops"
if problems:
    print(f"FAIL {args.top} scan shift {figure}: {'; '.join(problems)}")
    sys.exit(1)
print(f"PASS {args.top} scan shift {figure}")
