#!/usr/bin/env python3
import argparse
import gzip
import os
import re
import shutil
import subprocess
import sys
from pathlib import Path


class KitError(Exception):
    pass


# KIT VIEWS OF THE FLOW
# The cell libraries and LEFs are those that flow/kit.tcl reads for the base kit, so the list has one source.
def flow_views(kit_tcl):
    query = (
        f"source {kit_tcl}\n"
        "foreach corner {slow typical fast} { puts \"lib $corner [cell_libs $corner]\" }\n"
        "puts \"lef $tech_lef $cell_lefs\"\n"
        "puts \"dir $lib_dir $platform_dir\"\n"
    )
    environment = {name: value for name, value in os.environ.items() if name != "KIT"}
    result = subprocess.run(["tclsh"], input=query, capture_output=True, text=True, env=environment)
    if result.returncode != 0:
        raise KitError(f"{kit_tcl} could not be read: {result.stderr.strip()}")
    libs, lefs, lib_dir, platform = {}, [], None, None
    for line in result.stdout.splitlines():
        kind, *words = line.split()
        if kind == "lib":
            libs[words[0]] = words[1:]
        elif kind == "lef":
            lefs = words
        elif kind == "dir":
            lib_dir, platform = Path(words[0]), Path(words[1])
    if sorted(libs) != ["fast", "slow", "typical"] or not lefs or lib_dir is None:
        raise KitError(f"unexpected answer from {kit_tcl}: {result.stdout!r}")
    return libs, lefs, lib_dir, platform


# LIBERTY
TOKEN = re.compile(r'(\s+|\\\r?\n|/\*.*?\*/)|("(?:[^"\\]|\\.)*"|[{}();:,]|[^\s{}();:,"\\/]+|/(?!\*))|(.)', re.S)


class Group:
    def __init__(self, kind, args, start):
        self.kind = kind
        self.args = args
        self.start = start
        self.end = None
        self.attributes = {}
        self.groups = []

    def children(self, kind):
        return [group for group in self.groups if group.kind == kind]


def tokens(text, name):
    for match in TOKEN.finditer(text):
        if match.group(3) is not None:
            line = text.count("\n", 0, match.start()) + 1
            raise KitError(f"{name}:{line}: unexpected character {match.group(3)!r}")
        if match.group(2) is not None:
            yield match.group(2), match.start(), match.end()


def parse_liberty(text, name):
    """Library group with its cells, their attributes, child groups and pins; tables are skipped."""
    stream = tokens(text, name)
    root = None
    stack = []
    pending = []
    for word, start, end in stream:
        if word == "}":
            if pending or not stack:
                raise KitError(f"{name}: unbalanced '}}' at offset {start}")
            stack.pop().end = end
            continue
        if word == ";" and not pending:
            continue
        pending.append((word, start))

        # A simple attribute is one value after a colon, and its semicolon may be left out.
        if len(pending) == 3 and pending[1][0] == ":":
            if len(stack) <= 3:
                stack[-1].attributes[pending[0][0]] = word.strip('"')
            pending = []
            continue
        if word == ";":
            pending = []
            continue
        if word == "{":
            statement = [token for token, _ in pending]
            if len(statement) < 4 or statement[1] != "(" or statement[-2] != ")":
                raise KitError(f"{name}: group header not understood: {' '.join(statement)}")
            group = Group(statement[0], [token for token in statement[2:-2] if token != ","], pending[0][1])
            if stack:
                if len(stack) <= 2:
                    stack[-1].groups.append(group)
            elif group.kind == "library":
                root = group
            else:
                raise KitError(f"{name}: top group is {group.kind}, not library")
            stack.append(group)
            pending = []
    if stack or pending or root is None or root.end is None:
        raise KitError(f"{name}: file ends inside a group or holds no library")
    return root


def read_text(path):
    opener = gzip.open if path.name.endswith(".gz") else open
    with opener(path, "rt") as handle:
        return handle.read()


def write_text(path, text):
    if path.name.endswith(".gz"):
        with gzip.open(path, "wt", compresslevel=6) as handle:
            handle.write(text)
    else:
        path.write_text(text)


