#!/usr/bin/env python3
import argparse
import sys


def read_slacks(path):
    slacks = {}
    with open(path) as file:
        for number, line in enumerate(file, 1):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 5:
                raise ValueError(f"{path}:{number}: unparsed line: {line.rstrip()}")
            side, role, pin, clock, slack = fields
            key = (side, role, pin, clock)
            value = float(slack)
            slacks[key] = min(value, slacks.get(key, value))
    return slacks


# write_sdc orders some objects by their place in memory, so the lines are compared as sets.
def read_constraints(path):
    with open(path) as file:
        return sorted(line.rstrip() for line in file if line.strip() and not line.startswith("#"))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("committed", help="prefix of the run with the committed SDC")
    parser.add_argument("standalone", help="prefix of the run with the stand-alone SDC")
    parser.add_argument("--name", required=True)
    parser.add_argument("--tolerance-ps", type=float, default=0.0, help="slacks are printed to 1e-6 ps")
    args = parser.parse_args()

    try:
        committed = read_slacks(args.committed + ".tsv")
        standalone = read_slacks(args.standalone + ".tsv")
        committed_sdc = read_constraints(args.committed + ".sdc")
        standalone_sdc = read_constraints(args.standalone + ".sdc")
    except (OSError, ValueError) as error:
        print(f"FAIL {args.name}: {error}")
        return 1

    problems = []
    for side in ("max", "min"):
        if not any(key[0] == side for key in committed):
            problems.append(f"no {side} endpoint under the committed SDC")
    only_committed = sorted(set(committed) - set(standalone))
    only_standalone = sorted(set(standalone) - set(committed))
    if only_committed:
        problems.append(f"{len(only_committed)} endpoints timed only under the committed SDC, such as {only_committed[0]}")
    if only_standalone:
        problems.append(f"{len(only_standalone)} endpoints timed only under the stand-alone SDC, such as {only_standalone[0]}")

    differences = []
    for key in set(committed) & set(standalone):
        difference = standalone[key] - committed[key]
        if abs(difference) > args.tolerance_ps:
            differences.append((abs(difference), key, committed[key], standalone[key]))
    differences.sort(reverse=True)
    for _, key, before, after in differences[:5]:
        print(f"  {key[0]} {key[1]} {key[2]} ({key[3]}): {before:.6f} ps committed, {after:.6f} ps stand-alone")
    if differences:
        problems.append(f"{len(differences)} endpoints differ, by up to {differences[0][0]:.6f} ps")

    if committed_sdc != standalone_sdc:
        lines_committed = set(committed_sdc)
        lines_standalone = set(standalone_sdc)
        for line in sorted(lines_committed - lines_standalone)[:3]:
            print(f"  committed only: {line[:160]}")
        for line in sorted(lines_standalone - lines_committed)[:3]:
            print(f"  stand-alone only: {line[:160]}")
        problems.append("the timer held other constraints")

    largest = max((abs(standalone[key] - committed[key]) for key in set(committed) & set(standalone)), default=0.0)
    setup = sum(1 for key in committed if key[0] == "max")
    hold = sum(1 for key in committed if key[0] == "min")
    summary = f"{setup} setup and {hold} hold endpoints, largest difference {largest:.6f} ps"
    if problems:
        print(f"FAIL {args.name}: " + "; ".join(problems) + f" ({summary})")
        return 1
    print(f"PASS {args.name}: {summary}, same constraints held")
    return 0


if __name__ == "__main__":
    sys.exit(main())
