#!/usr/bin/env python3
import argparse
import re
import sys
from pathlib import Path

LEVELS = ("lzhc_part", "lzhc_top")
KITS = ("base", "update")
CORNERS = ("slow", "fast")


class Missing(Exception):
    pass


def read(path):
    if not path.is_file():
        raise Missing(f"{path} is missing")
    return path.read_text(errors="replace")


def search(pattern, text, path):
    match = re.search(pattern, text, re.M)
    if not match:
        raise Missing(f"{path}: no line matches {pattern!r}")
    return match


# LEVEL FIGURES
def level_figures(path):
    line = search(r"^KIT_COST (.*)$", read(path), path).group(1)
    fields = dict(word.split("=", 1) for word in line.split())
    figures = {}
    for name in ("setup_wns", "setup_tns", "hold_wns", "hold_tns", "insertion", "skew"):
        figures[name] = float(fields[name])
    for kind in ("flop", "sram", "block"):
        if kind in fields:
            low, mean, high, count = fields[kind].split("/")
            figures[f"{kind} min/mean/max"] = (float(low), float(mean), float(high))
    for name in ("slew", "capacitance", "fanout"):
        figures[f"{name} violations"] = int(fields[name])
    return figures


def flat_figures(timing, clock):
    figures = {}
    text = read(timing)
    match = search(r"^flat \S+: setup WNS (\S+) ps TNS (\S+) ps, hold WNS (\S+) ps TNS (\S+) ps", text, timing)
    figures.update(zip(("setup_wns", "setup_tns", "hold_wns", "hold_tns"), map(float, match.groups())))
    figures["timing verdict"] = search(r"^(PASS|FAIL) flat timing", text, timing).group(1)
    text = read(clock)
    for group in ("top", "partitions", "macros"):
        match = re.search(rf"^clock \S+: {group} \d+ sinks, (\S+) to (\S+) ps", text, re.M)
        if match:
            figures[f"{group} min/max"] = tuple(map(float, match.groups()))
    match = search(r"^(PASS|FAIL) clock tree \S+ insertion (\S+) ps, skew (\S+) ps", text, clock)
    figures["insertion"] = float(match.group(2))
    figures["skew"] = float(match.group(3))
    figures["clock verdict"] = match.group(1)
    return figures


# PARASITICS
def spef_totals(path):
    capacitance = resistance = 0.0
    nets = 0
    section = None
    if not path.is_file():
        raise Missing(f"{path} is missing")
    with open(path) as spef:
        for line in spef:
            if line.startswith("*D_NET"):
                capacitance += float(line.split()[2])
                nets += 1
            elif line.startswith("*RES"):
                section = "res"
            elif line.startswith("*"):
                section = None
            elif section == "res":
                words = line.split()
                if len(words) == 4:
                    resistance += float(words[3])
    if nets == 0:
        raise Missing(f"{path}: no nets")
    return nets, capacitance, resistance


# TABLE
def shown(value):
    if isinstance(value, tuple):
        return "/".join(f"{part:.1f}" for part in value)
    if isinstance(value, float):
        return f"{value:.1f}"
    return str(value)


def change(before, after):
    if isinstance(before, tuple):
        return "/".join(f"{b - a:+.1f}" for a, b in zip(before, after))
    if isinstance(before, (int, float)):
        return f"{after - before:+.1f}" if isinstance(before, float) else f"{after - before:+d}"
    return "" if before == after else "changed"


def table(title, figures):
    """figures[corner][kit] is a dict of named figures."""
    names = list(figures["slow"]["base"])
    rows = [["figure", "SS base", "SS update", "SS change", "FF base", "FF update", "FF change"]]
    for name in names:
        row = [name]
        for corner in CORNERS:
            before = figures[corner]["base"].get(name)
            after = figures[corner]["update"].get(name)
            if before is None or after is None:
                row += [shown(before) if before is not None else "-", shown(after) if after is not None else "-", ""]
            else:
                row += [shown(before), shown(after), change(before, after)]
        rows.append(row)
    widths = [max(len(row[column]) for row in rows) for column in range(len(rows[0]))]
    lines = [title]
    for number, row in enumerate(rows):
        lines.append("  ".join(cell.ljust(width) for cell, width in zip(row, widths)).rstrip())
        if number == 0:
            lines.append("  ".join("-" * width for width in widths))
    return "\n".join(lines)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("folder", type=Path)
    args = parser.parse_args()
    folder = args.folder
    try:
        print("Wire parasitics, updated extraction against base (both from the same database)")
        for level in LEVELS:
            base = spef_totals(folder / level / "base" / f"{level}.spef")
            update = spef_totals(folder / level / "update" / f"{level}.spef")
            if base[0] != update[0]:
                raise Missing(f"{level}: {base[0]} nets in the base SPEF, {update[0]} in the updated one")
            print(f"  {level}: {base[0]} nets, capacitance {base[1]:.3f} to {update[1]:.3f} pF "
                  f"(ratio {update[1] / base[1]:.4f}), resistance ratio {update[2] / base[2]:.4f}")
        print()

        for level in LEVELS:
            figures = {corner: {kit: level_figures(folder / level / kit / f"{corner}.log") for kit in KITS}
                       for corner in CORNERS}
            print(table(f"{level}, func mode (ps; violations as counts)", figures))
            banned = folder / level / "banned.log"
            line = search(r"^(PASS|FAIL) \S+ banned instances (\d+).*$", read(banned), banned)
            print(f"banned instances: {line.group(2)} ({line.group(0)})")
            print()

        figures = {corner: {kit: flat_figures(folder / "flat" / kit / f"timing_{corner}.log",
                                              folder / "flat" / kit / f"clock_{corner}.log") for kit in KITS}
                   for corner in CORNERS}
        print(table("flat, both levels, func mode (ps)", figures))
    except (Missing, KeyError, ValueError) as error:
        print(f"kit cost FAILED: {error}")
        sys.exit(1)


if __name__ == "__main__":
    main()