# BOOLEAN FUNCTIONS
# A function is evaluated on all input values at once: bit k of a value is the output for input assignment k.
FUNCTION_TOKEN = re.compile(r"\s*([A-Za-z_][A-Za-z0-9_\[\]]*|[01]|[!'*&|+^()])")


def truth_table(expression, inputs):
    count = len(inputs)
    full = (1 << (1 << count)) - 1
    columns = {}
    for index, pin in enumerate(inputs):
        column = 0
        for row in range(1 << count):
            if row >> index & 1:
                column |= 1 << row
        columns[pin] = column
    words = []
    position = 0
    text = expression.strip()
    while position < len(text):
        match = FUNCTION_TOKEN.match(text, position)
        if not match:
            raise KitError(f"function not understood: {expression}")
        words.append(match.group(1))
        position = match.end()
    words.append(None)
    at = 0

    def peek():
        return words[at]

    def take():
        nonlocal at
        at += 1
        return words[at - 1]

    def primary():
        word = take()
        if word == "!":
            value = full & ~primary()
        elif word == "(":
            value = either()
            if take() != ")":
                raise KitError(f"unbalanced brackets in {expression}")
        elif word == "0":
            value = 0
        elif word == "1":
            value = full
        elif word in columns:
            value = columns[word]
        else:
            raise KitError(f"unknown pin {word} in {expression}")
        while peek() == "'":
            take()
            value = full & ~value
        return value

    def product():
        value = primary()
        while peek() in ("*", "&") or (peek() not in (None, ")", "+", "|", "^")):
            if peek() in ("*", "&"):
                take()
            value &= primary()
        return value

    def exclusive():
        value = product()
        while peek() == "^":
            take()
            value ^= product()
        return value

    def either():
        value = exclusive()
        while peek() in ("+", "|"):
            take()
            value |= exclusive()
        return value

    value = either()
    if peek() is not None:
        raise KitError(f"trailing text in {expression}")
    return value


def and_or_groups(table, count):
    """The input sets of a function that is an OR of ANDs over disjoint inputs, else None."""
    rows = 1 << count
    minimal = []
    for row in range(rows):
        if table >> row & 1 and all(not (table >> (row & ~(1 << bit)) & 1) for bit in range(count) if row >> bit & 1):
            minimal.append(row)
    rebuilt = 0
    for row in range(rows):
        if any(row & term == term for term in minimal):
            rebuilt |= 1 << row
    if rebuilt != table:
        return None
    for first in range(len(minimal)):
        for second in range(first + 1, len(minimal)):
            if minimal[first] & minimal[second]:
                return None
    return [[bit for bit in range(count) if term >> bit & 1] for term in minimal]


def three_by_three(expression, inputs):
    """AOI333 or OAI333 where the function is one of them over its nine inputs, else None."""
    count = len(inputs)
    if count != 9:
        return None
    rows = 1 << count
    full = (1 << rows) - 1
    table = truth_table(expression, inputs)
    inverted = full & ~table
    mirrored = 0
    for row in range(rows):
        if table >> (~row & (rows - 1)) & 1:
            mirrored |= 1 << row
    for name, candidate in (("AOI333", inverted), ("OAI333", mirrored)):
        groups = and_or_groups(candidate, count)
        if groups and len(groups) == 3 and all(len(group) == 3 for group in groups):
            return name
    return None


# CELL QUERY
VT_OF_LIBRARY = re.compile(r"_(RVT|LVT|SLVT)_")
VT_OF_LEF = {"R": "RVT", "L": "LVT", "SL": "SLVT"}
DRIVE = re.compile(r"x(\d*)(?:p(\d+))?[A-Za-z]*_ASAP7_75t_")


def drive_of(cell):
    match = DRIVE.search(cell)
    if not match:
        raise KitError(f"no drive in the name of {cell}")
    whole, fraction = match.group(1) or "0", match.group(2) or ""
    return float(f"{whole}.{fraction}" if fraction else whole)


