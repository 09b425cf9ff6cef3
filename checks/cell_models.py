#!/usr/bin/env python3
import pathlib
import re
import sys

# The kit ships behavioural models for RVT only. Every cell has the same
# function in each Vt, so the modules are written again under the LVT and
# SLVT names, and each shared primitive is kept once.
source = pathlib.Path(sys.argv[1])
output = pathlib.Path(sys.argv[2])

primitives = {}
modules = []
files = sorted(source.glob("asap7sc7p5t_*_RVT_*.v")) + [source / "empty.v"]
for path in files:
    text = path.read_text()
    for match in re.finditer(r"^primitive\s+(\w+).*?^endprimitive", text, re.M | re.S):
        primitives.setdefault(match.group(1), match.group(0))
    for match in re.finditer(r"^module\s+\w+_ASAP7_75t_R\b.*?^endmodule", text, re.M | re.S):
        modules.append(match.group(0))
if len(modules) < 200 or not primitives:
    sys.exit(f"only {len(modules)} cell models and {len(primitives)} primitives in {source}")

with output.open("w") as handle:
    handle.write("`timescale 1ns/10ps\n")
    for text in primitives.values():
        handle.write(text + "\n\n")
    for vt in ("R", "L", "SL"):
        for text in modules:
            text = re.sub(r"^(module\s+\w+_ASAP7_75t_)R\b", rf"\g<1>{vt}", text, flags=re.M)
            handle.write("`celldefine\n" + text + "\n`endcelldefine\n\n")
print(f"{len(modules)} cells in three Vt, {len(primitives)} primitives")
