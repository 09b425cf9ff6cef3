import re
from collections import Counter

KEYWORDS = {"input", "output", "inout", "wire", "reg", "assign", "supply0", "supply1", "tri", "wand", "wor"}
CELL = re.compile(r"^(?P<base>.+)_ASAP7_75t_(?P<vt>R|L|SL)$")
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|FILLERxp5|DECAP)")
INSTANCE = re.compile(r"^(?P<master>[A-Za-z_][\w$]*)\s+(?:#\s*\(.*?\)\s*)?(?P<name>\\\S+|[A-Za-z_][\w$]*(?:\s*\[\d+\])?)\s*\((?P<body>.*)\)$", re.S)


class NetlistError(Exception):
    pass


def _statements(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)

    # Escaped names may hold semicolons, so they are set aside before splitting.
    escaped = []

    def hide(match):
        escaped.append(match.group(0))
        return f"\\__escaped{len(escaped) - 1} "

    text = re.sub(r"\\\S+", hide, text)
    restore = lambda s: re.sub(r"\\__escaped(\d+) ", lambda m: escaped[int(m.group(1))] + " ", s)
    for statement in text.split(";"):
        statement = statement.strip()
        if statement:
            yield restore(statement)


def read(path):
    """Modules of a structural netlist, each a list of (master, instance)."""
    modules = {}
    current = None
    with open(path) as handle:
        text = handle.read()
    for statement in _statements(text):
        while statement.startswith("endmodule"):
            if current is None:
                raise NetlistError(f"{path}: endmodule outside a module")
            current = None
            statement = statement[len("endmodule"):].strip()
        if not statement:
            continue
        if statement.startswith("`"):
            continue
        word = statement.split(None, 1)[0]
        if word == "module":
            name = re.match(r"module\s+(\\\S+|[\w$]+)", statement)
            if not name or current is not None:
                raise NetlistError(f"{path}: unparsed module header: {statement[:80]}")
            current = name.group(1)
            modules[current] = []
            continue
        if current is None:
            raise NetlistError(f"{path}: text outside a module: {statement[:80]}")
        if word in KEYWORDS:
            continue
        match = INSTANCE.match(statement)
        if not match:
            raise NetlistError(f"{path}: unparsed statement in {current}: {statement[:80]}")
        modules[current].append((match.group("master"), match.group("name")))
    if current is not None:
        raise NetlistError(f"{path}: module {current} has no endmodule")
    if not modules:
        raise NetlistError(f"{path}: no module")
    return modules


def leaf_cells(modules, top, stop=()):
    """Kit cells under top with their multiplicity; stops at the modules named in stop."""
    if top not in modules:
        raise NetlistError(f"no module {top}")
    counts = Counter()

    def walk(module, weight):
        for master, _ in modules[module]:
            if master in stop:
                continue
            if master in modules and modules[master]:
                walk(master, weight)
            else:
                counts[master] += weight

    walk(top, 1)
    return counts


def standard_cells(counts):
    """Splits kit cells by threshold voltage, leaving out fill, taps, decaps and macros."""
    by_vt = Counter()
    physical = 0
    other = 0
    for master, count in counts.items():
        match = CELL.match(master)
        if not match:
            other += count
        elif PHYSICAL.match(master):
            physical += count
        else:
            by_vt[match.group("vt")] += count
    return by_vt, physical, other