def describe(cell, vt):
    pins = cell.children("pin")
    inputs = sorted(pin.args[0] for pin in pins if pin.attributes.get("direction") == "input")
    outputs = [pin for pin in pins if pin.attributes.get("direction") == "output"]
    return {
        "name": cell.args[0],
        "vt": vt,
        "sequential": bool(cell.children("ff") or cell.children("latch") or cell.children("ff_bank") or cell.children("latch_bank")),
        "clock_gate": "clock_gating_integrated_cell" in cell.attributes,
        "inputs": inputs,
        "outputs": outputs,
        "span": (cell.start, cell.end),
    }


def output_load_limit(cell):
    limits = [float(pin.attributes["max_capacitance"]) for pin in cell["outputs"] if "max_capacitance" in pin.attributes]
    if not limits:
        raise KitError(f"{cell['name']} has no output max_capacitance")
    return max(limits)


def banned_groups(cells):
    """The banned cells of one library, by group."""
    groups = {"drive-1 SLVT flops and latches": [], "SLVT clock gates": [], "AOI333 and OAI333": []}
    for cell in cells:
        if cell["vt"] == "SLVT" and cell["sequential"] and drive_of(cell["name"]) == 1:
            groups["drive-1 SLVT flops and latches"].append(cell["name"])
        if cell["vt"] == "SLVT" and cell["clock_gate"]:
            groups["SLVT clock gates"].append(cell["name"])
        if len(cell["outputs"]) == 1 and "function" in cell["outputs"][0].attributes:
            if three_by_three(cell["outputs"][0].attributes["function"], cell["inputs"]):
                groups["AOI333 and OAI333"].append(cell["name"])
    return groups


# What the kit's names say, to cross-check the query against
NAMED = {
    "drive-1 SLVT flops and latches": re.compile(r"^(DFF|SDF|DHL|DLL)\w*x1_ASAP7_75t_SL$"),
    "SLVT clock gates": re.compile(r"^ICG\w*_ASAP7_75t_SL$"),
    "AOI333 and OAI333": re.compile(r"^(AOI|OAI)333\w*_ASAP7_75t_(R|L|SL)$"),
}


def lef_vts(lefs):
    vts = {}
    for lef in lefs:
        match = re.search(r"_28_(R|L|SL)_", Path(lef).name)
        if not match:
            continue
        for line in Path(lef).read_text().splitlines():
            if line.startswith("MACRO "):
                vts[line.split()[1]] = VT_OF_LEF[match.group(1)]
    if len(set(vts.values())) != 3:
        raise KitError(f"cell LEFs of three Vts expected, read {lefs}")
    return vts


def cut_cells(text, spans):
    pieces = []
    last = 0
    for start, end in sorted(spans):
        start = text.rfind("\n", 0, start) + 1
        end = end + 1 if text[end:end + 1] == "\n" else end
        pieces.append(text[last:start])
        last = end
    pieces.append(text[last:])
    return "".join(pieces)


