#!/usr/bin/env python3
import argparse
import json
import os

parser = argparse.ArgumentParser()
parser.add_argument("copy", help="folder of the patched copy")
parser.add_argument("output")
args = parser.parse_args()


# The sign-off command reads every path of a design file from the project's
# root, wherever the file lies, so the copy's own design file would name the
# frozen sources. Each file that the copy holds is named by its path from the
# root instead.
def rooted(value):
    if isinstance(value, dict):
        return {key: rooted(item) for key, item in value.items()}
    if isinstance(value, list):
        return [rooted(item) for item in value]
    if isinstance(value, str) and os.path.isfile(os.path.join(args.copy, value)):
        return os.path.join(args.copy, value)
    return value


with open(os.path.join(args.copy, "design.json")) as handle:
    design = json.load(handle)
with open(args.output, "w") as handle:
    json.dump(rooted(design), handle, indent=2)
    handle.write("\n")
print(f"{args.output}: the design file of {args.copy}, named from the project's root")