def update_liberty(libs, lefs, folder):
    """Reads every cell library, finds its banned cells, cross-checks them and writes the library without them.
    A library without a banned cell is linked as it is."""
    lef_vt = lef_vts(lefs)
    per_corner = {}
    rewritten = 0
    for corner, paths in libs.items():
        per_corner[corner] = {}
        for path in map(Path, paths):
            text = read_text(path)
            library = parse_liberty(text, path.name)
            match = VT_OF_LIBRARY.search(library.args[0] if library.args else "")
            if not match:
                raise KitError(f"{path.name}: no Vt in the library name {library.args}")
            cells = [describe(cell, match.group(1)) for cell in library.children("cell")]
            if not cells:
                raise KitError(f"{path.name}: no cells")
            for cell in cells:
                if lef_vt.get(cell["name"]) != cell["vt"]:
                    raise KitError(f"{cell['name']}: {cell['vt']} by its library, {lef_vt.get(cell['name'])} by the LEFs")
            groups = banned_groups(cells)
            for group, names in groups.items():
                per_corner[corner].setdefault(group, set()).update(names)

            # Drive by name against drive by load limit
            sequential = [cell for cell in cells if cell["sequential"]]
            if sequential and match.group(1) == "SLVT":
                weakest = min(output_load_limit(cell) for cell in sequential)
                by_limit = {cell["name"] for cell in sequential if output_load_limit(cell) == weakest}
                if by_limit != set(groups["drive-1 SLVT flops and latches"]):
                    raise KitError(f"{path.name}: drive 1 by name {sorted(groups['drive-1 SLVT flops and latches'])}, "
                                   f"weakest by max_capacitance {sorted(by_limit)}")

            for group, pattern in NAMED.items():
                named = {cell["name"] for cell in cells if pattern.match(cell["name"])}
                if named != set(groups[group]):
                    raise KitError(f"{path.name}: {group}: query finds {sorted(groups[group])}, names say {sorted(named)}")

            spans = [cell["span"] for cell in cells if any(cell["name"] in names for names in groups.values())]
            copy = folder / path.name
            if spans:
                write_text(copy, cut_cells(text, spans))
                rewritten += 1
            else:
                copy.symlink_to(path.resolve())

    corners = list(per_corner)
    for group in NAMED:
        sets = [per_corner[corner].get(group, set()) for corner in corners]
        if not sets[0]:
            raise KitError(f"the query for {group} finds no cell")
        if any(cells != sets[0] for cells in sets):
            raise KitError(f"{group}: the corners disagree: {dict(zip(corners, map(sorted, sets)))}")
    vts = {lef_vt[name] for name in per_corner[corners[0]]["AOI333 and OAI333"]}
    if vts != {"RVT", "LVT", "SLVT"}:
        raise KitError(f"AOI333 and OAI333 found in {sorted(vts)} only")
    return per_corner[corners[0]], rewritten


# RC ESTIMATES
def scale_set_rc(source, target, layers, scale):
    lines = []
    scaled = 0
    for line in source.read_text().splitlines():
        words = line.split()
        if not words or words[0].startswith("#"):
            lines.append(line)
            continue
        # The signal and clock estimates stand for wires on M2 to M7, so they scale too.
        if words[0] == "set_wire_rc" and "-capacitance" in words:
            scale_line = True
        elif words[0] == "set_layer_rc" and "-layer" in words and "-capacitance" in words:
            scale_line = words[words.index("-layer") + 1] in layers
        elif words[0] == "set_layer_rc" and "-via" in words:
            scale_line = False
        else:
            raise KitError(f"{source}: line not understood: {line}")
        if scale_line:
            at = words.index("-capacitance") + 1
            words[at] = f"{float(words[at]) * scale:.6g}"
            line = " ".join(words)
            scaled += 1
        lines.append(line)
    expected = len(layers) + 2
    if scaled != expected:
        raise KitError(f"{source}: {scaled} capacitances scaled, {expected} expected (each layer, signal and clock)")
    target.write_text("\n".join(lines) + "\n")
    return scaled


# EXTRACTION RULES
# OpenRCX rules: a block per metal and kind, each a DIST table of rows "spacing coupling fringe resistance".
# RESOVER tables hold only resistance, keyed by two spacings, and stay as they are.
CAPACITANCE_KINDS = {"OVER", "UNDER", "OVERUNDER", "DIAGUNDER"}


def routing_levels(tech_lef):
    names = []
    layer = None
    for line in Path(tech_lef).read_text().splitlines():
        words = line.split()
        if words[:1] == ["LAYER"] and len(words) == 2:
            layer = words[1]
        elif words == ["TYPE", "ROUTING", ";"] and layer and layer not in names:
            names.append(layer)
        elif words[:1] == ["END"] and len(words) == 2 and words[1] == layer:
            layer = None
    return {index + 1: name for index, name in enumerate(names)}


def scale_rules(source, target, layers, scale, tech_lef):
    levels = routing_levels(tech_lef)
    lines = source.read_text().splitlines()
    header = [line for line in lines if line.startswith("LayerCount")]
    if len(header) != 1 or int(header[0].split()[1]) != len(levels):
        raise KitError(f"{source}: LayerCount {header} against {len(levels)} routing layers in {tech_lef}")
    output = []
    metal = kind = None
    rows = expected = None
    tables = {"scaled": 0, "kept": 0}
    for number, line in enumerate(lines, 1):
        words = line.split()
        if rows is not None:
            if words == ["END", "DIST"]:
                if rows != expected:
                    raise KitError(f"{source}:{number}: {rows} rows, the table says {expected}")
                rows = None
                output.append(line)
                continue
            if len(words) != 4:
                raise KitError(f"{source}:{number}: table row not understood: {line}")
            values = [float(word) for word in words]
            if kind in CAPACITANCE_KINDS and levels[metal] in layers:
                words[1] = f"{values[1] * scale:.6g}"
                words[2] = f"{values[2] * scale:.6g}"
                line = " ".join(words)
            rows += 1
            output.append(line)
            continue
        if words[:1] == ["Metal"]:
            metal = int(words[1])
            kind = "OVERUNDER" if "OVER" in words and "UNDER" in words else words[2]
            if metal not in levels or kind not in CAPACITANCE_KINDS | {"RESOVER"}:
                raise KitError(f"{source}:{number}: table header not understood: {line}")
        elif words[:2] == ["DIST", "count"]:
            if metal is None:
                raise KitError(f"{source}:{number}: table before any Metal header")
            expected = int(words[2])
            rows = 0
            scaled = kind in CAPACITANCE_KINDS and levels[metal] in layers
            tables["scaled" if scaled else "kept"] += 1
        elif words and words[0] not in ("Extraction", "DIAGMODEL", "LayerCount", "DensityRate", "DensityModel",
                                        "WIDTH", "END"):
            raise KitError(f"{source}:{number}: line not understood: {line}")
        output.append(line)
    if rows is not None:
        raise KitError(f"{source}: file ends inside a table")
    if tables["scaled"] == 0:
        raise KitError(f"{source}: no capacitance table on {sorted(layers)}")
    target.write_text("\n".join(output) + "\n")
    return tables


# OUTPUT
def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--kit-tcl", default="flow/kit.tcl")
    parser.add_argument("--out", default="build/kit_update")
    parser.add_argument("--scale", type=float, default=1.10, help="wire capacitance factor")
    parser.add_argument("--layers", default="M1 M2 M3 M4 M5 M6 M7", help="layers whose capacitance scales")
    parser.add_argument("--set-rc", help="in place of the platform's setRC.tcl")
    parser.add_argument("--rules", help="in place of the platform's rcx_patterns.rules")
    args = parser.parse_args()
    out = Path(args.out)
    layers = set(args.layers.split())
    staging = None

    try:
        libs, lefs, lib_dir, platform = flow_views(args.kit_tcl)
        staging = out.with_name(out.name + ".new")
        if staging.exists():
            shutil.rmtree(staging)
        (staging / "lib").mkdir(parents=True)

        set_rc = Path(args.set_rc) if args.set_rc else platform / "setRC.tcl"
        count = scale_set_rc(set_rc, staging / "setRC.tcl", layers, args.scale)
        print(f"setRC.tcl: {count} capacitances times {args.scale}")

        rules = Path(args.rules) if args.rules else platform / "rcx_patterns.rules"
        tables = scale_rules(rules, staging / "rcx_patterns.rules", layers, args.scale, lefs[0])
        print(f"rcx_patterns.rules: {tables['scaled']} capacitance tables times {args.scale}, {tables['kept']} kept")

        banned, rewritten = update_liberty(libs, lefs, staging / "lib")
        names = sorted(set().union(*banned.values()))
        for group, cells in banned.items():
            print(f"{group}: {len(cells)} cells: {' '.join(sorted(cells))}")
        print(f"banned cells: {len(names)}")
        (staging / "banned.txt").write_text("".join(f"{name}\n" for name in names))
        libraries = sum(len(paths) for paths in libs.values())
        print(f"Liberty: {rewritten} libraries rewritten, {libraries - rewritten} linked unchanged")

        for macro in sorted(lib_dir.glob("*.lib")):
            if not macro.name.startswith("asap7sc7p5t_"):
                (staging / "lib" / macro.name).symlink_to(macro.resolve())

        if out.exists():
            shutil.rmtree(out)
        staging.rename(out)
    except (KitError, OSError, ValueError) as error:
        print(f"kit update FAILED: {error}", file=sys.stderr)
        if staging is not None and staging.exists():
            shutil.rmtree(staging)
        sys.exit(1)


if __name__ == "__main__":
    main()
